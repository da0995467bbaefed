============================
Poplar-EGC integration notes
============================

``egc`` is the embedding-gradient coalescer of one embedding-table shard. It takes lookups with
their gradient rows from the lookup distributor, adds up the gradients of lookups that hit the
same row and sends one BF16 row per distinct index to the sparse-update engine. The die carries
32 copies, one per shard, each with the distributor abutting its west edge, the engine across a
channel to the east and the register port facing south.

The block is flat, on ASAP7, with eight SRAM macros, and runs ``core_clk`` at 941 ps
(1.0625 GHz). These notes give what the top must provide and what it gets back, for release 1.1,
the derivative outline. Figures are from run 020, the whole sign-off of that layout, unless
another source is named, and release 1.1 (run 021) rebuilt the same layout. Release 1.0 (commit
9b37c0d, runs 013 and 014) has the outline fixed at RTL freeze, and Release 1.0 below lists where
it differs. Release 1.2 is a faster grade of release 1.1 at 833 ps (1.2 GHz) on the same outline
and pins, and the section 1.2 GHz grade lists where it differs.

Outline
=======

======================  ==================================================================
Item                    Value
======================  ==================================================================
Die                     198.936 x 166.59 um (33,141 um2), 1.2 to 1 wider than tall
Core                    194.616 x 162.27 um, 2.16 um inside the die on each side
Layers                  M1 to M7 in the block. M8 and M9 belong to the top
Signal pins             M4 on the west and east edges, M5 on the south edge. The north
                        edge, along which the macro row runs, has none
Supply pins             VDD and VSS straps on M7 over the full height (Power)
Cells                   44,035 standard cells (7,377.1 um2) with taps, decaps and fill
                        aside, and the eight macros
Utilization             51.1% of the 14,444 um2 left after macros, halos and keep-out, taps
                        and fill aside, as the floorplan check of the final layout reads it
======================  ==================================================================

Pins
----

Signal pins are 0.024 um wide and reach 0.084 um into the die, at a pitch of 0.096 um or more.
The bits of a bus are not in index order along the edge, so the top takes each pin's position
from the abstract. The
table gives the pins from south to north on the side edges and from west to east on the south
edge, in um from the die's lower-left corner.

=====  =====  =====================  ============================================================
Edge   Layer  Span (um)              Pins
=====  =====  =====================  ============================================================
West   M4     y 61.692 to 66.588     ``in_index`` and ``in_slot`` mixed, with ``in_valid``
                                     (63.996) and ``in_ready`` (64.380) among them
West   M4     y 66.684 to 78.876     ``in_data``
East   M4     y 12.924 to 21.084     ``out_index``
East   M4     y 59.868 to 61.596     ``out_valid``, ``out_ready``, ``out_beat[0]``,
                                     ``out_beat[1]``, ``out_batch_end``
East   M4     y 87.804 to 118.044    ``out_data``
South  M5     x 0.816 to 1.488       ``scan_in[0]`` to ``scan_in[7]``
South  M5     x 58.128               ``core_rst_n``
South  M5     x 71.760               ``core_clk``
South  M5     x 129.648 to 137.808   ``cfg_addr`` and ``cfg_wdata`` mixed, with ``scan_en``
                                     (132.624), ``cfg_we`` (133.104), ``cfg_clk`` (137.136),
                                     ``cfg_req`` (137.232) and ``cfg_ack`` (137.904) among them
South  M5     x 138.768              ``cfg_rst_n``
South  M5     x 140.112 to 149.232   ``cfg_rdata``, with ``scan_out[0]`` to ``scan_out[7]`` at
                                     148.176 to 149.040 among them
=====  =====  =====================  ============================================================

Neighbours
----------

The lookup distributor abuts the west edge. Its pins must meet the block's ``in_*`` pins on M4
at the same heights, so that the nets join at the common edge with no route between the blocks.
The ``in_*`` budgets of 376 ps and 3 fF (Port budgets) assume that.

The sparse-update engine sits across a channel to the east. The ``out_*`` pins spread over about
105 um of the east edge, from ``out_index`` at 13 um to ``out_data`` at 118 um, and the top routes
them through the channel to the engine. Their budgets of 470 ps and 10 fF were set for that wire.
The keep-out at the north-east corner reaches the east and north edges of the die, so the top's
wires to the monitor placed there come in through the channel or from the north.

Power
=====

The block's grid has rails on M1 and M2, straps on M5 and M6 at a pitch of 5.4 um, and top
straps on M7 that carry the supply pins. The M7 straps run the full height of the die, 0.544 um
wide, in pairs of VSS and VDD at a pitch of 21.6 um. Their centres, read from the final DEF:

======  ==================================  ===============
Net     x of the strap centres (um)         Straps
======  ==================================  ===============
VSS     4.160 + k x 21.6, up to 176.960     9, k = 0 to 8
VDD     4.832 + k x 21.6, up to 177.632     9, k = 0 to 8
======  ==================================  ===============

The top's grid is not drawn yet. The sign-off's static IR analysis therefore holds the M7 straps
at the ideal supply at the points where we assume the top's M8 straps cross, in pairs at a pitch
of 43.2 um (twice the M7 pitch), on every M7 pair. That gives 36 feed points per rail,
written by ``scripts/feed_points.py`` from the final DEF. On release 1.0 the tenth pair, at the
east edge, was not fed, and the other nine gave the same 36 points.

======  ======================================  ===================================
Net     Feed rows, y (um)                       Straps fed
======  ======================================  ===================================
VDD     21.600, 64.800, 108.000, 151.200        k = 0 to 8, x = 4.832 to 177.632
VSS     22.272, 65.472, 108.672, 151.872        k = 0 to 8, x = 4.160 to 176.960
======  ======================================  ===================================

For the block's drop to hold at the top, the top must meet two requirements:

* The top's M8 straps must cross the block's M7 straps at least at these rows, VDD at
  y = 21.6 + j x 43.2 um and VSS at y = 22.272 + j x 43.2 um (j = 0 to 3), with vias down to M7
  at each crossing. A denser M8 pitch only lowers the block's drop. A sparser one, or rows at
  other heights, needs the analysis run again with the top's positions.
* The top's M8 and M9 must hold those crossings at the supply within what the block leaves of
  the 2% limit per rail. The block's drop and the top's drop add up.

The grid was designed for about 1% in the block. Release 1.0 measured 1.55% and left 0.45
points to the top. The derivative puts the same grid under 6% more cell area per strap and
measures more, so the block's share is now 1.67 points:

=============================================  ==========================================
Figure (run 020, repeated in run 021)          Value
=============================================  ==========================================
Static IR drop, VDD                            1.67% (11.7 mV), at (46.8, 45.6) um
Static IR drop, VSS                            1.49% (10.4 mV), at (46.8, 45.4) um
Left for the top's mesh, worst rail            0.33 points of the 2%
Power at workload activity, TT                 57.0 mW, view power and counted macro
                                               power together
View power, whole block                        42.6 mW
View power, the eight macros                   24.3 mW, 3.0 to 3.1 mW a macro
Counted macro power                            14.4 mW
Macros' share of the 57.0 mW                   between 24.3 and 38.7 mW (estimates)
Leakage                                        1.08 mW, 1.03 mW of it in the macro views
=============================================  ==========================================

The view power is what the sign-off's timer finds from the Liberty views at the workload's
activity, the macros included. On top of each macro's view the sign-off counts a fixed power
from the specification's limits, 2.0 mW for each 256x128 macro and 1.2 mW for each 64x256 macro,
14.4 mW for the eight. The 57.0 mW is the sum of the two. The static drop analysis loads every
macro with its view power plus its fixed power, so the drop rests on the same 57.0 mW. Since the
fixed power is added on top of the views' own, the sum may count the SRAMs twice, and their share
of the block's power lies between their views' 24.3 mW and the sum of 38.7 mW. The macro
figures come from the SRAMs' typical-only views and from these fixed figures, so the macro power,
the total and the drop are estimates. The activity comes from the testbench's workload run
without cell delays, so glitch power is left out.

Keep-out
========

A keep-out of 20 x 20 um at the north-east corner of the core is left for the die's process and
thermal monitor. Its placement blockage spans x = 176.776 to 196.776 um and y = 144.43 to
164.43 um, and its routing blockages on M1 to M4 extend to the die edge (x = 176.776 to
198.936 um, y = 144.43 to 166.59 um). The block has no cells, rows or rails there and no wiring
on M1 to M4. Its M5 and M6 straps, the easternmost M7 pair and a few signal wires on M6 and M7
cross it.

The top places the monitor in the keep-out and may route to it on M1 to M4. Note that the
abstract obstructs M1 to M7 and the Vt implant layers over the whole outline, keep-out included.
The top must therefore cut the keep-out out of the M1 to M4 obstructions (or use the DEF there)
before it places the monitor.

Clocks and resets
=================

==============  ================================================================================
Pin             What the top provides
==============  ================================================================================
core_clk        941 ps in functional mode, 10 ns in shift, at the south edge. core_clk may run
                slower than its rated period, up to 2 ns, at any phase to cfg_clk
cfg_clk         4 ns in functional mode, 10 ns in shift, with no phase relation to core_clk.
                cfg_clk may stop while cfg_req and cfg_ack are both 0 and cfg_rst_n is high
core_rst_n      asynchronous, active low, held for at least 16 core_clk cycles (15.1 ns at
                941 ps, 13.3 ns at 833 ps) with the clock running. The lookup distributor must be
                reset by the same signal
cfg_rst_n       asynchronous, active low, held for at least 8 cfg_clk cycles (32 ns) with the
                clock running. The register requester should be reset by the same signal
scan_en         0 in functional mode, 1 for scan shift
==============  ================================================================================

Both resets are synchronized inside and act as synchronous resets, so the clocks must run while
they are asserted. At power-up the state of both domains is random, and the core reset must end
after the cfg reset has taken effect, at least three ``cfg_clk`` cycles after ``cfg_rst_n``
falls. Holding both pins low together for at least 8 ``cfg_clk`` cycles meets this. Otherwise the
core could perform a register access from the random holding registers of the cfg side. After
power-up either reset may be applied alone, or both together, at any time. The interface
specification (Resets) gives the outcome of each case for a register transfer in progress.

The port budgets count from the mean clock arrival at the block's registers, so the top balances
its clocks at the distributor and the engine against the arrival of the layout that it places.
Each layout has its own, the mean over its registers' clock pins at each corner, in ps (run 042,
and run 043 for release 1.8):

=======  ==================================  ====================  ==================
Release  Layout                              core_clk SS, TT, FF   cfg_clk SS, TT, FF
=======  ==================================  ====================  ==================
1.0      ``VARIANT=freeze``                  249.0, 187.1, 152.3   90.0, 65.8, 52.3
1.1      derivative, the default             259.5, 194.6, 157.9   123.4, 90.7, 72.2
1.2      ``VARIANT=grade1200``               285.3, 214.2, 174.4   118.9, 85.8, 67.2
1.3      ``ECO=nonfinite`` on release 1.1    259.7, 194.8, 158.0   124.1, 91.2, 72.6
1.3      ``ECO=nonfinite`` on release 1.2    285.4, 214.3, 174.5   119.3, 86.1, 67.4
1.4      ``VARIANT=spare``                   283.5, 212.8, 173.2   113.2, 82.3, 65.1
1.4      ``VARIANT=spare ECO=flag``          283.5, 212.9, 173.2   113.4, 82.4, 65.2
1.5      ``VARIANT=spare ECO=ports``         283.5, 212.9, 173.2   113.4, 82.5, 65.2
1.6      ``VARIANT=lanes2``                  255.9, 193.0, 157.3   117.6, 85.3, 67.2
1.7      ``VARIANT=grade1200_spare``         282.4, 211.7, 172.0   111.0, 80.9, 64.2
1.8      ``VARIANT=spare ECO=status``        283.5, 212.9, 173.2   113.5, 82.5, 65.3
1.8      ``VARIANT=lanes2 ECO=status``       255.9, 192.9, 157.3   117.6, 85.2, 67.2
1.8      ``VARIANT=grade1200_spare           282.6, 211.9, 172.2   111.2, 81.0, 64.3
         ECO=status``
=======  ==================================  ====================  ==================

Releases 1.4 and 1.5 keep release 1.1's outline and pins, but their core_clk arrives 24 ps later
at SS. A top that balanced against release 1.1 must move its balance for them, or the egress
output budget loses that much.

The Liberty models carry the insertion delays as clock-tree-path arcs on both clock pins.

The lookup distributor after a core reset
-----------------------------------------

A core reset discards the lookup that was in progress. ``in_ready`` is low for the whole reset,
so the distributor can tell that nothing more was taken. After the reset it must start again with
the first beat of a lookup, whatever it had sent before. It must also keep ``in_valid`` and the
beat stable until the beat is accepted, as on any valid/ready stream.

The engine should drop a row whose beats were cut off by a core reset. The next beat after the
reset is beat 0 of a new row.

Port budgets
============

Budgets are counted from the mean clock arrival at the block's registers (Clocks and resets). The
hand-off SDC writes each budget against the register clock pin nearest that mean
(``-reference_pin``). Inputs are driven through ``BUFx2_ASAP7_75t_L``.

=========  =============  =============  ===========  ===============================
Ports      Input delay    Output delay   Load         Reason
=========  =============  =============  ===========  ===============================
in_*       376 ps (40%)   376 ps (40%)   3 fF         the distributor abuts
out_*      470 ps (50%)   470 ps (50%)   10 fF        the engine is across a channel
cfg_*      1.8 ns (45%)   1.8 ns (45%)   5 fF         register port on cfg_clk
scan_*     4 ns in shift  4 ns in shift  5 fF         376 ps in functional mode
=========  =============  =============  ===========  ===============================

The 358 port registers of ``core_clk`` lie within 22.4 ps of the mean arrival at SS (15.3 ps at
TT, 11.5 ps at FF), against a limit of 47 ps. The 83 port registers of ``cfg_clk`` lie within
2.4 ps. Each input port goes into one BUFx2 first, and each output gets a BUFx2 unless its driver
is already a buffer of its own. The sign-off found no port that meets logic without a buffer. On
the released layouts the output's buffer also drives the other loads of its net for 10 outputs
(13 on release 1.0), the eight scan outputs among them (Scan). The 1.2 GHz grade gives each
output a buffer that drives its pin alone.

``out_ready`` is the one input that meets logic before a flop. It drives the load enables of the
row port registers, whose budget is in the specification (Timing budgets). The reset pins have no
input delay. They go only into their synchronizers, and their paths are bounded at one core_clk
period with no hold check.

The register handshake and the two reset synchronizers are the only crossings between the clocks.
Each crossing path is bounded at one core_clk period, and the top needs no exception of its
own for them.

Scan
====

The block has full scan in eight chains. After the clock tree, the flops of each clock domain
are taken in the tree's depth-first order, so that sibling leaves follow each other, and that
order is cut into the domain's chains. The record ``chains.txt`` in the hand-off folder
lists every chain's flops in shift order, and gives these lengths:

=====  ========  =====  ==============  ===============
Chain  Clock     Flops  Input           Output
=====  ========  =====  ==============  ===============
0      core_clk  1,578  ``scan_in[0]``  ``scan_out[0]``
1      core_clk  1,578  ``scan_in[1]``  ``scan_out[1]``
2      core_clk  1,578  ``scan_in[2]``  ``scan_out[2]``
3      core_clk  1,578  ``scan_in[3]``  ``scan_out[3]``
4      core_clk  1,578  ``scan_in[4]``  ``scan_out[4]``
5      core_clk  1,578  ``scan_in[5]``  ``scan_out[5]``
6      core_clk  1,578  ``scan_in[6]``  ``scan_out[6]``
7      cfg_clk   88     ``scan_in[7]``  ``scan_out[7]``
=====  ========  =====  ==============  ===============

The chains hold all 11,134 flops of the block. In shift mode both clock pins run at 10 ns and
``scan_en`` is 1, which opens all clock gates. In functional mode ``scan_en`` must be 0,
``scan_in`` is ignored and ``scan_out`` carries no function. The scan ports are timed on the clock
of their chain in both modes, and ``scan_en`` on ``core_clk``.

No chain mixes the two clocks, and no step needs one for hold, so the block has no lockup
latch. The top stitches each chain on
its own clock, to the test controller or to chains of other blocks. Where it joins chain 7 to a
chain on another clock, or one of chains 0 to 6 to a chain outside the ``core_clk`` domain, it
must put a lockup latch between them.

The last flop of a chain can also be a port register, and then a scan output and a data output are
driven from the same flop. On release 1.1 the register of ``cfg_rdata[13]`` ends chain 7. Its buffer
drives the net of ``scan_out[7]`` (``_06278_`` in the final DEF), and that net also feeds one
inverter and the output buffer of ``cfg_rdata[13]``. On release 1.0 the register of
``out_data[127]`` ends chain 6, and the net of ``scan_out[6]`` (``_07048_``) feeds the buffer of
``out_data[127]`` through five inverters. The PINS section of each final DEF gives every pin a net
of its own, so the top does not see two pins on one net. The load that the top puts on the scan
output still sets the delay to the data pin. The Liberty models take the extremes of that load and
read ``cfg_rdata[13]`` up to 286 ps pessimistic at SS (run 021), and ``out_data[127]`` up to 225 ps
on release 1.0 (run 019).

Sign-off
========

From a clean checkout ``make signoff`` builds the block to GDS and the hand-off views and then
runs the whole sign-off in both modes. Run 020 ended with SIGNOFF PASS and 29 checks passed. Five
checks did not apply: frozen, levels and faults have nothing to check in this block, ASAP7 has
no antenna rules, and the record check wrote the run's figures as the new record.

Worst slack by mode and corner, in ps:

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     SS      +45.0       +29.3
func     TT      +169.8      +18.1
func     FF      +227.6      +10.7
shift    SS      +354.6      +29.3
shift    TT      +548.9      +18.1
shift    FF      +656.5      +10.7
=======  ======  ==========  ==========

The worst setup path at SS runs from the egress bypass pointer into the write data of the
output ring SRAM ``u_ring1``, and at TT and FF from ``out_ready`` into the egress index counter.
The worst output port at SS is ``out_beat[0]`` at +199.7 ps.

The layout flow's own timer agreed with the sign-off within 10 ps on the 100 worst endpoints at
SS on release 1.0 (run 009). For this layout the flow's final report reads +42.1 ps of setup
slack at SS.

=====================================  ==========================================================
Check                                  Result in run 020
=====================================  ==========================================================
Router violations                      0
Global route                           0 gcell edges over capacity after repair (layout flow)
DRC                                    0 markers outside the 12 rules that stock blocks also
                                       break. The 30,823 markers in those rules are not judged
LVS                                    clean, 0 opens of 45,864 nets and 0 shorts. ASAP7 has no
                                       LVS deck, so the metal and vias of the GDS are traced to
                                       the cell pins
Electrical                             0 pins over the slew and capacitance limits at any corner
Equivalence                            routed netlist proved equal to the synthesized netlist
                                       with ``scan_en`` at 0
Gate-level simulation                  all twelve testbench runs pass on the synthesized and the
                                       routed netlist
Rebuilt views                          the committed abstract and Liberty models equal the built
                                       ones
=====================================  ==========================================================

The sign-off runs the DRC deck on a sample of windows, 68 of the die's 340 in this run. Four
more draws of windows (``--seed`` 2 to 5) were run on the same layout in run 021. The SRAMs are
black boxes in DRC and LVS, taken as their LEF pins.

What the figures rest on
------------------------

The slow corner is SS at 0.63 V and 100 C, the fast corner FF at 0.77 V and 0 C, and timing uses
5% OCV derates early and late. The SRAM macros have one Liberty view, at the typical corner, which
is used at every corner with a 10% derate. Figures that rest on it are estimates.

=============================  ==========================================  =========
Figure                         Views and corners                           Estimate
=============================  ==========================================  =========
Setup and hold slack           cell libraries at SS, TT and FF, SPEF of    yes, on
                               the one rules set, SRAM typical view        paths
                                                                           through
                                                                           the SRAMs
Port-register skew             SS, TT and FF, worst at SS                  no
Clock skew, 38.0 ps            SS, spread of the core_clk arrivals at      no
                               its register clock pins
Clock slew, 29.7 ps            TT                                          no
Power and its parts            TT, workload activity without cell          yes
                               delays, SRAM typical view for the macros
Static IR drop                 the TT power, 36 assumed feed points per    yes
                               rail
Liberty models of the block    SS or FF alone, with the SRAM typical view  yes, on
                                                                           arcs
                                                                           through
                                                                           the SRAMs
=============================  ==========================================  =========

Hand-off views
==============

``make handoff`` copies the views of the final layout into ``build/derivative/handoff``
(``build/handoff`` with ``VARIANT=freeze``) and writes
``manifest.tsv`` there, with each file's view, size and SHA-256, the commit, and the sign-off run
whose DEF and GDS checksums match. The first line of each LEF, Liberty, SDC and Verilog file names
the flow as its generator.

=======================  ======================  ==================================================
File                     Use at the top          How it was made
=======================  ======================  ==================================================
``egc.gds``              DRC and LVS of the      the final DEF merged with the standard cells'
                         die, mask data          layouts. The SRAMs have no layout in the kit and
                                                 stay as their LEF pins
``egc.def``              extraction, checks of   the final layout as the layout tool wrote it
                         the full layout
``egc.lef``              placement and routing   abstract of the final layout: outline, pins, M7
                                                 supply straps, and obstructions over the whole
                                                 outline on M1 to M7 and the Vt layers
``egc.v``                LVS, with the DEF and   routed netlist of the final layout, with taps,
                         GDS                     decaps and fill
``egc_logic.v``          flat timing,            the routed netlist without taps, decaps and fill
                         simulation,
                         equivalence
``egc_slow.spef``        flat timing at SS       extraction of the final layout in the slow
                                                 session
``egc_fast.spef``        flat timing at FF       extraction of the final layout in the fast
                                                 session
``egc_func_slow.lib``    timing, func at SS      timing model of the block, func mode, SS
``egc_func_fast.lib``    timing, func at FF      timing model of the block, func mode, FF
``egc_shift_slow.lib``   timing, shift at SS     timing model of the block, shift mode, SS
``egc_shift_fast.lib``   timing, shift at FF     timing model of the block, shift mode, FF
``egc_func.sdc``         block budgets, func     the func constraints as the timer wrote them on
                                                 the final layout, budgets against reference pins
``egc_shift.sdc``        block budgets, shift    the same for shift mode
``regfile_report.txt``   reference only          ``make final-checks``, the accumulator file timed
                                                 on its extracted wires
``chains.txt``           scan patterns, the      the scan order stage: each chain's clock, length
                         top's test controller   and flops in shift order, from ``scan_in``
=======================  ======================  ==================================================

ASAP7 has one set of extraction rules. The two SPEF files therefore come from the same rules,
each extracted in a session that had one corner's libraries loaded, and are nearly the same. They
are not two RC corners.

Each Liberty model was written in a session of its own with only its corner's libraries loaded,
because with both loaded the fast model took the slow clock-to-output delays. The models were
written after extraction from the mode's SDC without ``set_driving_cell``, so that the slow BUFx2
is not counted into every arc. The top applies its own drivers. Arcs through the SRAMs rest on
their typical-only timing and are estimates.

The abstract and the four Liberty models are committed under ``views/derivative`` (release 1.0's
under ``views``), and the sign-off's rebuilt check holds them to the ones built from the layout
(in run 020 the abstract was equal and no Liberty entry differed). The GDS is written without
timestamps, so a rebuild gives the same bytes and the manifest's checksum confirms it. The GDS, DEF, netlists, SPEF, the SDC as written and the register-file
report are not committed. ``make handoff`` rebuilds them, and the manifest identifies them.

Release 1.0
===========

Release 1.0 (commit 9b37c0d, ``VARIANT=freeze``) keeps the outline fixed at RTL freeze. Its
function, ports, budgets, constraints, macro plan and pin sides are those of release 1.1. These
figures differ (runs 013 and 014):

========================================  ==========================================================
Item                                      Release 1.0
========================================  ==========================================================
Die                                       201.42 x 168.75 um (33,990 um2)
Core                                      197.1 x 164.43 um
Cells                                     44,865 (7,496.5 um2), utilization 49.1% taps aside
Keep-out, placement blockage              x = 179.26 to 199.26 um, y = 146.59 to 166.59 um
M7 straps                                 10 pairs, VSS up to 198.560 um, VDD up to 199.232 um,
                                          the tenth pair not fed in the IR analysis
Static IR drop                            1.55% VDD, 1.54% VSS, 0.45 points left to the top
Insertion delay, core_clk (SS, TT, FF)    249, 187, 152 ps
Insertion delay, cfg_clk (SS, TT, FF)     90, 66, 52 ps
Port-register skew, core_clk, SS          20.5 ps over 359 registers
Slack, func setup SS and hold FF          +46.0 ps and +8.4 ps
Power at TT on the workload               57.7 mW in run 014, 43.3 mW of view power and
                                          14.4 mW counted for the macros
Macros                                    between 24.3 mW of view power and 38.7 mW with the
                                          14.4 mW counted on top (estimates)
Leakage at TT                             1.11 mW, 1.03 mW of it in the macro views
Scan chains                               reordered by clock leaf within each chain, lengths
                                          1,578, 1,579, 1,577, 1,578 x 4 and 88
Committed views                           ``views/egc.lef`` and ``views/egc_*.lib``
========================================  ==========================================================

The pin positions of release 1.0 differ from the table in Outline by up to 2.5 um along their
edges, and ``scan_in[6]`` and ``scan_in[7]`` sit at the south-east corner (x = 200.304 and
200.400 um). Its abstract gives them.

1.2 GHz grade (release 1.2)
===========================

The 1.2 GHz grade runs ``core_clk`` at 833 ps for the accelerator's faster product. It has the
function, ports, outline, signal pins and macro plan of release 1.1, so the die's floorplan takes
either grade unchanged. It is built with ``VARIANT=grade1200``, its views are committed under
``views/grade1200``, and ``make handoff VARIANT=grade1200`` fills ``build/grade1200/handoff``.
These figures are from run 023 and differ from release 1.1:

========================================  ==========================================================
Item                                      1.2 GHz grade
========================================  ==========================================================
core_clk                                  833 ps in functional mode, 10 ns in shift
Ingress budgets (``in_*``)                333 ps in and out (40%), 3 fF
Egress budgets (``out_*``)                416.5 ps in and out (50%), 10 fF
Register port (``cfg_*``)                 1.8 ns on cfg_clk, as release 1.1
Scan ports                                333 ps in functional mode, 4 ns in shift
Crossing and reset bounds                 833 ps in both modes
Clock arrival, core_clk (SS, TT, FF)      285, 214, 174 ps
Clock arrival, cfg_clk (SS, TT, FF)       119, 86, 67 ps
Port-register skew, core_clk, SS          14.3 ps over 360 registers (limit 41.6 ps)
Slack, func setup SS and hold FF          +30.4 ps and +9.4 ps
Signal pins                               equal to release 1.1's abstract in every shape, held so
                                          by ``scripts/abstract_pins_check.py``
Supply pins                               the M7 straps of release 1.1, unchanged (Power)
Grid under them                           M5 straps 0.216 um and M6 straps 0.416 um wide (0.12
                                          and 0.288 um on release 1.1), same pitches
Static IR drop                            1.46% VDD, 1.41% VSS at the same feed points, 0.54
                                          points left to the top
Power per copy at TT, workload at 833 ps  65.5 mW: 49.2 mW of view power (27.3 mW of it in the
                                          SRAM views) and 16.3 mW counted for the macros
Leakage, SS, TT, FF                       1.46, 1.08, 1.06 mW, 1.03 mW of each in the SRAM views
Cells                                     44,116 (7,441.7 um2), utilization 51.5% taps aside
                                          (52.5% with taps)
Vt mix                                    LVT 38.7%, SLVT 1.1%, RVT 60.2%
Output ports                              each driven by a buffer of its own, no net reaches two
                                          ports
Throughput                                512 cycles a batch, 426.5 ns
Committed views                           ``views/grade1200/egc.lef`` and ``egc_*.lib``
========================================  ==========================================================

The grade's budgets are the same shares of the shorter period, so the distributor and the engine
must meet them at 833 ps. They count from the mean clock arrival at the block's registers, as on
release 1.1, and the top balances its clocks against the arrivals above, which lie 26 ps later at
SS than release 1.1's because the grade's tree has 875 buffers against 703. The power per copy is
15% above release 1.1's, 2.09 W for 32 copies against 1.83 W, and the top's mesh must carry that.
The SRAM figures rest on typical-only views and are estimates.

Non-finite row counter (release 1.3)
====================================

Release 1.3 adds one register, NONFINITE at 0x0024, the count of rows sent with an infinity or a
NaN in any element, and ID reads 0x45474302 (0x45474301 on releases 1.0 to 1.2). The interface
specification (Register map) gives its rules. It was made as a functional ECO on the routed
databases of release 1.1 and of the 1.2 GHz grade, so the outline, the pins, the macro plan and
every placed cell of those releases stay where they were, and the die's floorplan takes the
ECO'd layouts unchanged. ``make handoff ECO=nonfinite`` fills
``build/derivative/eco_nonfinite/handoff`` and ``make handoff VARIANT=grade1200 ECO=nonfinite``
fills ``build/grade1200/eco_nonfinite/handoff``, and the views are committed under
``views/derivative_nonfinite`` and ``views/grade1200_nonfinite``.

What the top sees change:

========================================  ===========================  ===========================
Item                                      On release 1.1 (run 025)     On the grade (run 026)
========================================  ===========================  ===========================
Registers                                 ID 0x45474302, NONFINITE     the same
                                          at 0x0024
Scan chains                               chain 0 1,580 flops, chain   chain 2 1,579, chain 4
                                          5 1,610, 11,168 in all       1,610, chain 5 1,579
Power per copy at TT, workload            56.98 mW (57.04 before)      65.37 mW (65.46 before)
Static IR drop, VDD and VSS               1.66%, 1.49% (1.67%,         1.45%, 1.41% (1.46%,
                                          1.49% before)                1.41% before)
Liberty arcs beyond 5 ps of the base's    clock to output of           core_clk minimum period
                                          out_valid 15.0 ps,           18.5 ps and out_ready setup
                                          out_beat[0] 12.8 ps,         11.4 ps at SS, cfg_clk
                                          out_beat[1] 8.3 ps and       minimum period 6.4 ps; none
                                          out_batch_end 5.6 ps later   at FF
                                          at SS, out_ready setup 7.7
                                          and hold 6.9 ps; out_valid
                                          6.9 ps, out_beat[0] 6.3 ps
                                          and out_ready setup 5.1 ps
                                          at FF
========================================  ===========================  ===========================

The arcs move because the new logic reads the port registers of ``out_beat`` and ``out_valid``
and the buffered ``out_ready``, as ``row_sent`` does, and because the router took new paths
beside some port nets. No port net itself gained a load. A top that timed the block with the
base's models should take the new ones. The figures come from ``make eco-liberty-diff``, which
compares every timing table of the committed models at the same slew and port load. Until run 034
it paired table values in the order written, and gave ``cfg_rdata[16]`` 12.8 ps and two
``out_data`` bits 7.5 ps at FF, which the same comparison at the same points does not find.

What stays the same: every port, pin shape and pin order, the outline, the supply pins and grid,
the clock arrival at the registers, within 0.7 ps of the base's (Clocks and resets), the port
budgets, the reset and register-port behaviour, and 512 cycles a batch. The abstract LEF of the
ECO'd release 1.1 is byte for byte release 1.1's. The block's share of the static drop moved by
less than 0.01 point on release 1.1, so the top keeps the 0.33 points that release 1.1 leaves it.

Spare base and STATUS bit 2 (release 1.4)
=========================================

Release 1.4 is two layouts of the same outline and pins. The spare base (``VARIANT=spare``)
carries release 1.3's function, laid out anew with release 1.1's outline, pins, macro plan, grid
and settings and with 46 groups of spare cells, so a later fix can be made in metal alone. Its
first such fix adds STATUS bit 2, ``nonfinite_seen`` (write 1 to clear), and ID 0x45474303
(``VARIANT=spare ECO=flag``). The interface specification (Register map) gives the bit's rules.
``make handoff VARIANT=spare`` fills ``build/spare/handoff`` and ``make handoff VARIANT=spare
ECO=flag`` fills ``build/spare/eco_flag/handoff``. The LEF and Liberty views are committed under
``views/spare`` and ``views/spare_flag``. The base's hand-off also holds ``spare_cells.txt``, the
list of spare cells (name, type, group, clock, place) that a later fix starts from.

A die that places the spare base in release 1.1's slot needs no change to its floorplan: the
outline, the pins and their order, the supply pins and the M7 straps are release 1.1's, and the
abstract's 439 signal pins equal ``views/derivative/egc.lef``. What the top sees change:

========================================  ===========================  ===========================
Item                                      Spare base (run 028)         With STATUS bit 2 (run 029)
========================================  ===========================  ===========================
Registers                                 as release 1.3 (ID           ID 0x45474303, STATUS bit 2
                                          0x45474302)                  nonfinite_seen
Power per copy at TT, workload            58.10 mW (57.04 on 1.1)      57.45 mW
Static IR drop, VDD and VSS               1.55%, 1.50% (1.67%,         1.54%, 1.49%
                                          1.49% on 1.1)
Clock arrival at the registers            new tree: core_clk 24 ps     the base's, within 0.2 ps
                                          later and cfg_clk 10 ps
                                          earlier at SS than on 1.1,
                                          skew 24.6 ps (38.0 on 1.1)
Scan chains                               1,589 or 1,590 flops on      the base's chains
                                          chains 0 to 6, 90 on chain
                                          7, spare flops included
Liberty arcs beyond 5 ps of the base's    new layout: take its own     none (largest 0.68 ps,
                                          models                       ``cfg_rdata[0]``)
========================================  ===========================  ===========================

The spare base is a new layout, so its Liberty models and parasitics are its own and a top that
timed release 1.1 must take them and balance its clocks against the new arrival (Clocks and
resets). The metal-only change moved no arc beyond 0.68 ps of the spare base's, because its new
logic reads internal nets only and no port net gained a load. The block's share of the static drop
is 1.55 points on the spare base and 1.54 with STATUS bit 2, so the top keeps 0.45 points of the 2%
limit. The workload's power differs between the two by the bench's activity, which reads STATUS 89
times during traffic in the run with STATUS bit 2.

What stays the same: every port, pin shape and pin order, the outline, the supply pins and grid,
the port budgets, the reset and register-port behaviour, every register but ID and STATUS, and
512 cycles a batch. A later metal fix on the spare base changes the masks that its routes use
(M1 to M7 and V1 to V6 for STATUS bit 2, run 029) and leaves the base layers as they are.

Output drivers and ID 0x45474304 (release 1.5)
==============================================

Release 1.5 is a second metal-only change, made on release 1.4's layout (``VARIANT=spare
ECO=ports``). Every output port now has a driver of its own: on release 1.4, 13 outputs
(``scan_out[0]`` to ``[7]``, ``cfg_ack``, ``out_valid``, ``out_batch_end``, ``out_beat[0]`` and
``[1]``) shared their port buffer's net with 19 loads inside the block, so the top's wire and
load on those pins entered the block's internal timing. Those loads now hang on the net ahead of
each port buffer, and no cell was added or moved. ID reads 0x45474304. ``make handoff
VARIANT=spare ECO=ports`` fills ``build/spare/eco_ports/handoff``, and the LEF and Liberty views
are committed under ``views/spare_ports``.

=========================================  =========================  ============================
Item                                       Release 1.4 (run 029)      Release 1.5 (run 031)
=========================================  =========================  ============================
ID                                         0x45474303                 0x45474304
Output ports whose driver loads other      13                         0
pins
Power per copy at TT, the spare base       58.0959 mW                 58.0958 mW (spare base
bench's workload                                                      58.0958 mW)
Static IR drop, VDD and VSS                1.54%, 1.49%               1.54%, 1.49%
Pins, outline, cells, clock tree, scan     the spare base's           the same
chains
Masks changed from the layout before       M1 to M7, V1 to V6         M1 to M4, V1 to V3
=========================================  =========================  ============================

The top sees the ID and the outputs' arcs change. ``make eco-liberty-diff`` compares release
1.5's models with release 1.4's table by table, at the same clock slew and the same load on the
port. The load index of a table counts the pin's own capacitance, which was 1.0 to 13.0 fF on
the 13 outputs of release 1.4 and is 0.16 to 0.45 fF on release 1.5, so each index is taken less
its model's pin capacitance, as the timer adds it. Where the two grids differ, both tables are read at the points
of either grid and interpolated between their own points. Release 1.4's tables of the 13 outputs
end at 92.16 fF with the pin, so on those ports the comparison stops at 79 to 92 fF on the port.

Of 2,580 tables a model, 95 at SS and 85 at FF differ by more than 5 ps, and every table is in
both models. The two modes give the same figures but for the minimum period of ``core_clk``. The
table gives each arc beyond 5 ps, release 1.5 less release 1.4 in ps, with the output's edge,
the clock slew and the port load where the difference is largest. Each figure is the largest of the arc's early and
late tables of both edges, and an arc inside 5 ps at one corner shows its largest figure there.

==================  ========================  ================================  ================================
Port                Arc                       SS                                FF
==================  ========================  ================================  ================================
``scan_out[3]``     clock to output           +29.1 (rise, 0 ps, 11.2 fF)       +16.6 (fall, 40 ps, 5.5 fF)
``scan_out[6]``     clock to output           +28.6 (rise, 80 ps, 11.1 fF)      +16.7 (fall, 160 ps, 5.3 fF)
``out_valid``       clock to output           +19.5 (rise, 40 ps, 11.4 fF)      +8.7 (fall, 80 ps, 22.9 fF)
``scan_out[4]``     clock to output           +15.4 (fall, 0 ps, 5.5 fF)        +16.7 (fall, 80 ps, 2.6 fF)
``scan_out[1]``     clock to output           +15.2 (fall, 0 ps, 5.6 fF)        +17.2 (fall, 0 ps, 5.6 fF)
``out_beat[1]``     clock to output           +15.3 (rise, 40 ps, 11.3 fF)      +6.6 (fall, 80 ps, 11.3 fF)
``out_batch_end``   clock to output           +14.9 (rise, 80 ps, 11.4 fF)      +6.4 (fall, 160 ps, 11.4 fF)
``scan_out[0]``     clock to output           +5.1 (fall, 40 ps, 11.1 fF)       +11.2 (fall, 0 ps, 2.5 fF)
``cfg_ack``         clock to output           +9.5 (rise, 0 ps, 11.2 fF)        +4.5, inside
``out_beat[0]``     clock to output           +7.8 (rise, 319 ps, 2.7 fF)       +3.8, inside
``scan_out[7]``     clock to output           +5.5 (fall, 40 ps, 11.1 fF)       +2.9, inside
``cfg_rdata[20]``   clock to output           -322.1 (fall, 80 ps, 91.9 fF)     -129.8 (fall, 20 ps, 91.9 fF)
``scan_out[4]``     output transition         -76.8 (rise, 22.8 fF)             -36.3 (rise, 22.8 fF)
``scan_out[0]``     output transition         -69.6 (rise, 22.7 fF)             -32.5 (rise, 22.7 fF)
``scan_out[1]``     output transition         -63.7 (rise, 45.9 fF)             -30.7 (rise, 22.8 fF)
``scan_out[6]``     output transition         -46.6 (rise, 83.9 fF)             -22.1 (rise, 22.6 fF)
``scan_out[3]``     output transition         -42.2 (rise, 84.7 fF)             -19.8 (rise, 22.7 fF)
``out_valid``       output transition         -29.5 (rise, 87.1 fF)             -14.4 (rise, 86.7 fF)
``scan_out[5]``     output transition         -20.4 (rise, 22.7 fF)             -9.9 (rise, 22.7 fF)
``out_beat[0]``     output transition         -18.3 (rise, 22.9 fF)             -8.8 (rise, 88.8 fF)
``scan_out[2]``     output transition         -18.0 (rise, 22.8 fF)             -8.4 (rise, 45.8 fF)
``out_beat[1]``     output transition         -17.6 (rise, 89.0 fF)             -8.4 (rise, 88.9 fF)
``out_batch_end``   output transition         -16.3 (rise, 89.3 fF)             -7.7 (rise, 89.2 fF)
``cfg_ack``         output transition         -9.3 (rise, 90.3 fF)              -4.8, inside
``out_ready``       setup, rising data        -29.7 (clock 0 ps, data 80 ps)    -13.9 (clock 0 ps, data 5 ps)
``cfg_clk``         minimum period            -283.1 (631.8 to 348.7 ps)        -122.3 (315.9 to 193.6 ps)
``core_clk``        minimum period,           -38.3 (941.0 to 902.7 ps)         -51.7 (575.4 to 523.7 ps)
                    functional
``core_clk``        minimum period, shift     -226.2 (1128.9 to 902.7 ps)       -51.7 (575.4 to 523.7 ps)
==================  ========================  ================================  ================================

The outputs' clock to output is later because their port buffers' input nets now carry the
moved loads, and their transitions at the port are faster because each buffer now drives its
port alone. ``cfg_rdata[20]``'s path ran through the net of ``scan_out[7]`` on release 1.4, and
the minimum periods held internal paths through the port nets.

Before the comparison was fixed (run 034), it paired the values of two tables in the order they
are written. For the falling clock to output of ``out_beat[1]`` and ``out_batch_end`` at SS,
release 1.4 writes 6 clock slews by 5 loads and release 1.5 writes 5 by 6, so it set release
1.4's 385.1 ps at 20 ps and 2.89 fF against release 1.5's 574.9 ps at 0 ps and 92.16 fF
(``out_batch_end``) and read 190 ps. Timed flat at both points (run 034), each model is within
0.8 ps of its own layout.

``make liberty-compare`` on the new views puts every output port within 5 ps of flat timing at
SS and FF in both modes, ``cfg_rdata[20]`` among them (287 ps off on release 1.4). The reset
checks and the clock insertion delays stay in the classes listed under What was not checked.
Everything else stays as on release 1.4: the ports, pin shapes and order, the outline, the clock
arrival at the registers, the supply pins and grid, the port budgets, every register but ID, and
512 cycles a batch.

Spare cells left
----------------

Release 1.5 took seven more spare gates (four NAND2 and three INV in groups ``spare_cfg44``,
``spare_regs39``, ``spare_regs40`` and ``spare_grid03``), so 20 of the 690 are in use and 670 are
free, listed in the hand-off's ``spare_cells_free.txt`` (name, type, group, clock, place). Every
one of the 46 groups still has a free NAND2, NOR2, INV, AOI21 or OAI21, and 43 spare flops on
``core_clk`` and 2 on ``cfg_clk`` are free. ``make spare-reach VARIANT=spare ECO=ports`` measures
how far each register is from them, centre to centre, in um:

==============================  =========  =================  ============  ===========  ============  ===========
Unit                            Registers  Clock              Flop, median  Flop, worst  Gate, median  Gate, worst
==============================  =========  =================  ============  ===========  ============  ===========
u_ingress                       502        core_clk           5.7           10.5         4.8           10.3
u_park                          403        core_clk           8.8           38.1         8.4           37.4
u_sort                          2,514      core_clk           6.0           16.0         5.2           16.3
u_gather                        382        core_clk           8.0           34.6         6.7           33.8
u_pipe0                         648        core_clk           27.0          38.9         25.7          38.0
u_pipe1                         648        core_clk           13.6          38.4         11.6          36.7
u_acc                           2,082      core_clk           23.4          47.4         21.5          45.4
u_egress                        3,723      core_clk           9.5           44.1         7.3           42.3
u_regs                          175        core_clk           6.0           10.9         3.8           10.8
u_cfg                           86         cfg_clk            3.5           15.5         3.5           7.3
top level                       1          core_clk           29.0          29.0         29.9          29.9
u_cfg_reset_sync                2          cfg_clk            4.5           4.8          1.8           2.3
u_core_reset_sync               2          core_clk           7.7           9.5          6.9           7.2
in the accumulator file's bins  4,058      core_clk           22.2          47.4         20.4          45.4
all registers                   11,168     cfg_clk, core_clk  9.4           47.4         7.8           45.4
==============================  =========  =================  ============  ===========  ============  ===========

No group lies inside the accumulator file's bins, so the 4,058 registers there and the reduction
pipes (``u_pipe0``, ``u_pipe1``) are the farthest from a spare: a median of 22 to 27 um and up to
47 um from a free flop, and up to 45 um from a free gate. A metal fix there would run its wires
that far, as release 1.4's farthest spare pin did at 36 um.

Two-lane derivative (release 1.6)
=================================

Release 1.6 is release 1.5's function with two lanes a pipe (LANES = 2), for a shard whose lookups
arrive at no more than one every 8 cycles. It is laid out anew on a smaller outline of its own
(``VARIANT=lanes2``), so it has its own abstract, timing views and pin positions. The LEF and
Liberty views are committed under ``views/lanes2``, and ``make handoff VARIANT=lanes2`` fills
``build/lanes2/handoff`` with every view, the spare list and a manifest. Figures are from run 035.

Registers and throughput
------------------------

Every register and port behaves as on release 1.5, and ID reads 0x45474304 on both. LANES (0x0020)
reads 2, and that is how the host tells the two apart. The reduction takes one beat every two
cycles, so a batch of 128 lookups takes 1,024 cycles, against 512 on release 1.5, and the ingress
holds ``in_ready`` low to match. Offered one lookup every 8 cycles, its four beats back to back,
the derivative takes every lookup without a wait from a BATCH_SIZE of 2, as release 1.5 does (the
fixed-rate run of the testbench, at 128). At a BATCH_SIZE of 1, ``in_ready`` makes most such
lookups wait on both builds. A top that offers lookups faster sees ``in_ready`` fall, and the
derivative's workload run measures 1,023 cycles a batch.

Outline and pins
----------------

==================  ==============================================================================
Item                Value
==================  ==============================================================================
Die                 195.912 x 163.89 um (32,108 um2), 1.2 to 1 wider than tall
Core                191.592 x 159.57 um, 2.16 um inside the die on each side
Cells               40,600 standard cells (6,926.2 um2) with taps and fill aside, and the eight
                    macros
Utilization         51.8% of the 13,379 um2 left after macros, halos and keep-out
Keep-out            20 x 20 um at the north-east corner of the core, as on release 1.1
Supply pins         the M7 straps of release 1.1 at the same places from the west edge, nine
                    pairs (Power)
==================  ==============================================================================

The pins keep release 1.5's order, sides and layers, each at the same fraction of its edge, on
the nearest track at least 0.096 um from its neighbour. The table gives their spans as the
release 1.5 table above does (Pins):

=====  =====  =====================  ============================================================
Edge   Layer  Span (um)              Pins
=====  =====  =====================  ============================================================
West   M4     y 60.684 to 65.532     ``in_index`` and ``in_slot`` mixed, with ``in_valid``
                                     (62.940) and ``in_ready`` (63.324) among them
West   M4     y 65.628 to 77.820     ``in_data``
East   M4     y 12.732 to 20.748     ``out_index``
East   M4     y 58.908 to 60.588     ``out_valid``, ``out_ready``, ``out_beat[0]``,
                                     ``out_beat[1]``, ``out_batch_end``
East   M4     y 86.364 to 116.124    ``out_data``
South  M5     x 0.816 to 1.488       ``scan_in[0]`` to ``scan_in[7]``
South  M5     x 57.264               ``core_rst_n``
South  M5     x 70.656               ``core_clk``
South  M5     x 127.680 to 135.696   ``cfg_addr`` and ``cfg_wdata`` mixed, with ``scan_en``
                                     (130.608), ``cfg_we`` (131.088), ``cfg_clk`` (135.072),
                                     ``cfg_req`` (135.168) and ``cfg_ack`` (135.792) among them
South  M5     x 136.656              ``cfg_rst_n``
South  M5     x 138.000 to 146.976   ``cfg_rdata``, with ``scan_out[0]`` to ``scan_out[7]`` at
                                     145.920 to 146.784 among them
=====  =====  =====================  ============================================================

The ingress pins sit about 1 um lower than on release 1.5, and the egress pins spread over
103.4 um of the east edge in place of 105.1 um, so a top that carries both builds needs a pin
plan for each. Every output has a driver
of its own, and every output port is within 3.5 ps of flat timing in ``make liberty-compare``.

Timing and power
----------------

======================================  ===========================  ===========================
Item                                    Release 1.5 (run 031)        Derivative (run 035)
======================================  ===========================  ===========================
Setup slack, func and shift at SS       +36.2 ps, +241.9 ps          +43.5 ps, +228.4 ps
Hold slack at FF                        +10.8 ps                     +10.2 ps
Port-register skew, core_clk, SS        14.9 ps                      12.6 ps
Mean clock arrival at SS, core_clk and  283.5 ps, 113.4 ps (run      255.9 ps, 117.6 ps (run
cfg_clk                                 042)                         042)
Static IR drop, VDD and VSS             1.54%, 1.49%                 1.40%, 1.36%
Power at TT, own workload               57.45 mW (512 cycles a       52.34 mW (1,023 cycles a
                                        batch)                       batch)
======================================  ===========================  ===========================

The derivative's own tree puts core_clk 27.6 ps earlier at SS than release 1.5's, so a top that
carries both builds balances each against its own arrival (Clocks and resets). The drop is fed at
the same M8 rows as release 1.1's (Power), and stays inside the 1.67 points per rail that release
1.1 takes, so the top's mesh needs no change for it.

At the half-plan rate, one lookup every 8 cycles, both builds were run with the same stimulus
(``make rate-power VARIANT=lanes2``, TT). The SRAM figures rest on typical-only views, so these
are estimates:

=====================================  ====================  ====================
Power at TT, mW (energy a batch, nJ)   Release 1.5           Derivative
=====================================  ====================  ====================
SRAM views                             24.16 (23.28)         24.15 (23.24)
Counted macro power                    14.40 (13.88)         14.40 (13.86)
Logic                                  15.01 (14.46)         14.49 (13.94)
Whole block                            53.57 (51.61)         53.03 (51.04)
=====================================  ====================  ====================

Spare cells
-----------

The derivative has the spare base's 46 groups of 15 cells (690 cells, 71.8 um2), none in use,
listed in the hand-off's ``spare_cells.txt``. Beside the register block, the ingress batch
control, the sort sequencer and the cfg_clk logic, the egress's row reader and its batch queue
each have a group of their own, since they lie apart on this outline. ``make spare-reach
VARIANT=lanes2`` gives, in um:

==============================  =========  =================  ============  ===========  ============  ===========
Unit                            Registers  Clock              Flop, median  Flop, worst  Gate, median  Gate, worst
==============================  =========  =================  ============  ===========  ============  ===========
u_ingress                       502        core_clk           5.0           11.3         4.6           9.6
u_park                          403        core_clk           7.0           14.6         5.6           12.9
u_sort                          2,514      core_clk           5.7           10.6         4.7           9.7
u_gather                        395        core_clk           6.5           17.3         5.4           15.3
u_pipe0                         370        core_clk           18.3          48.3         15.9          46.6
u_pipe1                         370        core_clk           19.1          36.4         17.0          34.8
u_acc                           2,084      core_clk           29.9          53.3         28.3          51.7
u_egress                        3,723      core_clk           11.2          50.4         9.2           49.1
u_regs                          176        core_clk           5.1           10.4         3.6           8.6
u_cfg                           86         cfg_clk            3.9           19.2         2.7           14.3
in the accumulator file's bins  3,711      cfg_clk, core_clk  26.2          53.3         24.1          51.7
all registers                   10,628     cfg_clk, core_clk  9.2           53.3         7.6           51.7
==============================  =========  =================  ============  ===========  ============  ===========

The 1.2 GHz grade at release 1.5's function (release 1.7)
=========================================================

Release 1.7 is the 1.2 GHz grade's next tape-out: release 1.5's function at 833 ps, laid out anew
on release 1.2's outline with release 1.2's signal pins and with spare groups
(``VARIANT=grade1200_spare``). A top that took release 1.2 keeps its floorplan, pin plan, supply
straps and budgets. The LEF and Liberty views are committed under ``views/grade1200_spare``, and
``make handoff VARIANT=grade1200_spare`` fills ``build/grade1200_spare/handoff`` with every view,
the list of spare cells and a manifest. Figures are from run 040.

What changes for a top that took release 1.2
--------------------------------------------

=======================================  =========================  ===========================
Item                                     Release 1.2 (run 023)      Release 1.7 (run 040)
=======================================  =========================  ===========================
ID                                       0x45474301                 0x45474304
Registers                                no NONFINITE, STATUS bit   NONFINITE at 0x0024, STATUS
                                         2 reads 0                  bit 2 ``nonfinite_seen``
                                                                    (W1C), as release 1.5
Outline, signal pins, supply pins        198.936 x 166.59 um        unchanged: all 439 signal
                                                                    pins equal release 1.2's
                                                                    shape for shape, the same
                                                                    M7 straps
Mean clock arrival, core_clk (SS, TT,    285, 214, 174 ps           282, 212, 172 ps
FF)
Mean clock arrival, cfg_clk (SS, TT,     119, 86, 67 ps             111, 81, 64 ps
FF)
Port-register skew, core_clk, SS         14.3 ps                    9.4 ps
Setup at SS, func; hold at FF            +30.4 ps; +9.4 ps          +29.3 ps; +5.2 ps
Hold cells                               1,781                      715
Power at TT on the workload              65.46 mW                   64.18 mW
Static drop, VDD and VSS                 1.46%, 1.41%               1.41%, 1.40%
Spare cells                              none                       45 groups, 675 cells
=======================================  =========================  ===========================

The mean arrivals stay within 8 ps of release 1.2's, so the top keeps its clock balance. The new
tree has fewer levels above its leaves and arrived 21 ps (core_clk) and 26 ps (cfg_clk) earlier
at SS. One buffer stage ahead of each tree's root brings it back, and as a stage common to every
register it changes no path inside the block.

Hold at FF inside the block is 5.2 ps where release 1.2 had 9.4 ps. The grade's layout kept 607
hold cells that its routed wires did not need, and release 1.7 keeps only the cells that hold an
endpoint at 5 ps in the flow. Flat timing in a top can read a block's inner hold a few ps worse
than the block alone, so a top that times the block flat should check hold at FF with it.

The power per copy falls by 1.3 mW at TT, to 2.05 W for 32 copies. The SRAM figures rest on
typical-only views and the sign-off adds the counted macro power on top of each SRAM's view, so
the power and the drop are estimates. The drop stays within the 1.67 points per rail that release
1.1 and 1.2 take.

The Liberty models are written with the clock tree arcs derated and the reset checks taken at
ideal clocks (run 039), so a top that bounds the resets with ``-ignore_clock_latency`` reads them
as flat timing does. Releases 1.0 to 1.6 keep their models (What was not checked).

Spare cells
-----------

The spare groups follow the spare base, 45 groups of 15 cells (675 cells, 70.2 um2) with none in
use, listed in the hand-off's ``spare_cells.txt``. The grid lost one group to the accumulator file,
which covers one grid point more here than on the spare base. The register block keeps at least
100 ps of setup at SS on every endpoint except the top bits of its counters, which had less before
the Vt recovery and keep what they had (``lookups[31]`` +36.1 ps, ``lookups[30]`` +41.5 ps,
``nonfinite[31]`` +50.2 ps, ``rows[31]`` +62.2 ps at the flow's reading). ``make spare-reach
VARIANT=grade1200_spare`` gives the distance from every register to the nearest free spare.

STATUS bit 1 on the edges of bits 0 and 2 (release 1.8)
=======================================================

Release 1.8 is a metal-only revision of each layout of release 1.5's function: release 1.5
(``VARIANT=spare ECO=status``), release 1.6 (``VARIANT=lanes2 ECO=status``) and release 1.7
(``VARIANT=grade1200_spare ECO=status``). STATUS bit 1 is read from one spare flop, so that it
changes on the same edges as bits 0 and 2, and ID reads 0x45474305 on all three (interface
specification, Register map). A host that ends an update step on a read of busy 0 must check for
that ID. No cell is added, removed, resized or moved, and the pins, outline, supply pins, clock
tree, port budgets and every other register stay as on the layout it revises, so a top that took
that layout keeps its floorplan, pin plan and clock balance. The views are committed under
``views/spare_status``, ``views/lanes2_status`` and ``views/grade1200_spare_status``, and ``make
handoff VARIANT=... ECO=status`` fills ``build/VARIANT/eco_status/handoff`` with every view, the
list of spare cells still free and a manifest. Figures are from run 043.

=====================================  ====================  ====================  ====================
Item                                   On release 1.5        On release 1.6        On release 1.7
=====================================  ====================  ====================  ====================
Spares taken: gates, flop              5, 1                  5, 1                  7, 1
Pins moved onto the flop's output      1                     1                     3
Nets routed again                      12                    15                    21
Setup at SS, func; hold at FF          +36.2 ps; +10.8 ps    +43.5 ps; +10.2 ps    +29.3 ps; +5.3 ps
Mean clock arrival, core_clk, ps       283.5, 212.9, 173.2   255.9, 192.9, 157.3   282.6, 211.9, 172.2
(SS, TT, FF)
Static drop, VDD                       1.54%                 1.40%                 1.41%
Power at TT on the workload            57.45 mW              52.34 mW              64.18 mW
Liberty arcs beyond 5 ps of the base   none                  none                  none
=====================================  ====================  ====================  ====================

The minimum length of ``core_rst_n`` is 16 core_clk cycles on every release (Clocks and resets),
and release 1.8's testbenches use it.

What was not checked
====================

* The Liberty models were compared with flat timing in a small top (runs 019 and 021). Within a
  tolerance of 5 ps they agree on every data port but these, at SS and FF in both modes:

  * The models of releases 1.0 to 1.6 fold the clock tree to each reset synchronizer into the
    setup arcs of ``core_rst_n`` and ``cfg_rst_n``. A top that bounds the resets as the block
    does (``set_max_delay -ignore_clock_latency``) reads them optimistic by that tree, 253.7 and
    104.5 ps at SS and 157.1 and 61.8 ps at FF on release 1.2, and 225.8 and 99.3 ps at SS on
    release 1.6, and must add that tree delay to their bound (run 039).
  * ``cfg_rdata[13]`` (``out_data[127]`` on release 1.0) is driven through the net of
    ``scan_out[7]`` (``scan_out[6]``), and ``out_ready`` meets ``out_valid``'s net at a gate (Scan).
    The model takes the extremes of the other port's load there and reads up to 286 ps
    pessimistic. The 1.2 GHz grade gives every output a driver of its own, and its models agree
    on every data port.
  * The clock insertion delays of the models of releases 1.0 to 1.6 carry no derates and differ
    by up to 15 ps from flat timing with its 5% OCV.
  * From release 1.7 both are written as flat timing reads them, and agree within 1 ps on the
    layouts tried. The tree arcs carry the block's own derates (0.95 early, 1.05 late), so a top
    with other derates still reads these, and a timer that derates a model's tree arcs would
    count them twice. The reset arcs hold only with ``-ignore_clock_latency`` on the reset pins.
    A top that times the resets against its propagated clock reads them about 250 ps (core_clk)
    and 100 ps (cfg_clk) pessimistic at SS. On release 1.2 ``out_ready`` setup at SS reads
    6.1 ps optimistic in the model, for a cause in the model writer that was not traced. The
    models were read by the layout tool's timer only, not by the sign-off's.
* The abstract has not been used in a top placement or route.
* No DRC or LVS of a top with the block in it has been run. The block's own DRC runs on a draw of
  windows: release 1.0's sign-off draw covered 72 of 357, each of releases 1.1 to 1.4 68 of 340,
  and further draws brought releases 1.5, 1.6 and 1.7 to 220, 225 and 233 of 340 (run 038), with
  the rest mostly under the SRAMs or along the die's edge. Its LVS traced wiring to cell pins
  without device extraction.
* The SRAM timing and power rest on typical-only views.
* The top's M8 and M9 grid is not drawn. The feed points are assumed, and only static drop was
  analyzed.
* There are no RC corners beyond the one rules set. The wire capacitance is 55.9 pF at SS, TT
  and FF alike.
* Leakage was measured at SS, TT and FF (``make leakage``) with the SRAMs' typical figure at
  every corner, so the totals are estimates.
* The kit has no antenna rules, so antennas were not checked.
* The port budgets were set for the neighbours described above and have not been checked against
  the distributor's or the engine's own timing.
