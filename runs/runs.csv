run,netlist,stage reached,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
002,full RTL,detailed placement,41114,7094,52.3,30.5,0.0,-7.5,not routed,not routed,"slow corner, ideal clocks, placement estimates; area is placed standard cells without taps; global placement density overflow 0.0998"
003,full RTL,equivalence of the placed netlist,41114,7094,52.3,,,,,,"proved equal in 11 s, reset held 8 cycles, x free"
004,full RTL LANES=2,detailed placement,36725,,,-11.8,-11.8,-7.5,not routed,not routed,"LANES = 2 for the choice of LANES; LANES = 4 is the same as run 002 (46,001 placed cells with taps)"
005,full RTL,routed ECO,49573,7881,57.0,124.9,0.0,7.4,2 gcell edges over the adjusted capacity,0,"flow timing on extracted wires, slow setup and fast hold; area is placed cells without taps and fill; utilization of the 13,835 um2 free area; every overflowed edge has free tracks"
006,full RTL,whole sign-off (first),52635,8131,58.8,46.7,0.0,7.2,6 gcell edges over the adjusted capacity,0,"sign-off figures; failed electrical (3 ports without a buffer), clocks (port register skew 63 ps) and record; IR drop 1.45%, power 58.3 mW at TT"
006,full RTL,whole sign-off (second),49573,7881,57.0,61.7,0.0,7.0,2 gcell edges over the adjusted capacity,0,"sign-off figures; SIGNOFF PASS; IR drop 1.47%, power 57.8 mW at TT, port register skew 18 ps, clock skew 31 ps"
007,full RTL,whole sign-off at the frozen outline,50670,7994,52.3,22.0,0.0,9.1,1 gcell edge over the adjusted capacity,0,"core 197.1 x 164.43 um, die 33,990 um2; SIGNOFF PASS; IR drop 1.64%, power 58.2 mW at TT"
008,full RTL,global route trials of the sort channel,,,,,,,"1 edge (20 um), 2 edges (30 um), 1 edge (40 um)",,"trials only; run 007 stays the signed-off layout"
009,full RTL,timing correlation on the run 013 layout,44865,7497,49.1,41.3,0.0,8.6,0 gcell edges over the adjusted capacity,0,"flow timing against sign-off at the 100 worst endpoints of each mode and corner: registers within 10 ps, worst slack within 5 ps; 56 output ports 15 to 36 ps pessimistic in the flow"
010,full RTL,global route trials of the sort channel,,,,,,,"0 edges at 20 um and at 50 um after repair; first route 12,974 against 5,322 tracks of overflow, tightest gcell 104% against 88%",,"20 um channel taken to global route only; 50 um kept"
011,full RTL,final layout with and without the scan reorder,44865,7497,49.1,41.3,0.0,8.7,0 gcell edges over the adjusted capacity,0,"hold buffers 8,780 to 2,927 (shift paths 6,741 to 709); accumulator file peak density at the final layout 78.2% to 67.1%; flow figures"
012,full RTL,mutant check after the register port monitor change,,,,,,,,,"26 of 30 and 19 of 20 caught; five survivors argued equivalent, not proved; proofs of three undecided"
013,full RTL,whole sign-off after the closure work,44865,7497,49.1,46.0,0.0,8.4,0 gcell edges over the adjusted capacity,0,"clean clone at af2ecf0, 19 min 56 s; SIGNOFF PASS, 29 checks; IR drop 1.55% VDD, 1.54% VSS; power 57.7 mW at TT; port register skew 20.5 ps; clock skew 33.0 ps"
014,full RTL,release 1.0 from a clean checkout,44865,7497,49.1,46.0,0.0,8.4,0 gcell edges over the adjusted capacity,0,"make release at 9b37c0d, 19 min 29 s; SIGNOFF PASS at the release bars, 30 checks; all 18 recorded figures equal to run 013; hand-off manifest of 14 files"
015,full RTL,equivalence proofs of the surviving mutants,,,,,,,,,"mutant 3 proved equivalent to the frozen RTL in 6 min 55 s; 1, 22 and 95 no answer, stopped; 25 not tried; controls fail on a caught mutation in each miter"
016,full RTL,equivalence proofs of mutants 1 22 and 95 by induction,,,,,,,,,"mutants 1, 22 and 95 proved equivalent by k-induction over state pairs (4 min 16 s, 22 s, 2 min 41 s); 3 proved again by PDR (6 min 10 s); 25 no answer (slot count), bounded 15 cycles pass; six controls fail on a caught mutation"
017,full RTL,equivalence proof of mutant 25 by induction,,,,,,,,,"mutant 25 proved equivalent: invariant of the frozen design (parking busy while a dropped term is set) by k-induction with ghost slot counters and close spacing, 13 min 46 s; make -j8 proofs passes all five in 13 min 47 s; bounded 15 cycles 2 min 28 s; seven controls fail on a broken unit"
018,full RTL,breakdown of release 1.0,44865,7497,49.1,,,,,,"make breakdown on the layout of run 014: logic 19.16 mW of 43.43 mW at TT on the workload (sign-off 57.7 mW; the gap is all in the SRAM views); clock network 9.88 mW; leakage 2.5%; 2,927 hold buffers, 702 on shift paths, 646 of them at steps across a clock gate"
019,full RTL,Liberty models against flat timing of release 1.0,,,,,,,,,"make liberty-compare: 878 paths a mode and corner, 9 outside 5 ps in each (reset setup arcs +226 ps at SS, out_data[127] and out_ready through other ports' nets, clock insertion without derates); damaged-model control fails as it must"
020,full RTL,derivative outline signed off,44035,7377,51.1,45.0,0.0,10.7,0 gcell edges over the adjusted capacity,0,"VARIANT=derivative, core 194.6 x 162.2 um, die 33,141 um2; tree-order scan chains, clock gates held in the tree build, delay cells for hold, Vt recovery; SIGNOFF PASS, 29 checks; IR 1.67% VDD, 1.49% VSS; power 57.0 mW at TT; 1,863 hold cells, 35 on shift paths; SLVT 1.4%, RVT 64.0%"
021,full RTL,release 1.1 from a clean checkout,44035,7377,51.1,45.0,0.0,10.7,0 gcell edges over the adjusted capacity,0,"make release at bbc4706 with an empty build folder and HOME, 16 min 9 s; SIGNOFF PASS at the release bars, 30 checks; all 18 recorded figures equal to run 020; DEF and GDS SHA-256 equal to run 020's; DRC under seeds 2 to 5 passes; Liberty comparison 9 to 11 paths outside 5 ps, control fails as it must"
022,full RTL,1.2 GHz grade placed and globally routed before any fix,,,,31.9,0.0,,0 gcell edges over the adjusted capacity,not routed,"VARIANT=grade1200 at 833 ps; placed with ideal clocks +31.9 ps (lane adders); after the tree before repair -3.2 ps (runs SRAM chip enable), 770 endpoints within 100 ps, shortfall 8.2 ps against the 5 ps margin; repair closed it, +25.7 ps on global routes"
023,full RTL,1.2 GHz grade signed off,44116,7442,51.5,30.4,0.0,9.4,0 gcell edges over the adjusted capacity,0,"VARIANT=grade1200, core_clk 833 ps; SIGNOFF PASS, 29 checks with the record written; IR 1.46% VDD, 1.41% VSS with M5 0.216 and M6 0.416 um straps; power 65.5 mW at TT; SLVT 1.1%, RVT 60.2%; 1,781 hold cells after 957 taken out on the routed wires; port skew 14.3 ps; all outputs with their own driver; pins equal to release 1.1's; DRC seeds 1 to 5 pass"
024,full RTL,release 1.2 from a clean checkout,44116,7442,51.5,30.4,0.0,9.4,0 gcell edges over the adjusted capacity,0,"make release VARIANT=grade1200 at 2f49a61 with an empty build folder and HOME, 11 min 38 s; SIGNOFF PASS at the release bars, 29 checks (lock not applicable outside the work tree); all 18 recorded figures equal to run 023; DEF and GDS SHA-256 equal to run 023's"
025,full RTL with the ECO patch,functional ECO signed off,44379,7425,51.4,11.4,0.0,10.7,0 gcell edges over the adjusted capacity,0,"ECO=nonfinite on release 1.1's routed database; SIGNOFF PASS, 30 checks, record written; frozen against release 1.1's final DEF: 0 start cells moved, 437 cells added (goal 858), 93 removed, 1,050 nets rerouted (goal 1,790); IR 1.66% VDD, 1.49% VSS; power 56.98 mW at TT; SLVT 1.5%; port skew 22.4 ps; equivalence checker pass on the routed netlist; utilization scaled from release 1.1's by cell area; first layouts failed on a far join (-71 ps) and on joins named by the base synthesis (run 026)"
026,full RTL with the ECO patch,functional ECO signed off,44438,7489,51.8,17.1,0.0,9.4,0 gcell edges over the adjusted capacity,0,"VARIANT=grade1200 ECO=nonfinite on release 1.2's routed database at 833 ps; SIGNOFF PASS, 30 checks, record written; 0 start cells moved, 407 cells added (goal 808), 85 removed, 1,017 nets rerouted (goal 1,738); IR 1.45% VDD, 1.41% VSS; power 65.37 mW; SLVT 1.2%; port skew 14.2 ps; utilization scaled from release 1.2's by cell area; earlier sign-offs failed rtl on 28 registers (a join that repair had inverted) and frozen placement on one cell moved by the repair"
027,full RTL with the ECO patch,release 1.3 from a clean checkout,44379,7425,51.4,11.4,0.0,10.7,0 gcell edges over the adjusted capacity,0,"make release ECO=nonfinite and make release VARIANT=grade1200 ECO=nonfinite at 2d721ac with an empty build folder and HOME, 17 min 27 s and 16 min 38 s; SIGNOFF PASS at the release bars twice, 30 checks each (lock not applicable outside the work tree); all 18 recorded figures of each equal to runs 025 and 026; ECO'd DEFs and GDS equal to the work tree's; base DEFs of releases 1.1 and 1.2 and release 1.0's rebuilt byte for byte; figures here are those on release 1.1, the grade's +17.1 ps and +9.4 ps"
028,full RTL with the ECO patch,spare base signed off,45763,7584,52.5,36.2,0.0,10.8,0 gcell edges over the adjusted capacity,0,"VARIANT=spare: release 1.3's function laid out anew on release 1.1's outline, pins and settings with 46 spare groups of 15 x1 cells (71.8 um2, 0.95% of the cell area); SIGNOFF PASS, 29 checks, record written; register block endpoints held at 100 ps by the Vt recovery (worst at SS lookups[31] +61.0 ps, read_data[1] +99.0 ps); IR 1.55% VDD, 1.50% VSS; power 58.10 mW; SLVT 0.9%; port skew 14.9 ps; file bin 68.9%; first recovery moved no cell (rounds taken back whole on a 1 ps loss)"
029,full RTL with both ECO patches,metal-only ECO signed off,45763,7584,52.5,36.2,0.0,10.8,0 gcell edges over the adjusted capacity,0,"VARIANT=spare ECO=flag on run 028's routed database: 12 spare gates and 1 spare flop, 0 cells added, removed, resized or moved, base_layers kept, 33 nets rerouted (goal 62); SIGNOFF PASS, 30 checks, record written; masks M1 to M7 and V1 to V6 changed; no Liberty arc beyond 0.68 ps; IR 1.54% VDD, 1.49% VSS; power 57.45 mW; first route lost 72 ps on the reset tree"
030,full RTL with both ECO patches,release 1.4 from a clean checkout,45763,7584,52.5,36.2,0.0,10.8,0 gcell edges over the adjusted capacity,0,"make release VARIANT=spare and make release VARIANT=spare ECO=flag at d72fbe6 with an empty build folder and HOME, 21 min 3 s and 15 min 54 s; SIGNOFF PASS at the release bars, 29 and 30 checks (lock not applicable outside the work tree); all 18 recorded figures of each equal to runs 028 and 029; final DEFs and GDS equal to the work tree's; releases 1.0 to 1.3 rebuilt byte for byte in a second clone; CI 32 of 32 in 18 min 24 s"
031,full RTL with three ECO patches,second metal-only ECO signed off,45763,7584,52.5,36.2,0.0,10.8,0 gcell edges over the adjusted capacity,0,"VARIANT=spare ECO=ports on release 1.4's rebuilt database: 19 loads of 13 outputs moved ahead of their port buffers, ID 0x45474304 on 7 spare gates; 0 cells added, removed, resized or moved, 44 nets rerouted (goal 88); wires kept and spliced (12 on-track jogs), router on 13 open nets with the held layers blocked; SIGNOFF PASS, 30 checks, record written; held layers M5 to M7 and V4 to V6 unchanged, masks M1 to M4 and V1 to V3; port_nets_check passes; every output within 5 ps of flat timing; read_data[1] +98.5 to +44.6 ps at SS; power 58.0958 mW on the base bench; a first build (d2e6372) ended SIGNOFF OPEN with M5 and V4 changed on two nets"
032,full RTL with three ECO patches,release 1.5 from a clean checkout,45763,7584,52.5,36.2,0.0,10.8,0 gcell edges over the adjusted capacity,0,"make release VARIANT=spare, ECO=flag and ECO=ports at 31e2ee5 with an empty build folder and HOME, 13 min 57 s, 14 min 0 s and 12 min 36 s; SIGNOFF PASS at the release bars, 29, 30 and 30 checks (lock not applicable outside the work tree); all 18 recorded figures of each equal to runs 028, 029 and 031; final DEFs and GDS equal to the work tree's; releases 1.0 to 1.3 rebuilt byte for byte in a second clone; CI 40 of 40 in 15 min 45 s"
033,release 1.5,DRC draws of the splice's windows,45763,7584,52.5,36.2,0.0,10.8,0 gcell edges over the adjusted capacity,0,"signoff run --only drc with seeds 1, 2, 3, 4 and 13 on run 031's GDS beside its own draw: all 12 jogs and 35 cut ends in a checked window (17 in run 031's draw), DRC passes in all six draws, every marker in a stock class, none on a splice shape; seeds 5 to 12 stopped once their windows showed none of the squares still needed"
034,releases 1.4 and 1.5,Liberty table point timed flat,45763,7584,52.5,36.2,0.0,10.8,not routed anew,not run,"the 190 ps between release 1.4's and 1.5's models paired two table points; at 92 fF and at no load both models within 0.75 ps of flat timing; scripts/liberty_diff.py now compares at the same slew and port load: 95 tables at SS and 85 at FF beyond 5 ps, was 14 and 21"
035,full RTL with three ECO patches at LANES = 2,two-lane derivative signed off,40600,6926,51.8,43.5,0.0,10.2,0 gcell edges over the adjusted capacity,0,"VARIANT=lanes2 on its own 195.912 x 163.89 um die (32,108 um2); SIGNOFF PASS, 29 checks, record written; IR 1.40% VDD, 1.36% VSS; file peak bin 67.3% after the gated tree roots were made BUFx8 (70.5% before); every output on its own driver; 46 spare groups; power 52.34 mW at 1,023 cycles a batch, 53.03 mW against release 1.5's 53.57 mW at one lookup every 8 cycles; run 004's -11.8 ps path reads +36.0 ps at placement"
037,full RTL with three ECO patches at LANES = 2,release 1.6 from a clean checkout,40600,6926,51.8,43.5,0.0,10.2,0 gcell edges over the adjusted capacity,0,"make release VARIANT=lanes2 at cdeb162 with an empty build folder and HOME, 13 min 37 s; SIGNOFF PASS at the release bars, 29 checks (lock not applicable outside the work tree); all 23 recorded figures equal to run 035; final DEF f6a82485 and GDS 409acf47 equal to the work tree's; releases 1.0 to 1.5 rebuilt byte for byte in a second clone in 7 min 26 s; CI 51 of 51 in 8 min 45 s"
036,LANES = 2 copy,mutant proofs of the derivative,,,,,,,,,"make lanes2-proofs: the five survivors of the derivative's draw (1, 4, 24, 28, 95) proved equivalent at LANES = 2 in 51 min 42 s, the gather's jobs with harnesses built at the package's LANES (formal/lanes2); make lanes2-proof-controls: all eight controls fail as they must, a beat_data flip with beat_valid set among them; mutant 24's proof compares beat_data only with beat_valid, which rests on reading the consumers"
039,release 1.2's layout,Liberty models with flat clock latency,44116,7442,51.5,30.4,0.0,9.4,not routed anew,not run,"the model writer folds the early tree into the reset pins' setup arcs (253.7 and 104.5 ps optimistic at SS) and leaves the derates out of the tree arcs (up to 15 ps); with liberty_flat_latency both agree within 1 ps; views without the setting byte for byte as before; out_ready setup 6.1 ps optimistic stays"
040,full RTL with three ECO patches at 833 ps,1.2 GHz grade at release 1.5's function signed off,43827,7414,51.3,29.3,0.0,5.2,0 gcell edges over the adjusted capacity,0,"VARIANT=grade1200_spare on release 1.2's outline and pins; SIGNOFF PASS, 29 checks, record written; IR 1.41% VDD, 1.40% VSS (own check at 1.67%); hold cells 715 (SRAM inputs 142, other functional 568, shift 5) against release 1.2's 1,781 after SRAM taps chosen on global routes and a routed trim to 5 ps at FF with put-back rounds; clock root stages keep the mean arrival within 8 ps of release 1.2's; 45 spare groups; power 64.18 mW; file peak bin 67.7%"
041,full RTL with three ECO patches at 833 ps,release 1.7 from a clean checkout,43827,7414,51.3,29.3,0.0,5.2,0 gcell edges over the adjusted capacity,0,"make release VARIANT=grade1200_spare at cb42fc3 with an empty build folder and HOME, 20 min 57 s; SIGNOFF PASS at the release bars, 29 checks (lock not applicable outside the work tree); all 20 recorded figures equal to run 040; final DEF fde9e3f6 and GDS c827f6bc equal to the work tree's; releases 1.0 to 1.6 rebuilt byte for byte in a second clone; CI 61 of 61 in 15 min 25 s"
038,released layouts 1.5 to 1.7,DRC windows of further draws,,,,,,,,0,"scripts/drc_windows.py: squares of each draw, coverage of passing whole draws and screening of stopped ones; 220, 225 and 233 of 340 squares checked on releases 1.5, 1.6 and 1.7 (8, 13 and 14 seeds run whole after 34 to 44 screened), every draw passing; 22 GATE.S.1 markers each on releases 1.6 and 1.7 and one GATE.ACTIVE.S.4 on releases 1.1 and 1.3, rules the sign-off counts as stock; releases 1.0 to 1.4 checked 72 of 357 and 68 of 340 in their sign-off draws"
042,released layouts 1.0 to 1.7,mean clock arrival,,,,,,,,,"flow/clock_arrival.tcl in OpenROAD on each final DEF, one session a corner (make clock-arrival); releases 1.2 and 1.7 equal run 040, release 1.5 equal but core_clk TT 212.851 (212.8 recorded); spare base and its ECOs 24 ps later on core_clk at SS than release 1.1, the derivative 27.6 ps earlier than release 1.5; without the kit's via resistances release 1.7 read 6.9 ps early"
043,release 1.5's function with STATUS bit 1 on a flop (three layouts),metal-only ECO signed off,"45763, 40600, 43827",,,"36.2, 43.5, 29.3",0.0,"10.8, 10.2, 5.3",not routed anew,0,"ECO=status on the layouts of releases 1.5, 1.6 and 1.7; scripts/spare_rewire.py on the routed netlists: 5, 5 and 7 spare gates and one spare flop, 1, 1 and 3 pins moved, 12, 15 and 21 nets rerouted; SIGNOFF PASS, 30 checks each, records written; on release 1.7 the nearest spare of each type gave -17.0 ps at SS and a split with one output name shared by both parts -258.3 ps, one group per part with nets named per part +23.4 ps; a reset read near its tree's root cost 20.1 ps on release 1.6 until the nearest proved copy was taken; the STATUS sweep fails on the RTL of releases 1.5 and 1.6 at both LANES"
044,release 1.5's function with STATUS bit 1 on a flop (three layouts),release 1.8 from a clean checkout,"45763, 40600, 43827",,,"36.2, 43.5, 29.3",0.0,"10.8, 10.2, 5.3",not routed anew,0,"make release VARIANT=spare|lanes2|grade1200_spare ECO=status at 8f31f14 with empty build folders and HOME: 24 min 18 s, 18 min 32 s and 27 min 46 s, SIGNOFF PASS at the release bars, 30 checks each, records equal to run 043; final DEFs and GDS equal to the work tree's; releases 1.0 to 1.7 final DEFs equal to their records; CI 74 of 74 in 17 min 57 s; mutant proofs pass on both copies"
