Run 019: Liberty models against flat timing
============================================

The hand-off of ``egc`` holds four Liberty timing models, one for each mode and corner. The
layout tool writes each of them from the routed layout in a session of its own, with the mode's
constraints less the input drivers. A top that places the block times it through these models
alone, so they have to time the block's boundary as the routed netlist does. This run compares
them with flat timing for the first time. The layout is that of run 013 (final database key
27fd4582f7ea, views key f70e3b0cf511).

How they were compared
----------------------

A wrapper ``egc_top`` is generated from the port list of the routed netlist. It instantiates the
block as ``u_egc`` and gives each of its 439 port bits a top port of the same name. Every mode
and corner is timed twice in the layout tool, one session a top: once with the block as a cell,
read from its abstract and its Liberty model, and once with the routed netlist and the corner's
SPEF read into ``u_egc``. Both tops read the same constraints file
(``constraints/egc_top_func.sdc`` or ``constraints/egc_top_shift.sdc``). It has the clocks of
the block's SDC of that mode, propagated, the 28 ps setup and 8 ps hold uncertainty, the 5%
derates (10% on the SRAMs), the loads and BUFx2 drivers, scan enable held by case analysis, the
exceptions of the resets and of the register handshake, and the port budgets of 376, 470 and
1800 ps (4000 ps on the scan ports in shift mode) with 0 ps as the minimum.

The block's own SDC refers the port budgets to its mean register clock arrival, which a model
hides. The top refers them to the clock port instead and adds a fixed latency for the registers
outside, the same in both tops. The latencies are the block's mean arrivals, measured with the
flow's timer on the views' SPEF and the functional SDC:

======  ==============  ==============
Corner  core_clk        cfg_clk
======  ==============  ==============
SS      232 ps (232.5)  76 ps (76.5)
FF      143 ps (143.0)  46 ps (45.5)
======  ==============  ==============

For each data port the script takes the worst setup and the worst hold slack over the paths that
start at the port (inputs) or end at it (outputs). For each clock port it takes the earliest and
the latest insertion delay, rise and fall, from ``report_clock_latency
-include_internal_latency``, which includes the model's clock tree arcs. The two tops are then
paired path by path:

.. code-block:: text

   make liberty-compare THREADS=4 VIEWS_DIR=build/flow/views/f70e3b0cf511           6.6 s
   make liberty-compare-control THREADS=4 VIEWS_DIR=build/flow/views/f70e3b0cf511   2.7 s

Without ``VIEWS_DIR`` the targets take the views of the current sources. The working tree of
this run held flow changes whose views had not been built, so the built views were named on the
command line. Since release 1.1 is the default, release 1.0's views are compared with
``make liberty-compare VARIANT=freeze``. The targets never build views, and they stop when there are none. The tables, one
line a path, are written to ``build/flow/liberty_compare/RUN.txt``.

Tolerance
---------

Both tops are timed by the same timer with the same libraries, constraints and SPEF, so the
10 ps by which the flow's timer may differ from the sign-off's (see "Run 009: flow timing
against the sign-off's") does not enter here. What is left is the following:

* Table lookup. The BUFx2 drivers give about 10 to 20 ps of input slew and the port loads are
  3 to 10 fF. These fall between grid points of the model's tables, where a gate's delay is close
  to linear in slew and load, and the tables are rounded to 0.01 ps. We expect a picosecond or
  less from this, but it was not measured on its own.
* The flat top's port nets. ``read_spef -path`` joins the SPEF's port nodes to the hierarchical
  pins of ``u_egc`` and not to the top ports, so the 439 port nets are timed with their
  capacitance and without their resistance (the timer warns of it). Timing the block as the top
  with its SPEF, under the same constraints, moved the port slacks by up to 1.7 ps at func SS
  (``scan_out[4]`` setup) and by about 0.8 ps on a typical output.

These add up to about 3 ps. We take 5 ps, which covers them with some margin and is half of the
flow's agreement with the sign-off, so a model inside the tolerance adds at most half as much
error again to a top that is timed through it. Every data port inside the tolerance agrees within
1.8 ps at SS and 1.7 ps at FF, which bounds both effects together on this layout.

Results
-------

A difference is the model top's slack less the flat top's. For an insertion delay it is the
model's delay less the flat one.

===========  =====  =======  ===========================  ===============  =======
Mode         Paths  Untimed  Worst difference             Worst inside     Outside
===========  =====  =======  ===========================  ===============  =======
func, SS     878    4        +225.8 ps, core_rst_n setup  1.78 ps          9
func, FF     878    4        +135.2 ps, core_rst_n setup  1.67 ps          9
shift, SS    878    4        +225.8 ps, core_rst_n setup  1.78 ps          9
shift, FF    878    4        +135.2 ps, core_rst_n setup  1.67 ps          9
===========  =====  =======  ===========================  ===============  =======

"Worst inside" is the largest difference of a data port inside the tolerance. The 878 paths of
each run are the setup and hold checks of the 437 data ports, less the four that neither top
times (``scan_en`` setup and hold, held by case analysis, and the hold of ``core_rst_n`` and
``cfg_rst_n``, which are false paths), and the eight insertion delays of the two clock ports.
Every port of the block has a result in both tops. The two modes give the same differences within
0.02 ps, because the functional and shift models differ only in their names, their minimum
periods and pulse widths, and by at most 0.2 ps in a few other table entries. ``make
liberty-compare`` exits with an error on the paths outside the tolerance, which are the same in
both modes:

====================================  =======  =======  ========================================
Path                                  SS       FF       Cause
====================================  =======  =======  ========================================
``core_rst_n`` setup                  +225.77  +135.16  Clock tree folded into a reset check
``cfg_rst_n`` setup                   +76.59   +45.99   Clock tree folded into a reset check
``out_data[127]`` setup               -224.68  -103.18  Path through the net of ``scan_out[6]``
``out_data[127]`` hold                -15.03   -8.05    Path through the net of ``scan_out[6]``
``out_ready`` setup                   -29.81   -14.84   Slew from the net of ``out_valid``
``core_clk`` insertion, rise min      +10.56   +6.39    Tree arcs without derates
``core_clk`` insertion, rise max      -12.47   -7.46    Tree arcs without derates
``core_clk`` insertion, fall min      +10.82   +6.59    Tree arcs without derates
``core_clk`` insertion, fall max      -12.81   -7.73    Tree arcs without derates
====================================  =======  =======  ========================================

In shift mode at FF the last row reads -7.71 ps.

Causes
------

Reset checks. The resets have no input delay and are bounded by ``set_max_delay 941
-ignore_clock_latency``, as in the block's SDC. The model's setup arc of a reset already has the
clock tree to the synchronizer taken off (the model's setup time of ``core_rst_n`` is -183.3 ps
at SS), and the exception cannot take it out of a check arc. The model top is therefore optimistic
by the tree's delay. At SS the flat top puts the early ``core_clk`` edge at
``u_core_reset_sync.stage1`` 225.6 ps after the block's pin, against the 225.8 ps difference.
For ``cfg_rst_n`` the cfg_clk tree gives 73.8 ps against 76.6 ps. This is the one finding on the
optimistic side, so a top that times its resets through the model must bound them with the tree
added.

Shared output nets. ``out_data[127]`` is driven from the last register of scan chain 6 through
``port_buffer3035``, which also drives ``scan_out[6]``, so its path runs through the net of
another output port. The model cannot know the top's load on that port, and it assumes the
extremes. In the flat top the early arrival of the model (469.2 ps at SS) is met with 0 fF on
``scan_out[6]`` (469.1 ps), and the late one (804.7 ps) with about 86 fF, near the 92.16 fF top of
the model's load tables. With the block's own 5 fF the flat arrival is 580.0 ps. At SS the model
top reports -129.7 ps of setup slack on ``out_data[127]``, a violation that the flat top does not
have (+95.0 ps). ``out_ready`` is the same case on the input side. Its path goes through the AOI21
``_39864_``, whose other input is the net of ``out_valid``:

.. code-block:: text

   Net out_valid
   Driver pins
    u_egc/port_buffer3019/Y output (BUFx2_ASAP7_75t_L)
   Load pins
    out_valid output port pin 10.00
    u_egc/_39864_/A2 input (AOI21x1_ASAP7_75t_SL) 0.86-0.97
    u_egc/_62048_/E input (AND5x1_ASAP7_75t_L) 0.38-0.49

The timer takes the worst slew at the gate's output over all of its inputs. With 86 fF on
``out_valid`` the slew there grows from 36 ps to 156 ps, the next gate becomes 29 ps slower, and
the flat top's setup slack falls to 68.85 ps at SS and 241.44 ps at FF, against the model's 67.93
and 240.90 ps. Both findings are pessimistic. They would go away if the block drove its output
ports from buffers that feed nothing else.

Clock tree arcs. The model's ``min_clock_tree_path`` and ``max_clock_tree_path`` tables are
written without the derates, and the top's derates are not applied to them, while the flat top
derates every buffer of the tree. With the derates removed from both tops the insertion delays
agree within 0.7 ps at both corners (``core_clk`` rise at SS 210.81 and 266.24 ps in the model
top, 210.48 and 265.80 ps flat). The same cause gives the cfg_clk insertion delays their
differences of up to 4.3 ps at SS and 2.8 ps at FF, inside the tolerance. The data arcs do not
show it. Their clock-to-output arcs are written without derates and the top derates them, and
their setup and hold arcs carry the derates of the block's session, which agree with the flat
top.

Damaged model
-------------

``make liberty-compare-control`` copies the func SS model and damages it: the clock-to-output
tables of ``out_index[3]`` are scaled by 1.03 and the hold arcs of ``in_valid`` are dropped.
It then times the copy and passes only when the comparison fails on each damaged path and the
comparison of the undamaged model has that path inside the tolerance. The undamaged model gives
-1.03 ps and +0.55 ps on ``out_index[3]`` and -0.37 ps on ``in_valid`` hold. The control passed:

.. code-block:: text

   func_slow in_valid hold: timed in the flat top only
   func_slow out_index[3] setup: -13.77 ps
   func_slow out_index[3] hold: +11.20 ps
   LIBERTY COMPARE FAILED (tolerance 5.0 ps)
   out_index[3] setup: inside the tolerance before the damage, caught after it: -13.77 ps
   out_index[3] hold: inside the tolerance before the damage, caught after it: +11.20 ps
   in_valid hold: inside the tolerance before the damage, caught after it: timed in the flat top only
   CONTROL PASSED: the comparison fails on the damaged model

A results file with a port taken out, one with a slack that is not a number, one without the
latency report and a missing one each made the comparison fail as well. These were tried by hand
and are not part of the target.

What was not checked
--------------------

Only the worst path of each port is compared, so a model arc that is too fast on a path that is
not the worst of its port would not be seen. The minimum period and pulse width arcs of the
models are not compared. The models were timed in the layout tool alone, and not in the sign-off
timer, which may read the early and late tables of the model (the groups with and without
``sdf_cond``) in its own way. The table lookup error was estimated and not measured, and the port
net effect was measured at func SS only. The fixed latencies are those of this layout. On another
layout or on the derivative they shift every slack of both tops alike but not the differences.
