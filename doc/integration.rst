============================
Poplar-EGC integration notes
============================

Each copy of ``egc`` serves one embedding-table shard, and the die carries 32 of them. The lookup
distributor abuts the block's west edge, the sparse-update engine sits across a channel to the
east, and the register port faces south. These notes say what the top must provide and what it
gets back. Figures not yet measured are marked with the step that will give them.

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

``out_ready`` is the one input that meets logic before a flop. It drives the load enables of the
row port registers, whose budget is in the specification (Timing budgets). The reset pins have no
input delay. They go only into their synchronizers, and their paths are bounded at one core_clk
period with no hold check.

The register handshake and the two reset synchronizers are the only crossings between the clocks.
Each crossing path is bounded at one core_clk period, and the top needs no exception of its
own for them.

Power and IR drop
=================

The block uses M1 to M7. Its supply pins are on the M7 top straps, and M8 and M9 belong to the
top. Static IR drop in the block is analysed with feed points on the M7 straps where the top's M8
straps cross, and must stay within 2% per rail. The grid is designed for about 1% so that the
top's mesh has room for its own drop, since the two add.

========================================  ==================================================
Figure                                    Value
========================================  ==================================================
Static IR drop in the block, worst rail   to be measured at sign-off
Block power at workload activity          to be measured at sign-off, from the workload run
========================================  ==================================================

Keep-out
========

A keep-out of 20 x 20 um at the block's north-east corner is left for the die's process and
thermal monitor. The block places no cells or macros there and leaves M1 to M4 free of routing and
power. The top places the monitor and may route to it on those layers. The block's M5 to M7 straps
and wires may cross it.

Hand-off views
==============

=====================================  ============================================
View                                   Status
=====================================  ============================================
GDS                                    to be built from the first routed database
Abstract LEF                           to be built from the first routed database
Netlist                                to be built from the first routed database
Extracted parasitics, slow and fast    to be built from the first routed database
Liberty timing views, slow and fast    to be built from the first routed database
SDC, modes func and shift              to be built from the first routed database
Register-file report                   to be built from the first routed database
=====================================  ============================================

The macros have typical-corner timing views only, so any timing figure that rests on them is an
estimate.

========================================  ==================================================
Figure                                    Value
========================================  ==================================================
Outline and pin positions                 to be measured at RTL freeze
Worst setup and hold slack per corner     to be measured at sign-off
Clock arrival at the port registers       to be measured at clock tree synthesis
Cycles per batch of 128 (batch_cycles)    measured in the workload run, given in the
                                          specification (Verification)
========================================  ==================================================
