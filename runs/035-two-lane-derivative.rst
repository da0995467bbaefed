Run 035: the two-lane derivative of release 1.6
===============================================

Release 1.5's function at LANES = 2 was laid out anew on an outline of its own (``make signoff
VARIANT=lanes2``, sign-off configuration ``signoff/egc_lanes2.toml`` with the locked
``signoff/egc_lanes2.limits.toml``). The whole sign-off passed with 29 checks. Releases 1.0 to 1.5
build as before: the variant's settings, pins and picture are its own, and the two shared stage
scripts that changed (``flow/cts.tcl`` and the synthesis recipe's file list) do nothing new where
the settings do not ask for it.

Sources
-------

``eco/lanes2`` holds the RTL patch (LANES = 2 in the package), the design files' patch (paths to
``build/eco_lanes2/src``, the fixed-rate run) and the bench patch, stacked after ``nonfinite``,
``flag`` and ``ports``. The synthesis key covers every patch of the stack that touches ``rtl/``.
The checks of the copy:

.. code-block:: text

   ECO source copy build/eco_lanes2/src: 88 files, 146 changed by 19 patches, the rest equal to the frozen sources
   eco-source-fault: the copy check failed on the edited and the added file, as it must
   package build/eco_lanes2/src/rtl/egc_config_pkg.sv: LANES = 2
   u_pipe0: lanes [0, 1]
   u_pipe1: lanes [0, 1]
   lanes_check: ok: 2 lanes a pipe, from build/eco_lanes2/src/rtl/egc_config_pkg.sv
   lanes-check-fault: the lanes check failed on the spare base's package and netlist, as it must

Synthesis gave 34,847 cells (34,838 logic, limit 84,000) against 39,128 for the spare base.

The path of run 004
-------------------

Run 004 placed LANES = 2 at -11.8 ps with ideal clocks, and its path was not read then. We placed
it again at run 004's commit (75f0f89) with a copy of the package at LANES = 2, and got the same
-11.8 ps. The path runs from the egress scan position to its index counter:

.. code-block:: text

   123.3  123.3 ^ u_egress.scan_position[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    24.6  147.9 v _35417_/Y (INVx1_ASAP7_75t_SL)
    ...   (OR2, two rebuffers, OA331, AO32, AO221, OR5, AND3, OR3, OAI21)
    93.4  748.8 v _52501_/SN (FAx1_ASAP7_75t_SL)
    ...
   901.9          data arrival time, -11.8 slack (VIOLATED) at u_egress.index_count[2]

The first flop drives the whole row-complete select with 123 ps from clock to output. On the
derivative's own placement the same path reads +36.0 ps: the flop's output is buffered at once
(73 ps), and the same select and carry chain follow. The worst placed path is +32.7 ps, in
``u_park``. No RTL change was needed, and the derivative's set has none beyond LANES.

Floorplan
---------

The core was first placed at 190.5 x 158.8 um, where the cells took 50.5% of 13,024 um2. With the
spare base's growth to the routed block (5.8%) that sizes the core at 191.6 x 159.7 um (the
specification, Two-lane derivative). The routed block fills 51.8% of 13,379 um2:

.. code-block:: text

   PASS  utilization 51.8% of 13379 um2 free (target 52%, margin 1 points), upper bound
   PASS  utilization 51.8% of 13379 um2 free (target 52%, margin 1 points), lower bound
   PASS  pins by edge and layer (0 misplaced: )
   abstract_pins_check: ok: 439 signal pins compared, ... 0 difference(s)

The die is 195.912 x 163.89 um, 32,108 um2, inside the plan's estimate of 31,800 to 32,400 um2
and 3.1% under release 1.1. The pins stand at the same fractions of their edges as on release
1.5: ingress 60.7 to 77.8 um up the west edge (release 1.5: 61.7 to 78.9), egress 12.7 to
116.1 um up the east edge (12.9 to 118.0) and the register port 0.8 to 147.0 um along the south
edge (0.8 to 149.2).

Spare groups
------------

The first build stopped in the spare stage:

.. code-block:: text

   Error: spare_cells.tcl, 167 spare unit egress: only 0 of 1 groups find room near its cells

The egress sequencer's 27 flops lie in two clusters on this outline, the row reader under the
output SRAMs (about 125, 148 um) and the batch queue and scan position beside the sort (about
85, 62 um). Their centre falls between them, and no free point near it lies within 5 um of one of
their cells. The derivative gives each cluster a group of its own (``reader`` and ``queue``), so
it has 46 groups, 38 of them on the grid:

.. code-block:: text

   spare cells: 2 groups for regs, 181 cells centred at 144.0, 9.0 um
   spare cells: 1 groups for reader, 14 cells centred at 128.9, 144.7 um
   spare cells: 1 groups for queue, 13 cells centred at 96.8, 64.9 um
   spare cells: 46 groups of 15 cells, 71.8 um2

Every spare rule passes on the placed and the final layout, and ``make spare-check-fault
VARIANT=lanes2`` fails the three damaged groups.

Output drivers
--------------

The first routed build left ``port_own_driver`` unset, and the check caught it:

.. code-block:: text

   port_nets_check: FAIL: ... 13 output ports whose driver also drives other pins

With the setting the final DEF passes (0 output ports whose driver drives other pins), and ``make
liberty-compare VARIANT=lanes2`` puts every output port within 3.5 ps of flat timing in both
modes at both corners (``cfg_rdata[5]`` setup at SS, -3.47 ps). The make target still exits with
its error on the reset pins' checks and the clock insertion delays, the classes that every
release has (runs 019 and 031).

Accumulator file density
------------------------

The first build with every output on its own driver read 70.5% in the file's bin at (160, 50) um,
against its 70% limit. At placement that bin held 58.7 um2 of cells, and the tree added 11.1 um2:
38 clock buffers, 16 of them the BUFx16f roots that the tree builder puts under each clock gate,
beside 18 of the file's 32 half-entry gates.

==========================================  ==================  ===========  =====
Trial                                       Result              Setup, flow  Kept
==========================================  ==================  ===========  =====
Placement density 0.58 (was 0.62)           spare group 23 in   +26.1 ps     no
                                            the file's bins
Four sites of padding on each clock gate    17 gates still in   placed only  no
                                            one bin at
                                            placement
Gated roots BUFx8 (``gated_root_buffer``)   peak bin 67.3%      +41.9 ps     yes
==========================================  ==================  ===========  =====

The lower density cost 16 ps and moved the file's cells into spare group 23, which the spare rules
then failed. Padding the gates changed nothing that matters, since 17 gates fill a few percent of
a bin. The roots under the gates drive a few leaf buffers each, and BUFx8 serves them. The swap is
made right after the tree is built, before its repair.

Vt recovery and the register block
----------------------------------

The recovery kept 25,970 cells one Vt up. The register block's endpoints under 100 ps at SS in
the flow's timing (``guard_slacks.rpt``) are the counters' carry chains, as on the spare base:

===================================  ============  ===========
Endpoint                             Before, ps    After, ps
===================================  ============  ===========
``u_regs.rows[31]``                  53.3          58.5
``u_regs.rows[29]``                  80.8          86.1
``u_regs.rows[30]``                  81.7          86.8
``u_regs.batches[31]``               85.5          90.5
``u_regs.rows[28]``                  95.9          not moved
===================================  ============  ===========

In the sign-off at SS the lowest are ``rows[31]`` at +63.8 ps, ``rows[29]`` at +91.8 ps,
``rows[30]`` at +92.2 ps and ``batches[31]`` at +96.8 ps. ``read_data[1]`` stands at +104.6 ps and
every clock-gate enable of the block above +113.8 ps.

Results
-------

Sign-off figures (``build/lanes2/signoff/full``), with the spare base and release 1.5 from their
own sign-off runs (runs 028 and 031):

==============================================  ==============  ==============  ==============
Figure                                          Spare base      Release 1.5     Derivative
==============================================  ==============  ==============  ==============
Die                                             33,141 um2      33,141 um2      32,108 um2
Core                                            31,580 um2      31,580 um2      30,572 um2
Utilization, routed, taps and fill aside        52.5%           52.5%           51.8%
Placed cells, taps and fill aside               45,763          45,763          40,600
Cell area                                       7,583.7 um2     7,583.7 um2     6,926.2 um2
Setup slack, func SS                            +36.2 ps        +36.2 ps        +43.5 ps
Setup slack, shift SS                           +256.4 ps       +241.9 ps       +228.4 ps
Hold slack, FF                                  +10.8 ps        +10.8 ps        +10.2 ps
Static IR drop, VDD and VSS                     1.55%, 1.49%    1.54%, 1.49%    1.40%, 1.36%
SLVT share of cells                             0.9%            0.9%            0.9%
Port-register skew, core_clk, SS                14.9 ps         14.9 ps         12.6 ps
Accumulator file peak bin, final                68.9%           68.9%           67.3%
Power at TT on its own workload                 58.10 mW        57.45 mW        52.34 mW
Workload, cycles a batch                        512             512             1,023
DRC, LVS                                        clean           clean           clean
==============================================  ==============  ==============  ==============

Cells by unit and kind (``scripts/unit_cells.py``, area in um2):

==============================  ==================  ==================
Group                           Release 1.5         Derivative
==============================  ==================  ==================
Registers of the pipes          1,296 (472.5)       740 (269.8)
Registers of the other units    8,376 (3,055.7)     8,374 (3,063.8)
Accumulator file logic          2,148 (296.3)       2,220 (307.2)
Other logic                     25,648 (2,528.3)    21,862 (2,164.6)
Clock gates and tree            961 (236.2)         862 (176.2)
Hold buffers                    2,618 (168.4)       2,135 (139.7)
Setup and slew repair           2,093 (180.1)       1,766 (160.8)
Port buffers                    437 (31.9)          437 (31.9)
Spare cells                     690 (71.8)          690 (71.8)
==============================  ==================  ==================

The whole sign-off, in short:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_batch_cycles=1023 bench_lanes=2 ... die_area_um2=32108 ... batch_cycles_vs_plan=0.99902 lanes_lowest=2 lanes_highest=2
   SIGNOFF PASS egc_lanes2: 29 passed; not applicable: frozen, antenna, levels, faults, record

Power at the half-plan rate
---------------------------

``make rate-power VARIANT=lanes2`` runs the sign-off's power check (TT, func) on both final
layouts with the derivative's testbench, whose fixed-rate run offers the workload's batches at one
lookup every 8 cycles and reads power over its ten measured batches. The testbench reads LANES
from the block, so release 1.5 runs it as it is. ``scripts/rate_power.py`` splits the figures:

.. code-block:: text

                                   release1.5    derivative
   power, mW                            53.57         53.03
     SRAM views                         24.16         24.15
     counted macro power                14.40         14.40
     logic                              15.01         14.49
     logic, clock                        4.13          3.35
   window, ns                         9635.80       9624.60
   batches in the window                10.00         10.00
   energy a batch, nJ                   51.61         51.04
     SRAM views                         23.28         23.24
     counted macro power                13.88         13.86
     logic                              14.46         13.94

The SRAM figures rest on their typical-only views and are estimates. Both builds take a batch in
about 963 ns at this rate, so energy a batch follows power. The derivative's logic draws 0.52 mW
less, 0.78 mW less in the clock tree and 0.26 mW more elsewhere.

Not done or left open
---------------------

* The M5 and M6 straps were not strengthened, since the drop stayed under 1.67 points on both
  rails with release 1.1's grid.
* The SRAM views are typical only, so the power and the drop are estimates, as on every release.
