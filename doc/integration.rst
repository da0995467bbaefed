============================
Poplar-EGC integration notes
============================

Each copy of ``egc`` serves one embedding-table shard, and the die carries 32 of them. The lookup
distributor abuts the block's west edge, the sparse-update engine sits across a channel to the
east, and the register port faces south. These notes say what the top must provide and what it
gets back. The block is signed off at 1.0625 GHz in the outline fixed at RTL freeze (run 007).
The outline and the pin sides are given in the specification (Area and outline, Floorplan), and
the abstract LEF carries both.

Clocks and resets
=================

==============  =============================================================================
Pin             What the top provides
==============  =============================================================================
core_clk        941 ps in functional mode, 10 ns in shift, entering at the south edge
cfg_clk         4 ns in functional mode, 10 ns in shift, with no phase relation to core_clk
core_rst_n      asynchronous, active low, at least the minimum length with the clock running.
                The lookup distributor must be reset by the same signal
cfg_rst_n       asynchronous, active low, at least the minimum length with the clock running.
                The register requester should be reset by the same signal
scan_en         0 in functional mode, 1 for scan shift
==============  =============================================================================

The minimum lengths and the order at power-up are in the interface specification (Resets). At
power-up both resets must be applied, and the core reset must not end before the cfg reset has
taken effect. After that either reset may be applied alone, or both together, at any time.

The lookup distributor after a core reset
-----------------------------------------

A core reset discards the lookup that was in progress. ``in_ready`` is low for the whole reset,
so the distributor can tell that nothing more was taken. After the reset it must start again with
the first beat of a lookup, whatever it had sent before. It must also keep ``in_valid`` and the
beat stable until the beat is accepted, as on any valid/ready stream.

The engine should drop a row whose beats were cut off by a core reset. The next beat after the
reset is beat 0 of a new row.

Port timing budgets
===================

Budgets are counted from the mean clock arrival at the block's port registers. Inputs are driven
through ``BUFx2_ASAP7_75t_L``.

=========  =============  =============  ===========  ===============================
Ports      Input delay    Output delay   Load         Reason
=========  =============  =============  ===========  ===============================
in_*       376 ps (40%)   376 ps (40%)   3 fF         the distributor abuts
out_*      470 ps (50%)   470 ps (50%)   10 fF        the engine is across a channel
cfg_*      1.8 ns (45%)   1.8 ns (45%)   5 fF         register port on cfg_clk
scan_*     4 ns in shift  4 ns in shift  5 fF         376 ps in functional mode
=========  =============  =============  ===========  ===============================

The port registers of ``core_clk`` lie within 17.6 ps of that mean arrival in run 007, against a
limit of 47 ps. Each input port goes into one BUFx2 first, and each output gets a BUFx2 unless
its driver is already a buffer of its own. Outputs tied to a constant get none.

``out_ready`` is the one input that meets logic before a flop. It drives the load enables of the
row port registers, whose budget is in the specification (Timing budgets). The reset pins have no
input delay. They go only into their synchronizers, and their paths are bounded at one core_clk
period with no hold check.

The register handshake and the two reset synchronizers are the only crossings between the clocks.
Each crossing path is bounded at one core_clk period, and the top needs no exception of its
own for them.

Sign-off
========

The block was signed off by ``make signoff``, which rebuilds it from a clean checkout to GDS and
the hand-off views and then runs the whole sign-off in both modes. Run 007 ended with SIGNOFF PASS
and 28 checks passed. Six checks did not apply: frozen, rebuilt, levels and faults have nothing
to check in this block, ASAP7 has no antenna rules, and the record check had no earlier row to
compare with and wrote it.

Worst slack by mode and corner, in ps:

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     SS      +22.0       +28.1
func     TT      +139.6      +15.4
func     FF      +199.3      +9.1
shift    SS      +492.9      +28.1
shift    TT      +624.5      +15.4
shift    FF      +698.1      +9.1
=======  ======  ==========  ==========

The worst setup path at SS is in the alignment stage of the lane adders, and the next is
``out_ready`` into the egress index counter at +23.3 ps. Paths through the SRAMs rest on their
typical-only timing views, so their slacks are estimates. For the same layout the layout flow's
own report at its final stage read +119.7 ps at SS, about 100 ps more optimistic than the
sign-off. We have not looked into that gap yet, so only the sign-off figures should be used.

=====================================  ==========================================================
Check                                  Result in run 007
=====================================  ==========================================================
Router violations                      0
DRC                                    0 markers outside the 11 rules that stock blocks also
                                       break. The 31,977 markers in those rules are not judged
LVS                                    clean. ASAP7 has no LVS deck, so the metal and vias of the
                                       GDS are traced to the cell pins
Global route                           1 gcell edge over the adjusted capacity after repair, with
                                       free physical tracks
=====================================  ==========================================================

The sign-off runs the DRC deck on a sample of windows, 72 of the die's 357 in this run. The SRAMs
are black boxes in DRC and LVS, taken as their LEF pins.

Power and IR drop
=================

The block uses M1 to M7. Its supply pins are on the M7 top straps, and M8 and M9 belong to the
top. Static IR drop in the block is analyzed with feed points on the M7 straps where the top's M8
straps cross. The top's grid is not drawn yet, so its M8 straps are assumed at a pitch of 43.2 um,
twice the M7 pitch.

The limit is 2% per rail, and the top's mesh adds its own drop to the block's. The grid was
designed for about 1% in the block. In run 007 it measures 1.64% on VDD and 1.56% on VSS, so the
top gets 0.36 points of the 2%.

========================================  ==================================================
Figure (run 007)                          Value
========================================  ==================================================
Power at workload activity, TT            58.2 mW
Of it, the macros                         38.7 mW, as their typical-only views state
Of it, leakage                            1.1 mW
========================================  ==================================================

The macro figures are estimates, and so are the drop and the total that include them. The
activity comes from a simulation without cell delays, so glitch power is left out.

Keep-out
========

A keep-out of 20 x 20 um at the block's north-east corner is left for the die's process and
thermal monitor. The block places no cells or macros there and leaves M1 to M4 free of routing and
power. The top places the monitor and may route to it on those layers. The block's M5 to M7 straps
and wires may cross it.

Hand-off views
==============

``make views`` builds the views from the final layout into ``build/flow/views/latest``, and
``make gds`` builds the GDS into ``build/flow/gds/latest``. ``make signoff`` builds both before it
signs off.

=====================================  ==========================================================
View                                   Contents
=====================================  ==========================================================
GDS                                    the final DEF merged with the cell layouts
Abstract LEF                           outline, pins and obstructions (``egc.lef``)
Netlist                                the final netlist (``egc.v``), with the final DEF
Extracted parasitics                   SPEF at the slow and the fast corner. ASAP7 has one RC rule
                                       set, so the two files are nearly the same
Liberty timing views                   slow and fast corner, in functional mode, each written in a
                                       session of its own
SDC                                    modes func and shift
Register-file report                   printed by ``make checks`` for the placed layout
=====================================  ==========================================================

Each Liberty view is written with only its own corner's libraries loaded, because with both
loaded the fast view took the slow clock-to-output delays. The Liberty views include the SRAMs'
typical-only timing, so arcs through them are estimates.
