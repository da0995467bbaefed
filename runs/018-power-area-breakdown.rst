Run 018: power, area and hold buffers of release 1.0
====================================================

Release 1.0 of ``egc`` draws 57.7 mW at TT on the workload by the sign-off, 38.7 mW of it in the
eight SRAM macros (integration notes, Power), and the rest had not been split. This run breaks
the final layout of release 1.0 down by group, before the area and power recovery work starts.
The final DEF of the build that was read has the SHA-256 that the hand-off manifest of run 014
lists, so it is the released layout. Everything below comes from one command:

.. code-block:: text

   make breakdown

It took 50 s, with 4 threads in each session and one session at a time. ``scripts/breakdown.mk``
runs the workload on the RTL and on the routed netlist (``scripts/breakdown.py``), then the
power, timing and trial sessions of ``flow/breakdown.tcl``, and writes the tables to
``breakdown.txt`` in the breakdown folder of the build. The run was made when release 1.0 was the
default build. Since release 1.1 it is ``make breakdown VARIANT=freeze``, and without the setting
the same target runs on the derivative's build tree (run 020).

Activity
--------

The routed netlist was simulated on the testbench's workload run (``+test=workload``) in the
four-state simulator. The cell models are written from the kit's Liberty functions by the scan
shift script, and the SRAMs and the clock gate use their models in ``models/``. A small wrapper
around the locked testbench dumps the nets of the netlist's top level. The gate-level run prints
the same six result lines as the RTL run, ending in BENCH PASS with 512 cycles per batch of 128:

.. code-block:: text

   activity PASS  netlist BENCH PASS with the RTL's 6 result lines, dump 209 MB from 0 to 6944508 ps (13 s)

The timer read the dump over the whole run and gave each net's activity to every pin on it.

=====================================  ==========================================
Figure (run 018)                       Value
=====================================  ==========================================
Window                                 0 to 6,944.5 ns, the whole run
Pins with annotated activity           199,552 of 199,552
Nets with activity from the dump       46,465 of 46,690 (99.5%)
Nets at the clock's own rate           225, the ungated clock nets
=====================================  ==========================================

The timer prices the pins of an ungated clock net at two transitions per period, which is what the
dump shows for them as well. Behind the 80 clock gates it takes the dumped activity, so the
gating is in the figures. The cell models have no delays, so glitch power is left out, as in the
sign-off.

Power
-----

Each cell goes to one group, tried in this order: the SRAMs, the clock network, the hold, setup
repair and port buffers by their names (``hold*``, ``rebuffer*``, ``port_buffer*``), the
accumulator file (``u_acc.*``), the other registers and the other logic. The clock network is
every cell found on the way back from a clock pin of a register, clock gate or macro to the clock
port. The register clock pins were separated by a second power pass in which every pin of every
register but the clock was held still at its own duty. What internal power is left then is due to
the clock alone, and it is taken out of the register rows. The switching power of the clock pins'
capacitance stays with the tree cells that drive them.

====================================  ========  =========  =======  ======  =======
Group, TT, workload (run 018, mW)     Internal  Switching  Leakage  Total   Share
====================================  ========  =========  =======  ======  =======
SRAM macros                           22.969    0.267      1.031    24.267  55.9%
Clock tree buffers and inverters      1.322     2.313      0.003    3.638   8.4%
Clock gates                           0.056     0.025      0.000    0.081   0.2%
Register clock pins                   6.164     0.000      0.000    6.164   14.2%
Registers                             1.819     0.561      0.025    2.405   5.5%
Accumulator file registers            0.208     0.023      0.006    0.238   0.5%
Accumulator file logic                0.142     0.088      0.002    0.231   0.5%
Hold buffers                          0.493     0.180      0.003    0.676   1.6%
Setup repair buffers                  0.227     1.676      0.012    1.915   4.4%
Port buffers                          0.059     0.118      0.000    0.177   0.4%
Other logic                           1.273     2.341      0.023    3.636   8.4%
Logic, all but the SRAMs              11.762    7.325      0.075    19.162  44.1%
Total                                 34.731    7.591      1.106    43.429  100%
====================================  ========  =========  =======  ======  =======

The cells add up to the timer's own total. The clock network takes 9.88 mW, half of the logic's
19.16 mW, and the gates split it as follows:

====================================  =======  ===============
Clock network (run 018)               Cells    Power, mW
====================================  =======  ===============
Register clock pins, ungated          3,534    4.358
Register clock pins, behind gates     7,600    1.806
Tree cells, ungated                   223      2.676
Tree cells, behind gates              434      0.962
Clock gates                           80       0.081
SRAM clock pins, ungated              8        22.869
====================================  =======  ===============

The SRAM clock pins were separated in the same way as the registers'. By their views, the macros
draw 22.9 of their 24.3 mW at the clock pin, which sees every edge.

Leakage is 1.11 mW, 2.5% of the total, and 1.03 mW of it is the SRAM views' own figure. The logic
leaks 0.075 mW:

=========  ======  ========  =========  =========  =========
Flavour    Cells   Area um2  Dynamic    Leakage    Leakage
                             mW         mW         share
=========  ======  ========  =========  =========  =========
LVT        43,585  7,361.0   18.768     0.059      0.3%
SLVT       1,280   135.6     0.319      0.016      4.9%
SRAM       8       11,290.5  23.236     1.031      4.2%
=========  ======  ========  =========  =========  =========

Against the sign-off
--------------------

The sign-off's report on this layout, whose total is the 57.68 mW of runs 013 and 014, splits it
into clock, sequential, combinational and macro parts, and gives internal, switching and leakage
totals as well.

======================================  ===============  ===============
Figure, TT, workload                    Run 018          Sign-off
======================================  ===============  ===============
Clock, the timer's own group            3.72 mW          3.67 mW
Sequential                              8.81 mW          8.80 mW
Combinational                           6.64 mW          6.56 mW
Macros                                  24.27 mW         38.66 mW
Internal, switching and leakage         43.43 mW         43.29 mW
Total                                   43.43 mW         57.68 mW
======================================  ===============  ===============

The logic agrees within 0.15 mW, and so do the sums of internal, switching and leakage power.
The 14.3 mW gap lies in the macros alone. The sign-off's total is its workload energy over the
workload time, and its macro part carries 14.4 mW more than the timer computes from the SRAM
views at this activity. We could not reproduce that part. Both macro figures rest on the
typical-only views (specification, SRAM timing) and are estimates.

Area
----

==================================  ======  ========  ======================
Group (run 018)                     Cells   Area um2  Share of cell area
==================================  ======  ========  ======================
Registers                           9,052   3,299.7   44.0%
Accumulator file registers          2,082   758.9     10.1%
Accumulator file logic              2,203   300.0     4.0%
Other logic                         25,598  2,517.1   33.6%
Hold buffers                        2,927   244.3     3.3%
Setup repair buffers                1,829   180.6     2.4%
Clock tree buffers and inverters    657     143.1     1.9%
Port buffers                        437     31.9      0.4%
Clock gates                         80      21.0      0.3%
All standard cells                  44,865  7,496.5   100%
SRAM macros                         8       11,290.5
Taps, outline                       4,946   144.2
Fill and decap, outline             75,718  11,858.5
==================================  ======  ========  ======================

The standard cells add up to the 44,865 cells and 7,496.5 um2 of run 013.

Hold buffers
------------

Hold was timed at FF with propagated clocks on the flow's extraction of the final layout, in the
functional mode with scan enable free, as repair sees it, and in shift mode. The pre-repair
layout is the database after the scan reorder, timed on placement estimates as repair saw it. Of
the 2,927 hold buffers, 702 sit on shift paths only, 7 on shift paths that also drive functional
pins and 2,218 on functional paths only. A buffer is on a shift path when the walk back from a
scan input through buffers and inverters meets it. A walk forward through hold buffers alone counts
10 fewer, because 10 of them stand between a ``scan_in`` port and its port buffer.

The skew is the capture clock's late arrival less the launch clock's early arrival, less the
reconvergence credit, as the hold check sees it, so the 5% derates on the branches that the two
clocks do not share are part of it. For a port, the launch clock is the reference register of the
port budget (integration notes, Port budgets). Each buffered path is put down to one cause, with
the 5 ps repair margin:

* skew, when the path would keep the margin at zero skew,
* short path, when the skew is zero or less,
* both, when neither alone explains it,
* met without, when the path keeps the margin on the final layout even without its buffers,
  taking off only their own delay.

Shift paths by scan step, shift mode:

============  ======  ========  =======  ===========  ========  ===================
Step          Steps   Buffered  Buffers  Skew, ps     Skew, ps  Below margin
                                         median       max       before repair
============  ======  ========  =======  ===========  ========  ===================
Same leaf     10,376  0         0        0.4          3.9       0
Sibling leaf  101     1         1        4.0          11.8      0
Other leaf    56      39        42       9.8          22.9      4
Clock gate    593     523       646      13.4         35.6      151
Port          16      8         20       20.7         29.8      5
============  ======  ========  =======  ===========  ========  ===================

A clock gate step is one where the two flops sit behind different gates, or one behind a gate and
one not. Of the 571 buffered steps, 165 need the buffers for skew, 2 for skew and a short path,
and 404 keep the margin without them.

Functional paths, functional mode, by the group of the worst path's start and end (medians over
the repaired endpoints):

======================  =======  =====  ====  ====  =======  ======  =====  ====  =======  =============
Start to end            Buffers  Ends   Skew  Data  Hold     Cause:  Short  Both  Met      Below
                                        ps    ps    req. ps  skew    path         without  margin before
======================  =======  =====  ====  ====  =======  ======  =====  ====  =======  =============
ports to u_ingress      716      169    24.5  11.2  13.8     1       0      168   0        169
u_sort to SRAM wd_in    414      219    0.3   53.6  58.0     2       99     111   7        108
u_egress to SRAM wd_in  360      137    24.1  88.5  58.0     55      0      0     82       2
u_ingress to u_ingress  208      167    13.9  41.1  14.8     30      0      0     137      31
u_pipe0 to u_pipe0      165      98     27.7  40.3  14.8     46      0      0     52       44
ports to u_cfg          132      50     9.3   10.6  14.8     1       0      49    0        50
u_pipe1 to u_pipe1      88       57     19.4  38.0  14.8     36      0      0     21       32
u_egress to u_egress    31       31     13.8  37.3  14.8     0       0      0     31       0
22 other pairs          111      90                          9       0      0     81       7
Total                   2,225    1,018  18.4  43.1  14.8     180     99     328   411      443
======================  =======  =====  ====  ====  =======  ======  =====  ====  =======  =============

Data is the path delay from the launch clock pin without the buffers' own delay, and the hold
requirement is the hold time with the 8 ps uncertainty. The total includes the 7 buffers that
also reach scan inputs. Two endpoints of the per-endpoint table (``repaired_endpoints.tsv``),
shortened, show the two largest groups (launch, capture, skew, data and requirement in ps):

.. code-block:: text

   u_ingress.stage_data[116]$_DFF_P_/D from in_data[116]
     137.8  163.2  25.4  10.0  14.0  5 buffers  slack 31.5  before repair -39.0
   u_sort.u_runs1.u_macro/wd_in[142] from u_sort.u_merge.lower[115]$_DFFE_PP_/QN
     135.3  149.3  0.5  46.1  58.0  3 buffers  slack 28.6  before repair 2.7

The ingress inputs have a minimum input delay of 0 ps at the reference register and reach their
first register in about 11 ps, while the check sees the ingress registers clocked about 25 ps
after the reference. Each of the 169 needs the buffers for both reasons and has four on average.
At the SRAM write data the 50 ps hold time of the views calls for a path of 63 ps. The
specification clocks the macros about 30 ps early so that their inputs need no padding (SRAM
timing, Clocking). On this layout at FF, two macros carry most of the padding:

===============================  =======  ======  ==========  =============  ====
Macro (run 018, FF, ps)          Buffers  Inputs  Clock pin,  Launch clock,  Skew
                                                  late        early
===============================  =======  ======  ==========  =============  ====
u_sort.u_runs1.u_macro           420      223     149.3       135.5          0.4
u_egress.u_ring0.u_macro         348      127     166.4       135.2          24.5
u_park.g_sram[0].u_sram.u_macro  18       13      162.4       135.8          19.9
u_egress.u_ring1.u_macro         16       12      148.4       134.8          2.1
u_sort.u_runs0.u_macro           8        7       135.2       130.0          -1.6
Three other parking SRAMs        13       8
===============================  =======  ======  ==========  =============  ====

The check sees ``u_runs1`` clocked with the registers that write it and ``u_ring0`` about 25 ps
after them, rather than before.

The buffers by the stage that added them, found by their names in the stage databases:

=========================  =======  =====  ==========  ===================  ===================
Stage                      Buffers  Shift  Functional  Shift, met without   Functional, met
                                                                            without
=========================  =======  =====  ==========  ===================  ===================
Repair on placement        1,795    360    1,435       155                  237
Repair on global routes    1,003    301    702         225                  292
After global routing       129      48     81          34                   38
Total                      2,927    709    2,218       414                  567
=========================  =======  =====  ==========  ===================  ===================

The buffered paths end with much more hold slack than the 5 ps margin: the quartiles are 21.6,
25.0 and 28.2 ps over the buffered scan steps and 24.2, 27.4 and 30.3 ps over the repaired
endpoints. To check the estimate behind "met without", the run takes those 981 buffers out of the
final netlist and times it again at FF on placement estimates:

================================  ============  ============  ============  ============
Netlist (run 018)                 Hold buffers  Ends below    Ends below    Worst hold
                                                5 ps          0 ps          slack
================================  ============  ============  ============  ============
Final                             2,927         0             0             above 5 ps
Without the 981                   1,946         22            1             -0.66 ps
================================  ============  ============  ============  ============

The 981 buffers cover 75.1 um2 and draw 0.152 mW.

What was not measured
---------------------

The SRAM power rests on typical-only views and is an estimate, and the sign-off's further 14.4 mW
for the macros was not reproduced. The activity has no glitches, because the cell models have no
delays. The hold figures come from the flow's timer on its own extraction, which reads registers
within 10 ps of the sign-off (run 009). "Met without" takes off only the buffers' own delay, and the
trial times the smaller netlist on placement estimates, without routing it again and without the
slow corner. Why repair on global routes added 1,003 buffers, half of which the final timing
finds unneeded, was not traced, because the global route estimates were not timed here.

What the numbers suggest
------------------------

* By the views, the SRAMs draw 56% of the power that the timer finds, and 22.9 mW of it is
  clock-pin energy at every edge. The accesses hardly count, so the macros' power follows their
  clocks. A signed-off SRAM model would have to confirm this before it guides any change.
* The clock network is half of the logic's power. The 3,534 ungated registers draw 4.36 mW at
  their clock pins and the ungated tree 2.68 mW, while the 7,600 registers behind gates draw
  1.81 mW. The recoverable clock power is at the ungated registers.
* Leakage is small at TT. The logic leaks 0.075 mW, so a move to higher Vt gains almost no
  leakage power here.
* Registers take 54% of the cell area, the accumulator file's 2,082 included. Hold buffers take
  3.3% of it (244.3 um2) and 0.68 mW, 3.5% of the logic's power. By the trial on placement
  estimates, about a third of them (981) could go, leaving 22 endpoints to pad again.
* The rest of the hold buffers gather at the ingress ports (716, behind a 0 ps minimum input
  delay) and at the SRAM inputs (823), where two macros are not clocked early as planned. At the
  scan chains, 646 of the 709 shift-path buffers sit where a chain crosses a clock gate's branch.
* The setup repair buffers draw 1.92 mW, almost all of it the switching of the nets they drive,
  which would stay with the drivers if the buffers went.
