Run 039: reset checks and insertion delays of the Liberty models
================================================================

The hand-off of ``egc`` holds one Liberty model for each mode and corner, written by the views
stage (``flow/views.tcl``) from the routed layout. Since run 019, ``make liberty-compare`` has
failed on the releases' models on two groups of paths. The setup checks of the reset inputs
``core_rst_n`` and ``cfg_rst_n``, which go only into their two-flop synchronizers, read
optimistic by the clock tree's delay to those synchronizers. The insertion delays of the clock
ports miss the 5% derates of the constraints. This run traces both on release 1.2's layout
(``VARIANT=grade1200``, final database ``c56f369cf64b``) and fixes them in the views stage, behind
a setting that the releases already built leave unset.

The views of HEAD, written again from that database, are equal byte for byte to the cached views
``c5d92c5bfe43`` and, past the first line that the hand-off rewrites, to ``views/grade1200``. All
figures below come from them, from views written with the fix, and from the small top of
"Run 019: Liberty models against flat timing", with its 5 ps tolerance.

Cause
-----

Reset checks. The block's constraints bound each reset with ``set_max_delay 833
-ignore_clock_latency`` and cut its hold check. No case analysis or false path acts on the setup
side. The model writer turns the path into a setup arc against the clock port, so the arc holds
the data path and the flop's setup time less the early clock tree to the synchronizer. In the
top, the exception ignores the latency up to the block's clock pin, but it cannot take out the
tree that is folded into the arc. In the session that writes the functional SS model, the reset
path and the early clock at the same flop read:

.. code-block:: text

      0.00    0.00 ^ core_rst_n (in)
     56.57   56.63 ^ port_buffer2395/Y (BUFx2_ASAP7_75t_L)
     21.54   78.17 ^ u_core_reset_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    833.00  833.00   max_delay
    -37.91  795.09   library setup time

      1.15  249.21 ^ u_core_reset_sync.stage1$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The model's ``setup_rising`` arc of ``core_rst_n`` is -133.13 ps at the lowest slews, which is
78.17 + 37.91 - 249.21. In the small top at SS the two checks read:

.. code-block:: text

   model top   134.61  967.61   library setup time     slack 965.50
   flat top    -37.90  795.10   library setup time     slack 711.77

The flat top puts the early ``core_clk`` edge at ``u_core_reset_sync.stage1`` 253.57 ps after
the block's pin, against the difference of 253.73 ps. For ``cfg_rst_n`` the early ``cfg_clk``
tree gives 104.09 ps against 104.53 ps, and at FF the two resets give 156.87 and 61.34 ps against
157.05 and 61.83 ps.

Insertion delays. The model writer leaves the derates out of the ``min_clock_tree_path`` and
``max_clock_tree_path`` tables, and the top applies none to them. A model written with the
cell derates at 0.5 early and 2.0 late had the same tree tables to the last digit, while the
setup arc of ``core_rst_n`` moved from -133.13 to +24.27 ps. In the block's session, with 0 ps
on the port, the rising ``core_clk`` reaches its registers between 237.95 and 307.37 ps, which is
0.95 times 250.47 and 1.05 times 292.73, the model's tables at that slew. The model top reports
260.81 ps early, which is the table at the port's 16.7 ps (255.34 ps) and the 5.47 ps of the
top's driver, with no derate. The flat top derates every buffer of the tree.

Both tops read the same constraints, and both differences lie in the models. The comparison
pairs the paths correctly, so ``scripts/liberty_compare.py``, ``scripts/liberty_compare.mk`` and
``flow/liberty_top.tcl`` are unchanged.

Fix
---

The views stage reads a new setting, ``liberty_flat_latency``, the list of inputs that the top
bounds with ``-ignore_clock_latency``. When it is set, each model gets two more steps after the
model writer:

#. Each clock tree table is measured again. The clock port takes each slew of the table's index,
   and ``report_clock_latency`` gives the earliest and latest arrival at the registers by edge,
   derates included, in place of the written values.
#. A second model is written with the clocks ideal, with the transitions that the synchronizers'
   clock pins had while propagated, because the setup time depends on them. The pin groups of
   the listed inputs are taken from it. Their table templates come along under new names
   (``ideal_template_6`` and ``ideal_template_8`` in the functional SS model), because the
   second model numbers its templates with index points of its own, such as 320 ps in place of
   318.627 ps for the last clock slew.

The new setup arc of ``core_rst_n`` is 116.08 ps at the lowest slews (78.17 + 37.91) and that of
``cfg_rst_n`` 41.96 ps (16.48 + 25.48), the same along the clock slew. With the setting, the
six view steps took 45 to 49 s at 4 threads, against 23 s without it.

The setting must be given in the settings file of a layout that wants it, after the files that
file sources, and never in ``flow/settings_grade1200.tcl``, whose models are committed.

Results
-------

Differences in ps, the model top less the flat top, release 1.2, functional mode. Shift mode
gives the same figures within 0.01 ps.

============================  ==========  =========  ==========  =========
Path                          SS before   SS after   FF before   FF after
============================  ==========  =========  ==========  =========
``core_rst_n`` setup          +253.73     -0.11      +157.05     -0.11
``cfg_rst_n`` setup           +104.53     -0.13      +61.83      -0.13
``core_clk`` rise, min        +13.03      +0.27      +8.09       +0.29
``core_clk`` rise, max        -14.55      +0.38      -8.62       +0.41
``core_clk`` fall, min        +13.41      +0.28      +8.31       +0.33
``core_clk`` fall, max        -15.33      +0.41      -8.87       +0.46
``cfg_clk`` rise, min         +5.72       +0.57      +3.54       +0.62
``cfg_clk`` rise, max         -5.05       +0.79      -2.53       +0.85
``cfg_clk`` fall, min         +5.78       +0.61      +3.63       +0.71
``cfg_clk`` fall, max         -5.57       +0.88      -2.52       +0.97
============================  ==========  =========  ==========  =========

Every other path of the four runs has the same figures before and after. The runs' summaries:

.. code-block:: text

   before
   func_slow       878        4  +253.73 (core_rst_n setup)                 1.38       11
   func_fast       878        4  +157.05 (core_rst_n setup)                 3.63        6
   after
   func_slow       878        4  +6.07 (out_ready setup)                    1.38        1
   func_fast       878        4  -1.32 (cfg_rdata[0] setup)                 1.32        0

To see the fix on a second tree, release 1.6's views (``VARIANT=lanes2``) were written with the
setting as well. Its resets went from +225.80 and +99.26 ps to -0.11 and -0.14 ps at SS, its
``core_clk`` insertion delays from up to -13.62 ps to at most +0.41 ps, and the comparison
passed in all four runs (worst -3.48 ps, on ``cfg_rdata[29]`` setup at FF).

``make liberty-compare-control`` on the new views still failed the damaged model on each
damaged path and passed the control (``out_index[3]`` setup -14.57 ps, hold +11.76 ps, and
``in_valid`` hold timed in the flat top only).

Views without the setting
-------------------------

The views of release 1.2 were written twice more from the same database, with the views script
of HEAD and with the new one, neither with the setting. The four models, the LEF, both SDC files,
the logic netlist and both SPEF files are equal byte for byte:

==========================  ====================
View                        SHA-256, first bytes
==========================  ====================
``egc.lef``                 ``65d0c71b90aba5f0``
``egc_func_slow.lib``       ``29fa5a2cdbc2b37f``
``egc_func_fast.lib``       ``866961e994de90f2``
``egc_shift_slow.lib``      ``c0bd17def7433a4a``
``egc_shift_fast.lib``      ``fcd228a4434584f9``
==========================  ====================

The views script is part of every views key, so each layout's views are written once more under
a new key. Only release 1.2's were compared here.

With ``in_ready``, an output, in the list, the step stopped with ``in_ready reaches no
register`` and the views were not written.

Commands
--------

Each view step was run as the views rule of the Makefile runs it, with ``STAGE_IN`` the final
database above and ``STAGE_OUT`` a folder of its own. The setting came from a settings file that
sources ``flow/settings_grade1200.tcl`` and adds ``set liberty_flat_latency {core_rst_n
cfg_rst_n}``, passed as ``FLOW_SETTINGS``. The comparisons, about 6 s each at 4 threads:

.. code-block:: text

   make liberty-compare VARIANT=grade1200 VIEWS_DIR=VIEWS LIBERTY_COMPARE_DIR=OUT
   make liberty-compare-control VARIANT=grade1200 VIEWS_DIR=VIEWS LIBERTY_COMPARE_DIR=OUT

What stays
----------

``out_ready`` setup is still 6.07 ps optimistic at SS in both modes, so ``make
liberty-compare`` on release 1.2 fails on that path alone. The block's session times the path to
``u_egress.index_count[2]`` at the table's lowest slews with a setup constraint (data path and
setup time less the early clock) of 48.70 ps rising and 31.67 ps falling, where the model gives
42.78 and 24.27 ps. Giving ``out_ready`` a plain input
delay in place of the one referred to the mean register arrival left the model unchanged. The
cause lies in the model writer and was not traced.

The tree tables now carry the block's derates (0.95 early, 1.05 late). A top with other derates
still reads this block's, and a timer that derates a model's tree arcs would count them twice.

The reset arcs are right for a top that bounds the resets as the block does, with
``-ignore_clock_latency``. A top that times them against its propagated clock would read them
pessimistic by the tree to the synchronizers, about 250 ps on ``core_clk`` and 100 ps on
``cfg_clk`` at SS.

The models still read the insertion delays 0.27 to 0.97 ps above flat timing on release 1.2, and
up to 3.44 ps on ``cfg_clk`` of release 1.6. Release 1.6's ``cfg_clk`` port net has 663 ohm
against 237 ohm on release 1.2, and the flat top times the port nets without their resistance
(run 019), which fits. It was not checked further.

What was not checked
--------------------

Release 1.7's layout (``VARIANT=grade1200_spare``) was not timed here. Only releases 1.2 and 1.6
were timed with the setting, and only release 1.2's views were compared byte for byte. The
models were read by the layout tool's timer alone, not by the sign-off's, and no clock tree was
built against the new tree tables. The reset inputs have no hold checks, so the ideal-clock hold
arcs were never exercised. Where one clock reaches several listed registers, the ideal clock
takes the smallest early and the largest late slew of their clock pins, which was not exercised
either, since each reset has one synchronizer.
