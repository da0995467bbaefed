Run 013: whole sign-off after the closure work
==============================================

Runs 009 to 012 changed the flow's timer, the sort channel, the scan chain order and the
testbench's register port monitor. The RTL and the outline are those frozen at commit 016631f.
This run takes the block through the flow again to GDS, with the routed ECO stage as the last
step before fill, and signs it off from a clean checkout.

A fresh clone at commit af2ecf0, placed beside the project's other checkouts so that the lock
check could compare the limits, ran ``make signoff SIGNOFF_ARGS=--record`` with an empty build
folder and an empty HOME. The flow ran at 4 threads with the routers at 8, and the whole run took
19 min 56 s. It ended ``SIGNOFF PASS egc: 29 passed``, with frozen, antenna, levels and faults
not applicable and the record check writing the new ``runs/signoff.csv``. The final DEF has the
same checksum as the build in the working checkout, so the flow repeats exactly at these thread
counts. An excerpt of the run is in ``runs/013-signoff-report.txt``.

The routed ECO stage found nothing to mend: the flow's final report reads +41.3 ps of slow setup
and +8.7 ps of fast hold, and the sign-off has no violation of setup, hold, slew, capacitance,
routing, DRC or IR drop to fix by class.

Timing
------

Worst slack by mode and corner, in ps:

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     SS      +46.0       +29.3
func     TT      +179.4      +15.3
func     FF      +239.0      +8.4
shift    SS      +494.3      +29.3
shift    TT      +630.9      +15.3
shift    FF      +706.1      +8.4
=======  ======  ==========  ==========

The worst setup paths at SS are in the sort network (``u_sort.u_net.stage_swap02`` into
``out_keys``) and the lane adder alignment stage (+49.0 ps). At TT and FF the worst runs from
``out_ready`` into the egress index counter. The worst hold is ``cfg_addr`` into the cfg holding
registers at FF.

Before and after
----------------

==========================================  ====================  ====================
Figure                                      Run 007               Run 013
==========================================  ====================  ====================
Verdict                                     SIGNOFF PASS, 28      SIGNOFF PASS, 29
Setup, func SS                              +22.0 ps              +46.0 ps
Hold, FF                                    +9.1 ps               +8.4 ps
Flow's own slow setup, same layout          +119.7 ps             +41.3 ps
Placed cells, taps and fill aside           50,670                44,865
Routed cell area                            7,994 um2             7,497 um2
Utilization routed, taps aside              52.3%                 49.1%
Hold buffers                                8,809                 2,927
Global route after repair, edges over       1                     0
Accumulator file peak density, final        78.4%                 67.1%
Static IR drop, VDD and VSS                 1.64% and 1.56%       1.55% and 1.54%
Power at workload activity, TT              58.2 mW               57.7 mW
Clock skew, port-register skew              32.8 ps, 17.6 ps      33.0 ps, 20.5 ps
SLVT, routed                                1.0%                  2.9%
Mutants caught, all and control             26 of 30, 18 of 20    26 of 30, 19 of 20
Die area                                    33,990 um2            33,990 um2
==========================================  ====================  ====================

Run 007's hold buffer count and final density were read from its layout in the earlier session
that made run 011. The utilization of the free area with taps is 50.0% in the floorplan check
of the final layout.

The project's own checks on this layout all passed: the scan shift run through all eight chains
on the routed netlist, the four-state reset run, the register-file report on the placed and the
final layout, the Vt mix (5.1% SLVT placed, 2.9% routed), and the floorplan check on both.

What was not checked
--------------------

The sign-off runs DRC on 72 of the die's 357 windows and traces LVS to cell pins without device
extraction, as in run 007. The SRAM timing and power rest on typical-only views. Five mutants
survive (run 012). The flow's timer reads output ports 15 to 36 ps pessimistically (run 009).
