Run 007: the outline at RTL freeze, signed off
==============================================

Runs 005 and 006 signed the block off in the first-run core of 193.0 x 160.9 um. There the
scan-inserted netlist filled 52.3% of the free area at placement, but the routed block, with its
clock trees, hold and port buffers and repair, filled 57.0%. The outline is fixed at RTL freeze
so that the routed cells fill 52% of the area left after the macros, their halos and pin
channels, and the keep-out.

Derivation
----------

The allowance for the tree and repair is the growth measured between runs 002 and 006, from
7,094 um2 of placed scan-inserted cells to 7,881 um2 routed (taps and fill left out), that is
11.1%. The macros, channels, halos and keep-out took 17,222 um2 of the old core.

==========================================================  ==============
Item                                                        um2
==========================================================  ==============
Placed scan-inserted cells (run 002)                        7,094
Allowance for the tree and repair, 11.1%                    787
Cells to fill 52%                                           7,881
Free area at 52% (7,881 / 0.52)                             15,156
Macros, pin channels, halos and keep-out                    17,222
Core                                                        32,378
==========================================================  ==============

At 1.2 to 1 this is a core of 197.1 x 164.3 um, which the floorplan snaps to 197.1 x 164.43 um
(609 rows). With the 2.16 um margin the die is 201.42 x 168.75 um, 33,990 um2.

Results
-------

A trial in a build folder of its own reached the final database in 76 s. The committed setting
was then built and signed off with ``make signoff SIGNOFF_ARGS=--record``, which took 12.3
minutes on 8 threads, and ended ``SIGNOFF PASS egc: 28 passed``. An excerpt is kept in
``runs/007-signoff-report.txt``.

==========================================  ==================  ==================
Figure                                      Run 006             Run 007
==========================================  ==================  ==================
Core                                        193.0 x 160.9 um    197.1 x 164.43 um
Die area                                    32,604 um2          33,990 um2
Free area (floorplan check)                 13,835 um2          15,273 um2
Utilization at placement                    52.3%               47.2%
Routed cell area, taps and fill aside       7,881 um2           7,994 um2
Utilization routed                          57.0%               52.3%
Setup slack, func at SS                     +61.7 ps            +22.0 ps
Hold slack, FF                              +7.0 ps             +9.1 ps
Static IR drop, worst rail (VDD)            1.47%               1.64%
Power at workload activity, TT              57.8 mW             58.2 mW
Router and DRC violations                   0 and 0             0 and 0
Global route overflow after repair          1 edge              1 edge
==========================================  ==================  ==================

The worst setup paths at SS are the alignment stage of the lane adders (``operand_gradient`` to
``small_aligned``, +22.0 ps) and ``out_ready`` into the egress index counter (+23.3 ps). The
flow's own report at the final stage read +119.7 ps at the slow corner for the same layout, so
it is about 100 ps more optimistic than the sign-off. That gap was not looked into and is the
first thing to read before any later change to timing. The drop rose with the die because the
assumed M8 feed points keep their 43.2 um pitch over a larger area. The register-file report
gives +667 ps into the adders, +123 ps back into the file and a peak bin density of 61.9%.

The scan shift run passes on the routed netlist through all eight chains, and the four-state
reset run passes there too.

A fresh clone at commit e8a152d, with an empty build folder, ran ``make signoff`` in 10.5 minutes
on 8 threads and ended ``SIGNOFF PASS egc: 28 passed``, its ``record`` check finding all 18
figures equal to ``runs/signoff.csv``. The lock check was not applicable there, because the
clone had no locked files beside it.
