Run 023: the 1.2 GHz grade signed off
=====================================

The grade closed from the first placed run (run 022) without a fix to its cones, so this run is
about what the grade needs beside timing: output ports with drivers of their own, pins equal to
release 1.1's, a grid that holds the block's share of the static drop, and Vt recovery floors for
833 ps, and hold cells judged on the routed wires. It ends with a whole sign-off of
``signoff/egc_grade1200.toml`` that passes every check.

.. code-block:: text

   make VARIANT=grade1200 signoff SIGNOFF_ARGS=--record
   make VARIANT=grade1200 correlation breakdown leakage equiv
   make VARIANT=grade1200 liberty-compare liberty-compare-control
   signoff run signoff/egc_grade1200.toml --only drc --seed N --out build/grade1200/signoff/drc_seedN

What changed
------------

Output ports. The flow's port buffering put one buffer on the whole net of an output, so that
buffer also drove the net's other loads. ``scripts/port_nets_check.py`` reads a final DEF and
fails where a net reaches two ports or an output's driver loads anything else. On release 1.1 it
fails on 10 ports (the eight scan outputs, ``cfg_ack`` and ``out_valid``), on release 1.0 on 13.
On release 1.1 the flop of ``cfg_rdata[13]`` ends chain 7, its buffer drives ``scan_out[7]``, and
the same net goes on through an inverter to the buffer of ``cfg_rdata[13]``. With
``port_own_driver`` set, the grade's repair stage puts a buffer between each output's net and its
pin alone, and keeps the wire from it out of later repairs:

.. code-block:: text

   port_nets_check: ok: 441 ports (206 outputs) on 441 nets of 46811; 0 nets reaching two or more
   ports, 0 output ports whose driver also drives other pins, 0 output ports with no cell driver

The first build of this failed the sign-off's workload on the final netlist (190 errors). The old
net kept the port's name while the pin moved to the new net, and the sign-off's flattening took
the net of that name for the port, which made each new buffer a loop. The old net is now renamed.

Pins. The floorplan copies every signal pin, shape for shape, from ``views/derivative/egc.lef``.
The first abstract still had 335 M4 pins 9 nm off release 1.1's, because global routing moves
the M4 tracks onto the SRAM pins and moved the copied pins, which already sat on that grid, a
second time. A pin already on the moved grid now stays. ``scripts/abstract_pins_check.py`` then
finds all 439 signal pins and the size equal. It fails on a copy of the abstract with
``cfg_ack`` moved by 0.216 um. Both released final DEFs rebuilt byte for byte after this change.

Grid. At 833 ps the block draws 65.6 mW against 57.0 mW, and release 1.1's grid gave 1.71% on
VDD and 1.67% on VSS, over release 1.1's share of 1.67 points. The hot spot, at (46.9, 48.9) um
beside a VDD M7 strap between two feed rows, draws its current along the strap and the M5 straps
beside it, so the M5 straps were widened from 0.12 to 0.216 um and the M6 straps from 0.288 to
0.416 um, the next widths that the grid generator accepts. The M7 straps, which are the
abstract's supply pins, did not change. Global routing still ended with no edge over capacity.

Vt recovery. The floor is 10 ps in the flow's timing: the flow's 5 ps margin and 5 ps for the
spread between the flow's and the sign-off's timers. With release 1.1's slew bound of 280 ps the
flow read four flop endpoints 10.2 to 12.0 ps below the sign-off at SS, all behind high-Vt cells
with slews over 120 ps. With a bound of 150 ps the recovery keeps 27,197 cells one Vt up (27,804
before), and those endpoints fall within 8.2 ps.

Hold cells. The first whole sign-off passed with 2,736 hold cells against release 1.1's 1,863.
The breakdown judged every repaired endpoint on the routed parasitics at FF and found 1,136
functional hold cells on endpoints that keep the 5 ps margin without them. 2,515 of the 2,736 had
been added before detailed routing, 1,266 on global routes (614 on release 1.1), where the
estimates read hold worse than the extracted wires. The routed ECO now takes a hold cell out when
the hold slack through it, less its own delay, keeps the margin and a guard, judging the cells
one at a time on the extracted wires after the repairs and before the incremental route. With a
guard of 5 ps, 1,443 cells came out, but one SRAM write-data pin ended at -0.9 ps after routing,
because the macro's hold time grows with the slew of the longer wire. With the cells that drive
an SRAM pin kept, the ECO ended at +3.2 ps at FF, under the margin. With a guard of 10 ps, 957
cells come out, the ECO ends at +7.9 ps and the final layout at +9.5 ps, and the router reports 0
violations. The grade now has 1,781 hold cells.

Design file. ``design_grade1200.json`` is ``design.json`` with core_clk's period and target at
0.833 ns and the grade's func constraints, so the sign-off runs the testbench and the power
workload at 833 ps. ``scripts/grade_design_check.py``, a step of CI, holds it so. On a copy with
the ``+test=backpressure`` run dropped it fails as it must:

.. code-block:: text

   bench.plusargs[5]: base "+test=backpressure", grade (missing)
   grade_design_check: FAIL: 1 difference(s) of /tmp/grade_drop_plusarg.json from design.json

scan_en. In functional mode the grade's constraints cut only the setup paths from ``scan_en`` in
the flow, and the sign-off holds it at 0. Neither times it as a live ``core_clk`` input, and hold
repair still pads the shift paths.

Results
-------

=========================================  ==================================  =====================
Figure                                     Run 023, 833 ps                     Release 1.1, 941 ps
=========================================  ==================================  =====================
Verdict                                    SIGNOFF PASS, 29 checks and record  PASS, 29 checks
Setup, func SS / shift SS                  +30.4 / +273.9 ps                   +45.0 / +354.6 ps
Hold, FF (both modes)                      +9.4 ps                             +10.7 ps
Flow against sign-off, func SS setup       +26.1 against +30.4 ps              +42.1 against +45.0
Static IR drop, VDD / VSS                  1.46% / 1.41%                       1.67% / 1.49%
Power at TT, workload at 833 ps            65.46 mW                            57.04 mW
Cells, area (taps and fill aside)          44,116, 7,441.7 um2                 44,035, 7,377.1 um2
Utilization, taps aside / with taps        51.5% / 52.5%                       51.1% / 52.1%
Vt mix, LVT / SLVT / RVT                   38.7% / 1.1% / 60.2%                34.6% / 1.4% / 64.0%
Hold cells (on shift paths)                1,781 (25)                          1,863 (35)
Port-register skew, core_clk SS            14.3 ps (bound 41.6)                22.4 ps (bound 47)
Accumulator file peak bin                  67.6%                               66.6%
Adders to file, worst slack                +37.5 ps                            +43.9 ps
Global route after repair                  0 edges over capacity               0 edges
Batch cycles on the workload               512 (at 833 ps)                     512
=========================================  ==================================  =====================

The sign-off's report lines (``runs/023-signoff-report.txt`` has every check's line):

.. code-block:: text

   slack setup/func/SS  0.030443 ns, u_egress.scan_position[1]/QN to u_egress.index_count[2]/D
   slack hold/func/FF   0.009441 ns, u_sort.u_merge.stage_low_swap[0]/QN to u_sort.u_merge.stage_low[31]/SI
   ir drop/VDD 1.455 % (at most 2), 10.2 mV at sram_clock2341 (46.926, 48.87)
   ir drop/VSS 1.4086 % (at most 2), 9.86 mV at sram_clock2341 (46.926, 49.14)
   power total 65.46 mW on the run test=workload, mode func, corner TT
   clocks port_skew/func/SS/core_clk 0.014293 ns (at most 0.04165); 0 of 360 port registers over
   SIGNOFF PASS egc_grade1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check was not applicable in that run because it wrote the grade's figures to
``runs/signoff.csv``. Beside the sign-off, ``make signoff`` passed the abstract pin check, the
port driver check, the scan shift run through all eight chains of the routed netlist, and the
four-state reset run (control outputs known from core cycle 27). ``make equiv`` proved the placed
netlist equal to the RTL.

Power and leakage
-----------------

The sign-off's view power is 49.18 mW (27.30 mW of it in the SRAM views), and the drop analysis
counts 16.28 mW more for the macros (2.26 mW per 256x128 and 1.36 mW per 64x256 macro). The
breakdown (``make breakdown``) puts the logic without the SRAMs at 22.04 mW against 18.50 mW on
release 1.1. The clock tree grows from 703 to 875 buffers and draws 5.21 mW against 3.74 mW.

Leakage (``make leakage``) in mW, with the SRAMs' typical 1.03 mW at every corner:

======  ===================  ===================
Corner  Grade                Release 1.1
======  ===================  ===================
SS      1.457 (cells 0.426)  1.441 (cells 0.410)
TT      1.076 (cells 0.045)  1.075 (cells 0.043)
FF      1.056 (cells 0.025)  1.056 (cells 0.025)
======  ===================  ===================

The breakdown of the final layout still finds 607 functional hold cells on endpoints that keep the
margin without them on the routed wires. Its trial, on placement estimates, takes 621 marked cells
out and leaves 13 endpoints under the margin and none under 0, so the 10 ps guard was kept.

Correlation and Liberty models
------------------------------

``make correlation`` compares the flow with the sign-off on the 100 worst endpoints of each mode
and corner. Every hold endpoint lies within 3.8 ps. At func SS every flop endpoint lies within
10 ps, and one SRAM write-data pin reads 19.1 ps lower in the flow
(``u_egress.u_ring1.u_macro/wd_in[106]``), at the end of a 23 fF wire behind a high-Vt AND5 with
a 141 ps slew. At TT and in shift mode the paths from ``scan_in[4]`` to
``u_acc.g_bank[0].g_entry[3].g_whole.value[62]/SI`` read 11 to 25 ps lower in the flow, with
more than 248 ps of slack: they start at a port, whose budget the two timers take from
different reference registers, as for the output ports, which read 15 to 36 ps lower in the flow
at TT, FF and in shift mode as on both releases. The flow errs on the safe side in each of these
but one shift path at FF (+11.2 ps, with 5.8 ns of slack).

``make liberty-compare`` times the grade's Liberty models against its netlist in a small top: of
878 paths a run, all data ports but ``out_ready`` are within 5 ps. Outside are the reset setup
arcs (+254 ps at SS, optimistic by the clock tree to the synchronizers, as on both releases),
``out_ready`` setup at SS (+6.1 ps) and the clock insertion delays (5 to 15 ps, no derates in the
model). ``cfg_rdata[13]``, outside by up to 286 ps on release 1.1, is now inside. The
damaged-model control fails as it must.

DRC under further seeds
-----------------------

The sign-off's DRC (seed 1) and four more draws of 68 of the die's 340 windows, each in its own
folder:

=====  =======  ==================================================
Seed   Verdict  Markers in the rules that stock blocks also break
=====  =======  ==================================================
1      PASS     43,738 in 12 such rules, not judged
2      PASS     43,437 in 11 such rules, not judged
3      PASS     42,607 in 11 such rules, not judged
4      PASS     42,016 in 12 such rules, not judged
5      PASS     44,529 in 11 such rules, not judged
=====  =======  ==================================================

No marker fell outside the rules that stock blocks break too.

Not done
--------

* The flow reads one SRAM write-data pin 19.1 ps below the sign-off at SS, outside the 10 ps
  bound, on the safe side. The recovery slew bound took the flop endpoints within it, and the
  SRAM pin was not pursued further.
* 607 hold cells that the routed wires show to be unneeded remain, held by the 10 ps guard.
* The SRAM views are typical only, so the macro power, the drop and the SRAM paths' slack are
  estimates.
