Run 009: flow timing against the sign-off's
============================================

On the layout of run 007 the flow's final report read +119.7 ps of setup slack at the slow corner
and the sign-off +22.0 ps. Every repair and ECO works against the flow's timer, so a timer that
reads 100 ps too well spends margin that is not there. We timed the sign-off's worst paths in the
flow's own session on the same database, found where each part of the gap comes from, and fixed
the flow. The comparison is now a make target: ``make correlation`` times the sign-off's 100 worst
setup and 100 worst hold endpoints of every mode and corner in the flow, one mode and corner a
session on the flow's own extraction, and compares them endpoint by endpoint
(``scripts/correlation.py``). ``scripts/path_stages.py`` puts one path of both reports side by side
stage by stage.

Causes
------

======================================  ===================  ====================================
Cause                                   Size                 Fix
======================================  ===================  ====================================
The summary took the worst path of the  about 98 ps, all of  The summary takes the worst slack
first path group, which was the         the apparent gap     over every path group
``scan_en`` max delay into
``u_cfg.cfg_rdata[2]/SE``, not the
worst register path
Gates with one net on several inputs    up to 14.5 ps, and   A timer hook sets the layout tool
(OA331, OA332 as synthesis maps some    39 of the 100 worst  to time such inputs one by one, as
muxes) were timed as switching          SS endpoints over    the sign-off does (tools/hooks)
together by the layout tool             10 ps on run 013
The constraints were read before the    up to 3.3 ps on      Each stage reads the SDC after the
parasitics, so the port budgets took    port paths           parasitics
their reference register from arrivals
without wires
Extraction: the flow's extractor gives  -1.2 to -7.6 ps,     Residue, flow pessimistic
about 7% more capacitance on signal     flow pessimistic
nets (median of 16,485 nets in run
007) and 1 to 2% less resistance, and
about 1.5 fF less on the two clock
trunk nets with a non-default rule
Output ports timed against a            15 to 36 ps at       Residue, flow pessimistic, ports
``-reference_pin``: the flow takes the  output setup at TT,  only
reference pin's early arrival with      FF and in shift
reconvergence credit, the sign-off its  mode
late arrival
======================================  ===================  ====================================

The first three were found on run 007 by timing the worst paths three ways: in the flow's
session, in the flow's timer with the sign-off's SPEF and constraints, and with the hook and the
constraint order changed. With the sign-off's inputs the flow's timer agreed within 3.3 ps, and
with the hook and the SDC read last within 0.2 ps, which left the extractor as the only
difference in the flow's own session. The size of the second cause on the current layout was
measured again by timing it without the hook:

=================  ==========  ==========  ============  =========
func, SS, setup    mean diff   largest     over 10 ps    flow worst
=================  ==========  ==========  ============  =========
without the hook   -8.6 ps     -20.8 ps    39            +34.4 ps
with the hook      -4.7 ps     -8.1 ps     0             +41.3 ps
=================  ==========  ==========  ============  =========

A difference is the flow's slack less the sign-off's, so a negative one is the flow being
pessimistic.

After the fix
-------------

Timing repair and the routed ECO now work against the corrected timer, with the same 5 ps setup
and 5 ps hold margins as before, and the flow closes at both corners. The layout is that of run
013 (final database key 27fd4582f7ea). ``make correlation`` against its sign-off timing:

.. code-block:: text

   run        check  ends  flow worst  sign-off worst  mean diff  largest diff over 10 ps of them ports
   func_SS    setup   100        41.3            46.0       -4.7          -8.1          0             0
   func_SS    hold    100        30.6            29.3        0.7           2.7          0             0
   func_TT    setup   100       177.6           179.4       -3.3         -22.3          2             2
   func_TT    hold    100        15.5            15.3        0.5           1.9          0             0
   func_FF    setup   100       237.4           238.9      -10.2         -19.3         32            32
   func_FF    hold    100         8.6             8.4        0.3           1.2          0             0
   shift_SS   setup   100       489.6           494.3       -4.9         -34.8          8             8
   shift_SS   hold    100        30.6            29.3        0.7           2.7          0             0
   shift_TT   setup   100       627.8           630.9       -3.1         -21.6          9             9
   shift_TT   hold    100        15.5            15.3        0.5           1.9          0             0
   shift_FF   setup   100       703.9           706.1       -2.2         -16.2          5             5
   shift_FF   hold    100         8.6             8.4        0.3           1.2          0             0
   CORRELATION MISSED (bound 10 ps on the 100 worst endpoints)

Every register endpoint agrees within 10 ps, and the worst slack of each mode and corner within
5 ps. The 56 endpoints over the bound are all output ports, where the flow reads 15 to 36 ps
less slack than the sign-off. They have at least 177 ps of slack at TT and FF and 489 ps in shift
mode, so the residue costs nothing, but the target reports the miss.

============  =======================  =======================  ========================
Mode, corner  Setup before (run 007)   Setup after (run 013)    Hold after (run 013)
============  =======================  =======================  ========================
func, SS      +119.7 / +22.0           +41.3 / +46.0            +30.6 / +29.3
func, TT      not reported / +139.6    +177.6 / +179.4          +15.5 / +15.3
func, FF      not reported / +199.3    +237.4 / +238.9          +8.6 / +8.4
shift, SS     not reported / +492.9    +489.6 / +494.3          +30.6 / +29.3
shift, TT     not reported / +624.5    +627.8 / +630.9          +15.5 / +15.3
shift, FF     not reported / +698.1    +703.9 / +706.1          +8.6 / +8.4
============  =======================  =======================  ========================

Each cell gives the flow's figure and then the sign-off's. Before the fix the flow reported only
slow setup and fast hold, and its hold figure of run 007 was not kept in the record. On run 007 the
100 worst func SS endpoints differed by -8.0 ps on average and by up to -17.6 ps, and 33 of them by
more than 10 ps.

Paths side by side
------------------

The named paths of the closure, on the run 013 layout (``make correlation
CORRELATION_PATHS=...`` writes the flow's reports, and ``scripts/path_stages.py`` aligns them
with the sign-off's):

=====================================================  ======  =========  =========  ======
Path                                                   Check   Flow       Sign-off   Diff
=====================================================  ======  =========  =========  ======
Lane adder alignment, ``operand_gradient[7]`` to       SS      +43.4 ps   +49.0 ps   -5.6
``small_aligned[0]`` (lane 2)                          setup
``out_ready`` into ``u_egress.index_count[2]``         TT      +177.6 ps  +179.4 ps  -1.8
                                                       setup
SRAM read, ``u_park`` SRAM 0 ``rd_out[81]`` to         SS      +490.7 ps  +491.8 ps  -1.1
``park_read_data[81]``                                 setup
SRAM address, ``u_sort.head_a[10]`` to ``u_runs0``     SS      +60.0 ps   +65.1 ps   -5.2
``addr_in[3]``                                         setup
Scan chain, ``stage_high[142]`` to                     FF      +12.0 ps   +11.3 ps   +0.7
``u_merge.high[86]/SI``                                hold
=====================================================  ======  =========  =========  ======

Both timers read the same Liberty for each cell (LVT and SLVT at the corner, and the SRAMs'
only, typical views at every corner), the same constraints file with the same derates (5% on
cells and nets, 10% on the SRAMs) and 28 ps and 8 ps of uncertainty, and the tree's propagated
clocks. On the lane adder path the data cells agree within 0.9 ps a stage and the data arrival
within 2.2 ps. The rest of the gap is in the capture clock, where the two trunk buffers
``clkbuf_0_core_clk`` and ``clkbuf_1_0__f_core_clk`` drive 1.3 to 1.7 fF less in the flow's
extraction and are 2.2 ps faster:

.. code-block:: text

   pin                                  cell                  load fF      slew ps     delay ps   diff
   clkbuf_1_0__f_core_clk/Y             BUFx16f_ASAP7_75t_L   31.04/32.75  35.4/37.1   38.5/40.7  -2.2
   clkbuf_leaf_2_core_clk/Y             BUFx12f_ASAP7_75t_L   25.96/26.11  35.4/35.8   44.9/46.1  -1.2
   ...
   clock reconvergence pessimism         11.7/12.0       -0.3
   data arrival time                   1078.6/1076.4     +2.2
   data required time                  1121.9/1125.3     -3.4
   slack                                 43.4/49.0       -5.6

The same trunk difference appears on the launch side of the scan hold path, where it cancels in
the reconvergence credit. The sign-off notes that nets with a non-default rule are held to the
LEF's spacing, not to the rule's, and the trunk nets are the ones with the double-spacing rule.
We have not changed the flow's extraction for it, since the residue leaves the flow on the
pessimistic side at every register endpoint.

What was not done
-----------------

The before figures for TT and for shift mode do not exist, because the flow of run 007 reported
only slow setup and fast hold. The output-port residue stays, and ``make correlation`` reports
``CORRELATION MISSED`` because of it. SRAM paths rest on the SRAMs' typical-only views in both
timers, so they agree with each other but are estimates.
