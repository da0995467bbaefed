========================
Poplar-EGC design review
========================

The architecture plan was reviewed before any design work, by reviewers who had no part in it and
worked only from the requirements and the plan. Each finding below was shown with a failing case
and has been fixed in the specification. A line is closed when the run that covers it passes.
The status given is that of run 013, the whole sign-off of the RTL frozen at commit 016631f with
the closure work that followed it, for C3 that of the mutant proofs of runs 015 to 017, and for
the release 1.1 findings that of runs 018 to 021.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Segments run across batches. Two back-to-back batches of one index form a single segment of
       256 lookups, one row is lost and the block deadlocks because the first batch's list is
       never released. A single batch followed by idle never sends its last row, because its last
       lookup waits for a next key.
     - serious
     - The gather takes the batch's count from its descriptor and ends a segment at the batch's
       last key. The egress index read-back stops at the same count.
     - testbench runs distinct (two batches of one index back to back) and idle
     - passed
   * - R2
     - Short batches overrun the runs SRAMs. At batch size 16, batch k+2 starts landing at cycle
       128 and writes its first run into the half that batch k's merge passes still use (cycles 64
       to 224). Batch sizes below about 36 to 76 corrupt rows.
     - serious
     - Batch k+2 opens only after batch k's last merge pass (``runs_free``), and its first pass
       starts only after both gather and egress have released batch k's list. A short batch sorts
       only the words it fills.
     - testbench run short (sizes 1, 16 and 127 back to back), sort unit test
     - passed
   * - R3
     - The last partial batch never leaves. With batch size 128 and 200 lookups sent, 72 lookups
       stay parked until later traffic fills the batch.
     - serious
     - The FLUSH register closes the open batch at the next lookup boundary, and the run former
       pads the last run.
     - testbench run flush
     - passed
   * - R4
     - Back-pressure at the row port is not carried back. With ``out_ready`` low and a batch of
       128 distinct rows the ring fills, later rows are dropped and a long segment's accumulator
       slot is reused before it has drained.
     - serious
     - The gather issues a segment only with a ring row credit (``rows_free``) and a long segment
       only with ``slot_ready``. The stall then reaches ``in_ready`` through the parking slots.
     - testbench run backpressure (``out_ready`` low for 6,000 cycles, then random)
     - passed
   * - R5
     - A bypassed single row overtakes a long segment's drain. For index 5 twice and then index 9
       once, the single's beats reach the ring about four cycles before the long segment's last
       drained beat, and the two rows leave with each other's index.
     - serious
     - The gather assigns ring rows in sorted order, the writer writes each beat at its row and the
       reader follows the row-complete map. The bypass FIFO in front of the writer was sized
       in the workload run (specification, Staging).
     - testbench run pairs (long and single segments alternating, checked row by row)
     - passed
   * - R6
     - Synchronous reset misses flops behind closed clock gates. From a random power-up state an
       idle unit's gate stays closed through reset, and ``out_valid`` can leave reset at 1, or at X
       in a four-state simulation.
     - serious
     - ``egc_clock_gate`` ORs the domain's synchronized reset into the enable, beside ``scan_en``.
       The minimum reset length counts the gate's latch.
     - testbench runs reset_core, reset_cfg and reset_both (reset_core and reset_both from a
       random start state), four-state reset simulation of the routed netlist
     - passed
   * - R7
     - At LANES = 2 two half-entry writes undo each other. On a repeated row the writes three and
       four cycles after stage R each write the whole 128-bit entry from the same stale read, and
       half the lanes lose the second gradient.
     - serious
     - At LANES = 2 each 64-bit half of an entry has its own write enable and clock gate.
     - all twelve runs of the derivative's bench at LANES = 2 (the distinct run ends with the
       idle sequence, which carries the repeated rows), reduction unit test at LANES = 2
       (``make unit-sims VARIANT=lanes2 ECO=lanes2``)
     - passed
   * - R8
     - The logic does not fit under the macro row at 52%. In a core of 182 x 152 um the band under
       the 84 um row leaves about 7,900 um2 for about 6,070 um2 of cells, 77% before growth, and
       the pin channels counted as free area hold no logic.
     - serious
     - Pin channels count as halo and hold only the registers at the SRAM pins. The outline is
       sized from the placed scan-inserted cells with the growth measured up to routing
       (specification, Area and outline).
     - floorplan check in CI and on the final layout, register-file report on the placed and the
       final layout, run 013
     - passed. 49.1% routed, peak bin density 67.1% in the accumulator file on the final layout
   * - R9
     - A single 16:1 drain mux overflows the tracks around the accumulator file. One 25 um face of
       a bank has about 1,100 usable horizontal tracks for 2,048 flop outputs.
     - serious
     - The drain port is an 8:1 mux beside each bank, bit-sliced with R0 or R1, followed by one
       128-bit 2:1 mux in the egress, so 256 nets leave the file.
     - global and detailed route of run 013
     - passed. No gcell edge over the adjusted capacity after repair, and no router violations
   * - R10
     - The block takes the whole 2% IR-drop limit, while the top's M8 and M9 add their own drop.
     - serious
     - The limit stays at 2%, as the requirements give it for this block. The grid is designed for
       about 1% so that the top has room, and the integration notes state the measured drop.
     - sign-off IR check with feed points at the top's M8 crossings, run 013
     - passed at 1.55%, above the 1% aim and inside the 2% limit. The top's share is 0.45
       points
   * - R11
     - Sizing the outline from the synthesized netlist leaves no room for scan and repair, which
       has grown blocks in this kit by 8 to 24%.
     - minor
     - Folded into R8. The allowance is the growth from placement to routing, measured on the
       full design.
     - runs 002 and 006
     - passed. The growth measured 11.1%

R1, R2 and R6 were each found twice. The review also recomputed the macro sizes and pin walls
against the macro abstracts, the SRAM timing against its Liberty view, the port budgets, the
four-cycle accumulator loop, the eight-cycle drain at LANES = 4, the slot hand-over in parking
with up to about 508 cycles of sort, the port load on the runs SRAMs and the cell and area
arithmetic, and found them consistent.

Cases settled in the specification
==================================

Four more cases came up while the specification was written. Each was settled there and is
covered by a test.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 25 16 14

   * - ID
     - Failing case
     - Severity
     - Settled
     - Covered by
     - Status
   * - S1
     - A short batch that needs an even number of merge passes leaves its sorted list in the runs
       SRAM in which batch k+2 forms its runs. With ``out_ready`` held low, batch 2 then
       overwrites batch 0's list before its indices have been read. Batch sizes 64, 16 and 4
       show it.
     - serious
     - The pass count is always odd (1, 3 or 5). A copy pass is added last where needed, and
       each list then ends in SRAM 1 (specification, Merge passes).
     - testbench run backpressure (sizes 64, 16 and 4 with ``out_ready`` low for long), sort unit
       test
     - settled, passed
   * - S2
     - After a core reset in mid-lookup the block and the lookup distributor could disagree on
       which beat starts a lookup, and the stream would stay misaligned.
     - serious
     - A core reset discards the partial lookup and holds ``in_ready`` low. The distributor,
       reset by the same ``core_rst_n``, restarts with a first beat (interface specification,
       Resets).
     - testbench run reset_core
     - settled, passed
   * - S3
     - A flush written when the open batch holds no lookup, for example just after a batch closed
       by count, could close an empty batch or be kept and cut the next batch short.
     - minor
     - A batch opens when its first beat is accepted. A flush while no batch is open has no effect
       and is not remembered (interface specification, Batching).
     - testbench run flush
     - settled, passed
   * - S4
     - If a long segment had to wait for its accumulator slot to be idle, rows that occur in pairs
       would cost about 640 cycles a batch instead of 512 at LANES = 4.
     - serious
     - A long segment may issue into a slot once the slot's drain has started. The drain reads
       entry (beat b, pipe p) in cycle D + 2b + p, and the new segment's first write to it lands
       no earlier than the end of cycle D + b + 4, a margin of 4 - b - p cycles
       (specification, Slot hand-over).
     - testbench run pairs (at most 512 cycles a batch), reduction unit test (all pairs at
       LANES = 4 and 2)
     - settled, passed

Findings after RTL freeze
=========================

These four were found by reading the repository at commit c8fc697, after run 007.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The layout flow's timer reads about 100 ps more slack than the sign-off on the same layout
       (+119.7 against +22.0 ps at SS in run 007), so repair and ECOs spend margin that is not
       there.
     - serious
     - The flow's summary takes the worst slack over all path groups, gates with one net on
       several inputs are timed one input at a time, and the constraints are read after the
       parasitics (run 009).
     - ``make correlation`` on the 100 worst setup and hold endpoints of each mode and corner,
       run 009 on the layout of run 013
     - passed for every register endpoint (within 10 ps) and the worst slack of every mode and
       corner (within 5 ps). Output ports read 15 to 36 ps pessimistic in the flow at TT, FF and
       in shift mode, a residue with its cause in run 009
   * - C2
     - Detailed routing starts from a global route with one gcell edge over capacity on M6 at the
       east runs SRAM's pin face (run 008).
     - minor
     - The sort channel is 50 um, so the logic that reads both runs SRAMs sits between their pin
       faces (specification, Floorplan). Global routing now stops the flow if its route after
       repair leaves any edge over capacity.
     - global route of run 013, congestion pictures of run 010
     - passed. No edge over capacity, tightest gcell at 88%
   * - C3
     - Six mutants survive (four of 30 over all modules, two of 20 in the control logic) and are
       argued equivalent in the records without a proof.
     - minor
     - The register port monitor checks that ``cfg_rdata`` changes only as ``cfg_ack`` rises and
       that a write returns 0, which catches the control mutant holding the cfg reset. For the
       other five, run 012 argues from the RTL why no port sees them, runs 015 and 016 run each
       frozen unit beside the mutated one in a miter, and run 017 proves the invariant of the
       frozen design on which mutant 25 rests.
     - mutant check of run 013, runs 012, 015, 016 and 017
     - passed. 26 of 30 and 19 of 20 caught. The five survivors are proved equivalent: mutant 3
       (run 015), 1, 22 and 95 (run 016), 25 (run 017)
   * - C4
     - About 7,566 hold buffers were inserted, nine in ten in the scan chains, because the chains
       are stitched in placement order before the clock tree exists.
     - minor
     - The chains are reordered by clock leaf after the tree (specification, Test). This was
       planned after the release but taken up before it, because the hold buffers filled the
       accumulator file's bins to 78.2% on the final layout, over the 70% limit.
     - hold buffer count and register-file report on the final layout, run 011
     - passed for the density (67.1%). 2,927 hold buffers remain, 709 of them on shift paths,
       left to the area and power recovery work after release 1.0

Release 1.1
===========

Release 1.0 was reviewed after its release run (D1 to D4), and the plan of release 1.1, the area
and power recovery on a derivative outline, got the same review as the architecture before any
work on it (F1 to F5).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The routed cells fill 49.1% of the area left after macros, halos and the keep-out, against
       the specification's 52%, since the scan reorder of run 011 took out about 5,900 hold
       buffers after the outline was fixed.
     - minor
     - A derivative outline of 194.6 x 162.2 um core (release 1.1). The floorplan check holds a
       routed layout to the target from below as well.
     - floorplan check on the final layout, runs 020 and 021
     - passed. 51.1% taps and fill aside, die 849 um2 smaller. A core sized for 52.0% missed the
       setup floor (run 020)
   * - D2
     - 2,927 hold buffers remain, 702 of them on shift paths, and no record says where the 19 mW
       of logic power goes.
     - minor
     - Breakdown by group (run 018). Chains cut from one clock-tree order, hold repair with the
       kit's delay cells, Vt recovery on the routed layout (run 020).
     - ``make breakdown``, runs 018 and 020
     - passed. 1,863 hold cells, 35 on shift paths, logic power 19.16 to 18.50 mW
   * - D3
     - The GDS differs from build to build, because the stream carries the time of writing, so
       the manifest cannot confirm a rebuild.
     - minor
     - The GDS is written without timestamps.
     - two merges of one DEF, and the release run's manifest against run 020's GDS (run 021)
     - passed
   * - D4
     - The Liberty models were never compared with flat timing at a top.
     - minor
     - A small top around the block, timed once with the model and once with the routed netlist
       and SPEF, with a 5 ps tolerance and a damaged-model control (``make liberty-compare``).
     - runs 019 and 021
     - passed. The comparison runs on every release and its control fails as it must. The 9 to
       11 paths a run outside the tolerance stay open below, with their causes in run 019
   * - F1
     - The plan let the IR drop rise to 2% per rail, while the integration notes give the block
       1.55% and leave 0.45 points to the top's mesh.
     - serious
     - The M8 rows stay as assumed. The block's share is stated anew in the integration notes.
     - IR check of runs 020 and 021
     - passed. 1.67% on VDD and 1.49% on VSS, so the block takes 1.67 points and leaves 0.33
   * - F2
     - Hold buffers are cheapest to take out by cutting the flow's hold margin, while FF hold at
       sign-off is only +8.4 ps.
     - serious
     - Uncertainties, derates, port budgets and the flow's 5 ps margins stay. Setup at SS must
       stay at +41 ps or more and hold at FF at +3.4 ps or more.
     - sign-off slack of runs 020 and 021
     - passed. +45.0 ps setup at SS, +10.7 ps hold at FF
   * - F3
     - Lockup latches would break the structure check, the scan tracer, the cell-model writer and
       the floorplan check's flop count, and none may sit in the accumulator file.
     - serious
     - Chains in clock-tree order first. No lockup latch was needed.
     - scan shift run, structure check and floorplan check of runs 020 and 021
     - passed
   * - F4
     - Scan order, hold repair and settings are stages that both outlines share, so a change
       would move release 1.0's layout at HEAD and fail its record check.
     - serious
     - Every change sits behind ``VARIANT=derivative``, with its own build tree, hand-off folder,
       sign-off output, committed views and configuration.
     - release 1.0's final DEF compared byte for byte after each change, and ``make signoff``
       with ``VARIANT=freeze`` (runs 020 and 021)
     - passed
   * - F5
     - ``at_mean_arrival`` finds no registers inside a Liberty model, so a comparison under the
       block's SDC would shift every boundary path by the insertion delay.
     - minor
     - Both tops take their budgets from the clock port with the same explicit latency.
     - run 019
     - passed

Release 1.2
===========

The plan of the 1.2 GHz grade (release 1.2) got the same review before any work on it (G1 to
G4), and release 1.1 was reviewed after its release run (H1 and H2).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - At 833 ps the logic, the SRAM views and the counted macro power rise by about 13%, so
       release 1.1's grid would give about 1.9% of drop and leave the top's mesh 0.1 points. The
       hot spot lies beside a VDD M7 strap, and the M7 straps are the abstract's supply pins.
     - serious
     - The grade's M5 and M6 straps are wider (0.216 and 0.416 um). The M7 straps and supply pins
       stay as on release 1.1.
     - static IR drop of run 023, on release 1.1's grid first (1.71% and 1.67%)
     - passed. 1.46% VDD and 1.41% VSS, under release 1.1's 1.67 points
   * - G2
     - The shift constraints bound the resets and both crossings at 941 ps, and the shared
       sign-off settings name the 941 ps constraint files for every configuration. Editing them
       would move release 1.1's synthesis and views.
     - serious
     - Constraint files of the grade's own for both modes, every bound at 833 ps, named in the
       grade's own mode table. The released files and mode tables are unchanged.
     - sign-off of run 023; released final DEFs rebuilt byte for byte after each shared change
     - passed
   * - G3
     - The bench and the power workload run core_clk at the locked design file's 941 ps, so power
       and drop could not be judged at 833 ps.
     - serious
     - A design file of the grade's own, equal to ``design.json`` but for core_clk and the
       constraints. A check in CI holds it so, and fails on a copy with one bench run dropped.
     - power check of run 023 (workload at 0.833 ns), ``grade_design`` step of CI
     - passed
   * - G4
     - The plan took the shortfall and the path groups from the recovered layout, whose slacks are
       flat at the recovery floor.
     - minor
     - The groups are ranked from the first placed run at 833 ps.
     - run 022
     - passed. No group fell short by more than 8.2 ps, and repair closed them
   * - H1
     - The integration notes gave the macros 38.7 mW as their views' figure. The views give 24.3 mW
       and the drop analysis counts 14.4 mW more.
     - minor
     - The Power tables of both releases show view power and counted power apart.
     - integration notes, Power and Release 1.0
     - passed
   * - H2
     - An output port's net reaches another port through the logic behind it (``cfg_rdata[13]``
       and ``scan_out[7]`` on release 1.1, ``out_data[127]`` and ``scan_out[6]`` on release 1.0),
       and the Liberty model is off by up to 286 ps there.
     - serious
     - Every output of the grade is driven by a buffer of its own. ``scripts/port_nets_check.py``
       checks it on the final DEF. The notes name the nets of the released layouts.
     - ``make signoff VARIANT=grade1200``; the check fails on both released layouts (10 and 13
       ports); Liberty comparison of run 023
     - passed on the grade. The released layouts keep their nets

Release 1.3
===========

The plan of the non-finite row counter (release 1.3), a functional ECO on the routed databases of
releases 1.1 and 1.2, was reviewed against the requirements and the released sources before any
work on it (E1 to E5).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The plan repaired as the released routed ECO stage does. On the grade that stage takes out
       hold cells whose slack allows it and the Vt recovery has raised those slacks since, so
       released hold cells come out, and its legalization locks nothing, so a new buffer can push
       a released cell. The frozen placement check then fails.
     - serious
     - The ECO has its own repair stage (``flow/eco_repair.tcl``) on the new and changed nets only,
       with every other cell and net held, no trim and no Vt recovery, and every start cell locked
       around each legalization.
     - frozen check of runs 025 and 026 (no start cell moved). An earlier sign-off of the grade
       found one start cell moved by a site by the repair's own legalization, and the lock now
       spans the repair (run 026)
     - passed
   * - E2
     - The bench and the power workload run at the design file's first clock. A single patched
       ``design.json`` would run the grade's ECO at 941 ps, and the unpatched grade file lists
       the frozen RTL, so the ``rtl`` check fails at the read mux. Both files already hold
       twelve bench runs.
     - serious
     - The patch carries both design files, equal but for the clock and constraints, which CI
       holds so. The new cases join the existing runs.
     - ``eco_grade_design`` step of CI; bench and power of runs 025 and 026
     - passed
   * - E3
     - The counter sits beside ``u_cfg`` at the south edge, where chain 7 (cfg_clk) ends. The
       chain that passes nearest would put core_clk flops on chain 7.
     - serious
     - New flip-flops join chains 0 to 6 only, right after a flip-flop of the same clock branch
       (``flow/eco_scan.tcl``).
     - scan shift and floorplan check of runs 025 and 026
     - passed
   * - E4
     - One clock gate cell drives 32 flip-flops with no tree. Either the clock slew limit fails, or
       added clock buffers are missing from ``except`` and the frozen clock tree check fails.
     - serious
     - The new gate's branch copies the ROWS gate's (two buffers, BUFx16f then BUFx12f), and the
       gate, its buffers and its sinks are named in ``except``.
     - frozen and electrical checks of runs 025 and 026
     - passed
   * - E5
     - At full rate a row's beat 3 handshake and the next row's beat 0 load share an edge. A flag
       that clears at beat 3 with priority drops the next row's infinity in beat 0.
     - serious
     - The flag of a beat loaded on that edge starts the new row, and the pulse takes the old
       row's flag.
     - testbench pairs run, which requires such rows and counts them (13 finite after counted,
       13 counted after counted, 6 counted with beat 0 alone)
     - passed

Release 1.4
===========

Release 1.3 was reviewed after its release against the requirements and its sources (K1 to K5),
and the plan of release 1.4, a spare base and a first metal-only ECO on it, before any work on
it (L1 to L4).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - K1
     - The non-finite pulse reads the ``out_beat`` port register, so release 1.3 moved released
       arcs (``out_beat[0]`` clock to output 12.8 ps slower at SS) that reusing ``row_sent``'s
       decode would have left alone.
     - minor
     - A later change reads internal nets only. The connection stage refuses any net of an output
       port, and the Liberty models of the change are compared with the base's.
     - run 029: no arc beyond 0.68 ps of the spare base's (``make eco-liberty-diff``)
     - passed
   * - K2
     - NONFINITE's bits 6 to 31 and its wrap are never exercised, so nothing covers the upper
       counter.
     - serious
     - A proof of the register block's four counters (one added on each event, held otherwise,
       wrap from 0xFFFFFFFF to 0, cleared by reset) and of the flag's set and clear rule, from
       any start state by k-induction (``make regs-proof ECO=nonfinite`` and ``ECO=flag``).
     - CI steps ``regs_proofs`` and ``regs_proofs_flag``, and ``regs_controls``: NONFINITE adding
       2, stopping at 0xFFFFFFFF and a clear winning over a set each fail their assertion
     - passed
   * - K3
     - A mutant draw outside the locked one leaves ``request_seen`` inverted alive. It repeats an
       access while the synchronized request stays high, so FLUSH is performed more than once.
     - serious
     - The flush run of both patched benches writes FLUSH while beats arrive at full rate and
       requires exactly one split of the batch. The release 1.4 unit bench also requires each
       access, the STATUS clear among them, to be performed once.
     - ``make request-probe`` (CI): the mutation applied to both patched copies fails the flush run
       ("expected one split"), and the unmutated copies pass. A repeated STATUS clear alone is not seen at the pins, since a
       set that arrives during the repeats wins, so the unit bench catches that one
     - passed
   * - K4
     - The patched copy holds a unit bench of the back end that expects release 1.1's register map
       and is not run.
     - minor
     - Test-only patches bring the back end's unit bench to each release's map, and
       ``make unit-sims`` runs the four unit benches on the frozen sources or on a copy.
     - CI steps ``unit_sims``, ``unit_sims_nonfinite`` and ``unit_sims_flag``, 4 of 4 each. Before
       its patch the bench failed on the release 1.3 copy ("read of 0000 gave 45474302")
     - passed
   * - K5
     - The ECO took 33.6 ps of release 1.1's setup margin on the resynthesized read mux, because
       the Vt recovery had left the register block's paths near the floor.
     - minor
     - See L2.
     - run 028
     - passed
   * - L1
     - A count-hold bit that freezes the four counters drops the events of the held cycles, about
       50 rows at full rate over six accesses, so an infinity among a step's last rows is missed.
     - serious
     - The change is a sticky STATUS bit set with NONFINITE's increment and cleared by a write of
       1, the set winning over a clear in the same cycle.
     - the fp run sweeps 62 clears against a held beat 3, the unit bench drives the row pulse at
       P-1 to P+3 of a clear, and the flag proof's ``flag_set`` holds a set over a clear
     - passed
   * - L2
     - With release 1.1's settings the Vt recovery leaves paths just above the 42 ps floor, and a
       metal-only change can't resize or change Vt, while one x1 spare stage at 15 um costs
       about 40 ps at SS.
     - serious
     - The spare base's recovery holds every register block endpoint, clock-gate enables
       included, at 100 ps or at what it found. New read terms join beside the read mux, on its
       decode side.
     - run 028: the guarded endpoints lost nothing (``guard_slacks.rpt``), and the read data of the
       STATUS and ID bits stands at +473 ps. Run 029: those inputs end at +420 ps. The sign-off
       reads ``read_data[1]`` at +99.0 ps, which the flow's timing held above 100 ps
     - passed
   * - L3
     - SDFHx1 has only QN, which is also the chain net. Taken as Q the flag comes out inverted,
       and a load hung after a hold cell of the shift path sees its delay.
     - minor
     - The patch reads the flag as the spare flop's QN, from the QN net itself, and the chain is
       left as it is.
     - run 029: eco-verify, equiv, rtl and the equivalence checker on the routed netlist, and the
       scan shift against the base's chain record
     - passed
   * - L4
     - Every spare flop on ``core_clk`` would make a fix on the cfg_clk side that needs a flop
       a new crossing.
     - minor
     - Two groups beside the cfg logic have their flop on ``cfg_clk``, stitched into chain 7.
     - run 028: chain 7 holds 90 flops, the two spare flops among them, and the placed-design check
       holds each spare flop to its clock
     - passed

Release 1.5
===========

Release 1.4 was reviewed after its release against the requirements, its run records and its
Liberty models (M1 to M5), and the plan of release 1.5, a second metal-only change, before any
work on it (N1 and N2).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - The spare base took release 1.1's settings without ``port_own_driver``, and 13 outputs
       share their driver's net with internal loads. The top's load on ``scan_out[7]`` sets the
       delay of ``cfg_rdata[20]``, 287 ps off flat timing in the Liberty model.
     - serious
     - Release 1.5 moves the 19 other loads of those outputs ahead of their port buffers by metal
       alone. Any later base layout sets ``port_own_driver``.
     - run 031: ``scripts/port_nets_check.py`` fails on release 1.4's DEF (13 outputs) and passes
       on release 1.5's, and ``make liberty-compare`` puts every output port within 5 ps of flat
       timing
     - passed
   * - M2
     - The metal-only change cut 13 masks for 33 nets, since the incremental route lays a touched
       net anew.
     - moderate
     - The route keeps every wire that still serves its pins (``scripts/wire_splice.py``), and the
       sign-off holds M5 to M7 and V4 to V6 through ``[frozen].layers``.
     - run 031: 7 masks (M1 to M4, V1 to V3); the sign-off's frozen check holds M5 to M7 and V4
       to V6
     - passed
   * - M3
     - No spare group lies over the accumulator file or the reduction region, and how far their
       registers are from a spare is not reported.
     - minor
     - ``make spare-reach`` reports, per unit, the worst and median distance from a register to
       the nearest free spare flop and group with free gates (integration notes).
     - run 031: up to 47.4 um in the file's bins and the pipes
     - passed
   * - M4
     - The ECO's power was compared with the base's on different workloads.
     - minor
     - ``make spare-power`` runs the sign-off's power check on every layout with the spare base's
       bench.
     - run 031: 58.0958, 58.0959 and 58.0958 mW for the spare base, release 1.4 and release 1.5
     - passed
   * - M5
     - The README gave the flag layout's shift setup at SS as the base's +256.4 ps. Its sign-off
       read +242.5 ps.
     - minor
     - Figures in the README are taken from the run that they name.
     - README, release 1.4 column
     - passed
   * - N1
     - Tapping a scan output's loads at the nearest point of the net ahead of the buffer, beside
       the chain's last flop, costs the loads the wire's round trip and the buffer, about 40 ps
       at FF, and the cut return branch re-cuts the upper layers or stays as floating metal.
     - serious
     - The old branch is kept whole and joined to the input net by a short jog beside the port
       buffer.
     - run 031: 12 jogs, 10 beside the buffer; hold at FF on the moved loads loses 24.0 ps at
       most (``_62153_/D``, +133.5 to +109.5 ps) and keeps +42.6 ps at least, no floating metal
     - passed
   * - N2
     - ``[frozen].layers`` written from the result cannot fail.
     - moderate
     - The held layers are written before the route from the Makefile's list, and a miss stands in
       ``tb/pending`` with its nets.
     - ``make frozen-fault``: one M6 wire moved by a track fails the check
     - passed

Release 1.6
===========

Release 1.5 was reviewed after its release against the requirements and its run records (P1 to
P4), and the plan of release 1.6, the two-lane derivative, before any work on it (Q1 to Q6).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The splice draws its own jogs, cut ends and wires, and the sign-off's DRC checks a sample
       of the windows. Run 031 does not say whether the 12 jogs and the cut ends lie in a checked
       window, so a drawn fault outside the sample would reach the masks unseen.
     - serious
     - Each jog and cut end is listed with the window that holds it, and further draws with other
       seeds run until every one lies in a checked window.
     - run 033: the 12 jogs and 35 cut ends each lie in a checked window of six draws (run 031's
       and seeds 1, 2, 3, 4 and 13). DRC passes in each, and every marker is in a rule that stock
       blocks also break
     - passed
   * - P2
     - The N1 row gave 22 ps as the most hold that the moved loads lose, where run 031's table
       gives 24.0 ps.
     - minor
     - The row takes the run's figure.
     - N1 row above, run 031's table
     - passed
   * - P3
     - The integration notes gave a 190 ps change in the falling clock to output of
       ``out_beat[1]`` and ``out_batch_end`` between release 1.4's and 1.5's models, with no table
       point, while flat timing moved those ports by 16 ps.
     - minor
     - The figure paired two different table points, since the comparison read two tables in
       the order written. ``scripts/liberty_diff.py`` now compares at the same slew and port
       load, and release 1.5's list was written again from it.
     - run 034: both models within 0.75 ps of flat timing at 92 fF and at no load, so neither
       missed; ``make liberty-diff-fault``
     - passed
   * - P4
     - The survivor numbered 3 in the specification is 4 in the stacked draw, release 1.4's notes
       gave 93 STATUS reads where the log has 89, and a comment in ``scripts/unit_sims.mk`` named
       only the earlier ECOs.
     - minor
     - All three corrected.
     - specification (Verification), integration notes (release 1.4), ``scripts/unit_sims.mk``
     - passed
   * - Q1
     - Setting LANES = 2 in release 1.5's copy turns release 1.5 into the derivative, and a second
       copy whose design file names the first lets synthesis read LANES = 4. A LANES = 4 netlist
       on the small outline passes every check, since the throughput goal reads 1.0 at either
       width.
     - serious
     - ``eco/lanes2`` is a patch set of its own, stacked after ``ports``, with design files
       naming its own copy and synthesis keyed on every patch of the stack. ``make lanes-check``
       holds the package that synthesis read and the netlist's lanes to two, and the locked limits
       hold every bench run at ``lanes`` 2.
     - run 035; ``make eco-source-fault`` and ``make lanes-check-fault``; goals
       ``lanes_lowest`` and ``lanes_highest`` of the sign-off
     - passed
   * - Q2
     - Held to 2% per rail, a derivative at 1.9% passes, while the top's mesh was sized for the
       0.33 points that release 1.1 leaves.
     - serious
     - The derivative is held to release 1.1's 1.67 points per rail, with the same M8 rows.
     - run 035: 1.40% on VDD and 1.36% on VSS with release 1.1's straps
     - passed
   * - Q3
     - CI would run only the derivative's copy check and bench, so a floorplan or scan fault
       would show only at release.
     - serious
     - CI runs for ``lanes2`` the copy and its fault run, design, bench, coverage and mutants,
       the package check, placement with the floorplan, scan and spare checks, the spare rules'
       fault run, equivalence and the early sign-off. ``make lanes2-sim`` leaves CI, and the
       groups of steps run side by side.
     - ``scripts/ci.sh``: 51 steps in 8 min 45 s on a clean clone of release 1.6 (run 037)
     - passed
   * - Q4
     - Release 1.5's bench has only random input gaps, so there is no stimulus for a comparison at
       the half-plan rate, and the sign-off's power includes the counted macro power.
     - minor
     - The derivative's bench has a fixed-rate run, one lookup every 8 cycles, run on both builds,
       with the SRAM views' power, the counted macro power and the logic given apart.
     - run 035, ``make rate-power VARIANT=lanes2``: 53.57 and 53.03 mW, of which the logic 15.01
       and 14.49 mW
     - passed
   * - Q5
     - The back-to-back row check of E5 is required only at LANES = 4, while ``out_ready``
       back-pressure or a long segment's drain makes rows leave back to back at LANES = 2 too.
     - minor
     - The check is required at both widths. At LANES = 2 the pairs run holds ``out_ready`` low
       while case nonfinite fills the ring, and case drain_flags puts each single behind a long
       segment.
     - the derivative's bench: 135 and 42 rows back to back checked; fails on an RTL copy that
       loads beat 0 late
     - passed
   * - Q6
     - LANES = 2 has 32 half-entry clock gates in the accumulator file, and 16 of them drifting
       into one bin took it to 74.3% in run 020.
     - minor
     - The file's peak bin counts them. The derivative holds the gates in place during the tree
       build and swaps the BUFx16f roots under clock gates for BUFx8, which the first build's
       70.5% called for.
     - run 035: 67.3% at (160, 50) um on the final layout
     - passed

Release 1.7
===========

Release 1.6 was reviewed after its release against the requirements and its run records, and the
plan of release 1.7, the 1.2 GHz grade at release 1.5's function, before any work on it. The IDs
of these two reviews repeat letters of the first review's, so they carry their release (1.6/R1 is
the first finding on release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1.6/R1
     - The sign-off's DRC runs the deck on about a fifth of the die's 10 um windows in each draw,
       weighted toward signal wire (68 of 340 on releases 1.5 and 1.6). Apart from the splice's
       windows on release 1.5, no released GDS has had every window checked, while the README
       calls each layout DRC clean.
     - serious
     - Seeds are screened by the window files that a draw writes first, and the seeds that add
       unchecked windows run whole, up to 24 a layout, on releases 1.5, 1.6 and 1.7. The windows
       covered and those left are stated, and a violation would be listed and fixed in a revision
       of its own.
     - run 038, ``scripts/drc_windows.py``: 220, 225 and 233 of 340 squares checked on releases
       1.5, 1.6 and 1.7, every draw passing; the squares left are listed
     - passed, 107 to 120 squares left
   * - 1.6/R2
     - The README said the SRAMs draw 38.6 mW of the 53 mW, the sum of the views' power and the
       counted macro power, which the sign-off adds on top of each SRAM's view, so the sum may
       count them twice.
     - minor
     - The README and the integration notes say how the sign-off's power is made and give the
       SRAMs' share as lying between the views' figure and the sum, both on typical-only views.
     - README, integration notes (Power)
     - passed
   * - 1.6/R3
     - ``make liberty-compare`` has failed since run 019: the reset checks read 229 and 106 ps
       optimistic at SS by the clock tree to the synchronizers, and the insertion delays carry no
       derates.
     - minor
     - The model writer folds the early tree into the reset pins' setup arcs and leaves the
       derates out of the tree arcs. Release 1.7's views mend both (``liberty_flat_latency``),
       and what stays is listed in the integration notes.
     - run 039; ``make liberty-compare VARIANT=grade1200_spare`` (run 040): the resets and the
       insertion delays within 1.4 ps; ``out_ready`` setup stays 7.0 ps optimistic at SS
     - passed, ``out_ready`` listed
   * - 1.7/S1
     - A routed hold trim that takes its margin from the flow's correlation at FF left one SRAM
       write-data pin at -0.9 ps after routing in run 023, since taking a cell out and routing its
       net again is not what the correlation covers.
     - serious
     - 5 ps at FF is a floor. Cells come out, the nets are routed and extracted, and every cell
       whose endpoint falls under the floor is put back, round after round, until none does.
     - run 040: 1,239 out, 55 put back in the first round, none in the second; hold +5.2 ps at
       FF in the sign-off
     - passed
   * - 1.7/S2
     - The top balances its clocks against the block's mean arrival (285, 214 and 174 ps on
       release 1.2). A new tree moves it, and the block's own sign-off passes whatever it is.
     - serious
     - The mean arrivals are reported beside release 1.2's and held within 15 ps, or the change
       is named for the top. The new tree arrived 21 and 26 ps early at SS, and one buffer
       ahead of each root buffer brings both within 8 ps.
     - run 040: core_clk 282.4, 211.7, 172.0 ps, cfg_clk 111.0, 80.9, 64.2 ps
     - passed
   * - 1.7/S3
     - One clock pin serves every input of an SRAM, so an earlier tap for write-data hold costs
       setup on chip enable, write enable and address too, which the plan did not weigh.
     - serious
     - Each tap is chosen on global routes from setup at SS on every input and the read data
       against hold at FF, and only the hold that it closes counts.
     - run 040, ``taps.tsv`` of ``flow/sram_taps.tcl``: SRAM hold cells 599 on release 1.2, 142
     - passed
   * - 1.7/S4
     - In the wrong order the combined settings put back release 1.1's M5 and M6 straps, which
       read 1.71% on VDD at 833 ps (run 023), and the locked 2% passes it.
     - serious
     - The grade's settings are sourced last and the placed-design check holds the strap widths.
       The configuration cannot set 1.67% under a limit that its locked file sets, so
       ``scripts/ir_share_check.py`` holds the sign-off's drop to it.
     - ``make checks`` and ``make strap-check-fault``, ``make ir-share-fault``; run 040: 1.41% and
       1.40%
     - passed
   * - 1.7/S5
     - Checking every window has no end: windows over the macros and the keep-out are seldom
       drawn, a whole draw takes about 22 minutes on two cores, and fixing a released layout
       would rebuild it.
     - serious
     - Screened seeds, at most 24 whole draws a layout on releases 1.5 to 1.7, the windows left
       stated, and any violation fixed in a revision of its own.
     - run 038: 8, 13 and 14 seeds run whole after 34 to 44 screened a layout
     - passed
   * - 1.7/S6
     - The plan gave 357 windows for release 1.1, which is release 1.0's count. Release 1.1's
       outline has 340.
     - minor
     - Corrected.
     - run 038
     - passed

Release 1.8
===========

Two faults of the function that releases 1.5 to 1.7 carry were shown after release 1.7, each with
its failing case, and mended in release 1.8 (T1) and in the specification (T2). Release 1.8 makes
no other change.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1.8/T1
     - STATUS bit 1 is the OR of the units' busy outputs, which change on the port handshake edge,
       while bits 0 and 2 change one edge later. At BATCH_SIZE 1 with bit 2 cleared, a read whose
       cycle P begins on the beat 3 handshake of a step's last row, that row holding +inf, returns
       0x00000000: busy 0, and the row not yet counted. A host that polls until busy reads 0
       misses the overflow. A read in the cycle after a batch's first beat returns 0x00000002,
       busy with no batch open.
     - serious
     - One flop on the OR, ``busy_seen <= !rst & busy``, by a metal-only change on the layouts of
       releases 1.5, 1.6 and 1.7, and ID 0x45474305.
     - testbench run registers (STATUS read at every edge from 8 before to 8 after each
       handshake, at both LANES), ``make status-edges-fault``; run 043
     - passed
   * - 1.8/T2
     - A core reset of the stated 8 cycles cuts a read after the cfg side has sampled the
       acknowledge. The core leaves reset while ``request`` is still high and performs the read
       again, reloading the held read data 5 to 1,157 ps before the cfg side captures it. That
       crossing has no hold check, and even a clean capture returns the value after the reset.
     - serious
     - The minimum core reset is 16 core_clk cycles, which covers the capture, the crossing
       bound and both synchronizers (specification, Minimum reset length). Release 1.8's benches
       hold ``core_rst_n`` for exactly that.
     - the derivation (specification, Minimum reset length); testbench runs reset_core and
       reset_both, which cut transfers at every offset, pass at 16 cycles; run 043
     - passed

Still open
==========

All findings pass: C3 with the proofs of runs 015 to 017, D1 to D4 and F1 to F5 in runs 018 to
021, G1 to G4, H1 and H2 in runs 022 and 023, E1 to E5 in runs 025 and 026, K1 to K5 and L1 to
L4 in runs 028 and 029, M1 to M5, N1 and N2 in run 031, P1 to P4 in runs 033 and 034, Q1 to Q6
in runs 035 to 037, 1.6/R1 to 1.7/S6 in runs 038 to 041, 1.8/T1 and 1.8/T2 in runs 043 and
044, the others in run 013. These points remain open:

* The mutant proofs start every register at 0, so a power-up value of a register without reset,
  before its first load, is not covered (runs 016 and 017).
* The Liberty models of releases 1.0 to 1.6 differ from flat timing beyond 5 ps on the reset
  checks and on the clock insertion delays, and on release 1.1 and 1.0 also on two output ports
  whose nets reach a scan output or another port (runs 019, 021, 023 and 039). Release 1.7's
  agree within 1.4 ps but for ``out_ready`` setup, 7.0 ps optimistic at SS, whose cause in the
  model writer was not traced (run 040).
* On the 1.2 GHz grade the flow reads one SRAM write-data pin 19.1 ps below the sign-off at SS
  (run 023). On release 1.7 the flow reads 654 register and SRAM endpoints 10 to 21 ps below the
  sign-off at SS, every one with 57.5 ps of slack or more, most of them on the long wires from the
  gather to the egress (run 040).
* The flow reads output ports 15 to 36 ps more pessimistically than the sign-off at TT, FF and
  in shift mode (run 009).
* The IR feed points rest on an assumed pitch of the top's M8 straps until the top's grid is
  drawn (integration notes, Power and IR drop). Release 1.1 takes 1.67 points of the 2% limit.
* SRAM timing and power rest on typical-only views and are estimates.
* The derivative's mutant proofs of the gather (its mutant 24) compare the beat data only while
  ``beat_valid`` is high, which rests on reading the consumers rather than on a proof (run 036).
* NONFINITE's wrap at 2^32 is not simulated, and the bench reaches only its bits 0 to 5. The
  counters' wrap is proved on the register block alone (K2), not through the whole block.
* The ECO's comparison classifies registers by random values and by what they read. A register
  changed only under a rare input that no draw reaches would be missed there, and would be
  found only by the sign-off's equivalence checks, as in runs 025 and 026, where none was.
* The metal-only change of release 1.4 cut the masks M1 to M7 and V1 to V6 (run 029); release
  1.5 cut M1 to M4 and V1 to V3 (run 031). Its router still mends small faults of the spliced
  wires below M5 (minimum area of cut ends, two line ends beside jogs), which the splice does not
  avoid by itself.
* The DRC draws of releases 1.5 to 1.7 left 120, 115 and 107 of 340 squares unchecked, most under
  the SRAMs or along the die's edge, and releases 1.0 to 1.4 have only their sign-off draw (run
  038). The GATE.S.1 markers of releases 1.6 and 1.7 and the GATE.ACTIVE.S.4 marker of releases
  1.1 and 1.3 are in rules that the sign-off counts as stock, and were not looked into further.
* The spare mix covers 38% of the register block's synthesized gates by kind. The rest would take
  two or three spare gates each (run 028).
* Release 1.2 itself has no spare cells, so a metal fix to it is not possible; release 1.7 gives
  the grade 45 spare groups, one fewer than the spare base, since its accumulator file covers one
  more grid point (run 040).
* Release 1.7 ends hold at FF at +5.2 ps, the trim's floor, against release 1.2's +9.4 ps.
* The sign-off's configuration cannot set a bar below a limit that its locked file sets, so release
  1.7's 1.67% drop per rail is held by ``scripts/ir_share_check.py`` on the sign-off's report.
