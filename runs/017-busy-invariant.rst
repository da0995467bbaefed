Run 017: mutant 25 proved equivalent
====================================

Run 016 proved mutants 1, 22 and 95 equivalent to the frozen RTL and left mutant 25 without an
answer. Its job, ``formal/proof25.sv``, states an invariant of the frozen design: the parking
store is busy while one of the five terms that the mutant drops from the sort's ``busy`` is set.
This run completes that invariant and proves it by k-induction, so all five survivors of the
mutant check are now proved equivalent. The RTL, the testbench and the layout are unchanged,
so the sign-off figures of run 013 stand.

Why run 016 got no answer
-------------------------

Run 016 put the whole delay on the count of parked slots, a popcount of 128 map bits, and its
record says that every other assertion was inductive. That was too narrow. This run first moved
the count into ghost counters (below), and the solver then answered in seconds, with a failure
of the stage count itself: in a state that the assertions did not exclude, a close of one parity
reached the sort while the close of the other parity was still pending, so the pending batch's
lookups were lost from the count. Run 016's check of the control invariants had left the stage
count out along with the slot count, so it had not shown this. The invariant needed more than
the slot count:

* Timing of closes and keys. A close pending in the sort is cleared in the first cycle in which
  the run former is idle. The next close must not reach the sort before that, and nothing in the
  design's state said so.
* Stages of each parity's list after its merge, up to the release by both readers.

How it is proved
----------------

The slot count is kept in ghost counters that follow the claims and frees, rather than as one
popcount: one counter for each group of 8 slots, tied to a popcount of its 8 map bits; one for
each quarter of 32 slots, tied to the sum of its four groups; and a total, tied to the sum of the
quarters. A fourth ghost counter, per pair, adds one at each claim and takes one away at each
read of beat 3. It is asserted equal to the lookups counted by stage, from the open batch to the
gather's engine, and at most the total of slots in use. Every step of the proof then compares a
few small counts. A popcount of all 128 bits gave no answer in 21 to 50 min in run 016, and a
total tied straight to the sum of 16 group counters gave none in 11 min in this run.

Ghost registers count the cycles since the last close and since the last key reached the sort,
the phase of that close, and the parking writes since each. A lookup writes its four beats in
order, one a cycle, each in the phase of its beat number, so a key or a close comes four cycles
after the one before at the earliest, and a close that soon only after a close in phase 0. The
assertions tie each group in the run former's pipeline to the key or close that sent it, so
that the former is idle by the fifth cycle after a close, and no later than the next close can
come. The list stages (merging, sorted and waiting, read by the gather, released by the gather)
are asserted one at a time per parity, each with the list busy, and the gather's release parity
is tied to the sort's descriptor head.

The job's top, ``formal/clock_gen.sv``, turns the clock over in every step of the solver, as the
block's clock does. Run 016's jobs let the solver hold the clock, which repeats a state and
gives an induction step nothing new. With the clock turning over, depth 4 covers two cycles.
The job has 125 assertions, no assumption, and no assertion of the RTL is changed. Ghost
registers only follow the design.

Each addition was found from an induction failure, read as a waveform of the state that the
assertions did not yet exclude. Before the whole set was run, it was split to find the slow part:

===================================================================  =========================
Assertions besides the control invariants                            Induction at depth 4
===================================================================  =========================
None (control invariants, timing and list stages only)               pass, 2 s
The stage count                                                      pass, 53 s
The group counters                                                   pass, 52 s
The group counters and the quarters                                  pass, 2 min 20 s
Groups, quarters and total                                           pass, 5 min 27 s
Groups and a total tied straight to the sum of the 16 groups, each   no answer in 11 min,
group's change read from the next map                                stopped
Every assertion                                                      pass, 9 min 41 s
===================================================================  =========================

The first two rows ran before the quarters were added and before the groups' changes were taken
from the claim and free rather than from the next map; they are kept to show where the time
goes. The last row is the job before its assertions were reordered and commented for the
commit. As committed it passes in 13 min 46 s (below).

Control
-------

The job runs the frozen units themselves, so its control in ``make proof-controls`` replaces the
parking unit in place with a broken one, ``formal/patches/control_park.patch``, in which claims of
pair 0 leave the busy map unchanged. The bounded check of 15 cycles from reset then fails:

.. code-block:: text

   failed assertion proof25_top.u_proof.\g_pair[0].g_group[0].group_count ... step 11

The assertion that fails is the tie of a group counter to its map bits, not the result itself, so
the control shows that the job's assertions are live and reach a claim within 15 cycles, not
that the result assertion alone would catch a lost claim.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 22 38 30

   * - Mutant
     - Place
     - Change
     - Result
   * - 1
     - ``egc_sort.sv:358``
     - ``merge_count`` loads in every cycle
     - proved equivalent (run 016)
   * - 3
     - ``egc_ingress.sv:285``
     - ``close_count`` load condition inverted
     - proved equivalent (run 015, PDR)
   * - 22
     - ``egc_gather.sv:264``
     - ``step[1]`` set when the engine goes idle
     - proved equivalent (run 016)
   * - 25
     - ``egc_sort.sv:628``
     - five terms dropped from ``busy``
     - proved equivalent, this run
   * - 95
     - ``egc_sort.sv:286``
     - the B-side merge read always requested
     - proved equivalent (run 016)

The solver's summaries from ``make -j8 proofs`` on the committed files:

.. code-block:: text

   mutant 1:  summary: Elapsed clock time [H:MM:SS (secs)]: 0:03:42 (222)
   mutant 1:  DONE (PASS, rc=0)
   mutant 3:  summary: Elapsed clock time [H:MM:SS (secs)]: 0:05:42 (342)
   mutant 3:  DONE (PASS, rc=0)
   mutant 22: summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:19 (19)
   mutant 22: DONE (PASS, rc=0)
   mutant 25: summary: Elapsed clock time [H:MM:SS (secs)]: 0:13:46 (826)
   mutant 25: DONE (PASS, rc=0)
   mutant 95: summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:17 (137)
   mutant 95: DONE (PASS, rc=0)

``make -j8 proofs``, the five proofs and the seven controls, took 13 min 47 s, most of it the job
for mutant 25. That job's time depends on the order in which the solver receives its assertions:
the same set took 9 min 41 s in the split runs above and 18 min 36 s in an earlier arrangement of
the file, so its budget in ``formal/proofs.mk`` is 60 min.

``make proof25-bounded``, every assertion of the job 15 cycles from reset, passes in 2 min 28 s.

==================================  ======================  ======================
Figure                              Run 016                 Run 017
==================================  ======================  ======================
Mutants caught, all modules         26 of 30 (86.7%)        26 of 30 (86.7%)
Mutants caught, control logic       19 of 20 (95%)          19 of 20 (95%)
Survivors proved equivalent         4 of 5 (1, 3, 22, 95)   5 of 5
``make proofs``                     fails (25)              passes
==================================  ======================  ======================

The caught figures are those of the sign-off's mutant check in run 013, which counts only what
the testbench catches and does not read these proofs.

Sign-off at this point
----------------------

A fresh clone at commit a3a7d3a, beside the project's other checkouts so that the lock check
could compare the limits, ran ``make signoff`` with an empty build folder and an empty HOME. It
rebuilt the flow to GDS and ended in 9 min 29 s with:

.. code-block:: text

   signoff 1.6d: egc (block, asap7); logs in build/signoff/full
   PASS  slack        36 of 36 items passed, 141 s
   PASS  ir           2 of 2 items passed, 448 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS egc: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run 013 (setup +46.0 ps and hold +8.4 ps at the worst corners, 57.7 mW,
IR drop 1.55% and 1.54%, 44,865 placed cells), and the record check finds all 18 recorded
figures equal to ``runs/signoff.csv``. CI on a clean clone of the same commit, with an empty
HOME, passed 12 of 12 in 5 min 15 s.

What the proof of mutant 25 rests on
------------------------------------

* The mutation changes only the sort's ``busy``. By reading ``egc.sv`` and ``egc_regs.sv`` (run
  016), that signal feeds only the OR of the units' ``busy`` and through it bit 1 of the STATUS
  read, so the designs are equivalent exactly when the invariant holds. This step is read from
  the RTL, not proved by the solver.
* ``formal/busy_harness.sv`` wires five of the block's units as the top does. The accumulator and
  the egress are left out, and their outputs to these units are free, which covers any behaviour
  of theirs. Their own ``busy`` is left out of the OR, which makes the check stronger.
* The parking and runs SRAMs are modelled with free read data, so the proof holds for any slot
  number the gather reads from a list.

What is left open
-----------------

* The proofs start every register at 0, so a value that a register without a reset might hold
  at power-up, before its first load, is not covered.
* The sort proofs hold for batch sizes of 1 to 128, the range that the register block accepts.
