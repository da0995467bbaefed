Run 005: clock trees, timing repair and the first route
=======================================================

This run took the placed block of run 002 through the clock trees, timing repair at both
corners, global and detailed routing, the routed ECO, fill and the final database. Every stage
ran on the first try except detailed routing. The layout tool's messages are kept in
``tools/logs/005-tree-and-route.txt``.

Clock trees
-----------

``core_clk`` gets one tree for its 11,046 sinks and ``cfg_clk`` one for its 88, both from LVT
buffers (BUFx4, BUFx8 and BUFx12f under a BUFx16f root), with clock wires estimated on M5 and
the skew bounded at 30 ps. On placement estimates the trees came out as follows.

==========  ==============  ========  ===========================
Clock       Latency         Skew      Largest slew at a register
==========  ==============  ========  ===========================
core_clk    253 to 281 ps   28 ps     39 ps
cfg_clk     107 to 109 ps   2 ps      24 ps
==========  ==============  ========  ===========================

The eight SRAM clock pins are taken off ``core_clk`` before the tree is built, because the
tree builder would otherwise balance them on their own branch. Afterwards each one is joined to
the register tree near its pin. Our first attempt picked the leaf nearest the pin, and two
SRAMs ended up behind a clock gate of the egress. The script now only takes leaves that reach
the port through tree buffers. How the pins are joined was changed again after the first
sign-off run (run 006).

Repair behind the tree re-reads the SDC with ``::clock_tree_built`` set, so that the port
budgets count from the mean register arrival, and loads the slow and fast libraries as two
corners. Setup is repaired at the slow corner and hold at the fast one, with 5 ps of margin
each.

Routing
-------

The first detailed route stopped before its first pass, because it found no access point on
2,572 pins of the SRAMs, which is nearly all of them. The floorplan makes its tracks with the
defaults, which start the M4 grid at 0.051 um. The SRAM pins sit at 0.012 um plus a multiple of
the 0.048 um pitch, so every pin of every macro was 9 nm off its track. The global-route stage
now moves the M4 grid onto the pins and moves the block's own 335 M4 pins (the ingress and
egress edges) by the same 9 nm, so that they stay on track. Once the floorplan makes its M4
tracks at 0.012 um, this step finds nothing to move. With that, detailed routing converged to no
violations in five passes and took 6 s on 8 threads.

Global routing at the stock layer adjustment of 0.25 ended with 6 gcell edges over the
adjusted capacity, each with free physical tracks. At 0.20 that fell to 2 edges, and the
detailed route was clean either way, so 0.20 is kept.

Results
-------

Slack on the flow's own timing, in ps. Placement is on ideal clocks, the later stages on
propagated clocks with estimated wires up to global routing and extracted wires afterwards.

==========================  ============  ===========  =========================
Stage                       Setup, slow   Hold, fast   Area (cells and macros)
==========================  ============  ===========  =========================
Detailed placement          +30.5         -7.5         18,776 um2
Clock trees, before repair  +102.5        -22.0        18,921 um2
Timing repair               +86.3         +6.7         19,325 um2
Global route and repair     +90.1         +6.7         19,447 um2
Detailed route              +125.0        +1.9         19,447 um2
Routed ECO                  +124.9        +7.4         19,563 um2
==========================  ============  ===========  =========================

Setup reads about 35 ps better on extracted wires than on global routes.

Wall time of each stage on this machine, from a clean build folder while a sign-off run shared
the cores (routing stages on 8 threads, the rest on 4):

=====================================  ========
Stage                                  Time
=====================================  ========
Synthesis                              9 s
Floorplan to detailed placement        14 s
Clock trees                            9 s
Timing repair                          26 s
Global route and repair                11 s
Detailed route                         12 s
Routed ECO                             15 s
Fill and final database                11 s
GDS merge                              10 s
Hand-off views, four sessions          26 s
Layout picture                         8 s
=====================================  ========

Open points
-----------

Hold repair added 7,566 buffers at and after the tree, 1,444 of them in the routed ECO. Nine in
ten sit in the scan chains, where each flop's QN drives the next flop's SI with no logic between.
The chains are ordered by placement, so neighbours in a chain often hang on different leaves of
the tree. Stitching the chains by clock leaf after the tree would save most of these buffers and
about a tenth of the cell area. The ECO pads every end below the 5 ps margin, not only those
that fail, which is why it added so many for six failing ends.
