Run 016: mutant proofs by induction over state pairs
====================================================

Run 015 proved mutant 3 equivalent to the frozen RTL and left 1, 22 and 95 without an answer
after 110 min of PDR each. In each of them the mutation changes a register only in cycles where
nothing reads it, so the two copies of the miter hold different values there. The solver's
register merging then finds almost no pair of registers equal by induction, and PDR has to
learn the relation of some 1,400 to 3,000 register pairs on its own. This run gives the solver
that relation, and proves all three equivalent. The RTL, the testbench and the layout are
unchanged, so the sign-off figures of run 013 stand.

Method
------

``formal/state_pairs.py`` reads the flattened miter, finds every flip-flop and latch of the
frozen unit, pairs it by name with its twin in the mutated unit, and adds an assertion that the
two are equal in every step. It fails if any register of either copy has no twin, or if a
register named to be left out does not exist, so the pairs cover the whole state of both copies.
The bits that the mutation changes are left out, and the proof wrapper states when they must
agree instead. Where that rests on how the frozen unit behaves, the wrapper also states those
invariants of the frozen copy. Ghost registers in the wrapper may follow the design, but no
assumption is added and none of the miter's assertions is changed. With the whole state tied
down, every assertion together is inductive, and k-induction at a depth of 4 steps (two clock
cycles, since the clock gates make every cycle two steps) proves it.

The wrappers were built by reading each induction failure. A failure gives a state that the
assertions do not yet exclude, and each time we either found it unreachable and wrote the
invariant that excludes it, or found a relation between the copies that was stated too
narrowly. The base case, which checks every assertion from reset, failed twice, both times on
an invariant stated too early (the register block's batch size before its reset, and a clock
gate's latch, which is open before the first edge). It never showed a difference between the
copies.

The sort miter now asserts its reset from the first cycle rather than the second. Its flip-flops
start at 0 in the model, apart from the reset itself, and ``state_pairs.py --zero-before``
asserts that every flip-flop holds its initial value until the first edge, so that no induction
step can start from a state before the reset other than the initial one.

Mutant 1
--------

``merge_count`` loads the batch count of the merging parity in every cycle, not only at
``merge_start``, and is read only at ``merge_done``. The wrapper ``formal/proof1.sv`` leaves out
``merge_count`` and asserts that the copies agree while a merge runs. That holds because no close
of the merging parity can come during its merge, and the wrapper states why as invariants of the
ingress and the frozen sort:

* A batch of each parity moves through the stages open, close in flight, close pending, landed
  and merging, and is in at most one of them at a time.
* A parity whose half of the runs SRAMs is free holds no batch, apart from one that opened in
  the last cycle, since ``runs_free`` clears a cycle after ``open_pulse``.
* The ingress opens a batch only on a free parity. It decides a cycle ahead, when it sets
  ``in_ready`` for a first beat, so the invariant covers that prediction too.
* The former's parity counts closes and the ingress's next parity counts openings, and they
  differ by the batch that is open or closing.
* The skid buffer's held beat is written in the next cycle, and a held closing beat is a fourth
  beat.

Removing the two assertions on ``merge_count`` makes the induction fail at the pair of
``sorted_counts``, which is what the mutation would reach.

Mutant 22
---------

``step[1]`` is set when the engine goes idle. The wrapper ``formal/proof22.sv`` leaves out
``step[1]`` and bit 1 of the beat in the first two read tags, and asserts that they agree while
the engine is active and while the tag is valid. Bit 1 of the beat reaches only the parking
read address, which the miter compares only when both copies read.

Mutant 95
---------

The B-side merge read is requested in every step that picks run B, also after the last B word
of the last pair is taken. The extra read loads garbage into ``head_b``. The wrapper
``formal/proof95.sv`` leaves out ``load_b``, ``head_b``, the two SRAM read registers and the
merge network's word, stage and H registers, and asserts:

* ``head_b`` and ``load_b`` agree in the merge while run B is live or the next pair has a B run,
  and the SRAM outputs agree in every cycle that loads them.
* Ghost flags follow a flush step's word through the merge network, and every register of the
  network agrees unless its flag is set.
* The first step after a flush is the first step of a pass, so it merges nothing and writes
  nothing, and the garbage in H leaves unwritten.

The last point needs 23 invariants of the frozen sort and of the ingress in front of it.
Steps issue only in even cycles, a pass starts with run A live and a first pair, run pointers
never pass their ends, the pair base stays below the batch, the level stays at 4 or less, and
batch counts stay at 128 or less. The last holds because the register block takes batch sizes
of 1 to 128, so the proof covers the block as configured through its registers.

Controls
--------

``make proof-controls`` now also runs the three induction harnesses, state pairs included, with a
mutation that the testbench catches, as a bounded check of 15 cycles from reset. A control
passes only on a trace that breaks an assertion. For the gather we use control mutant 97 of the
sign-off's draw (``tail_pending`` loads ``final_word`` instead of its inverse, caught by the
flush run), because the mutation of the older gather control removes registers, and
``state_pairs.py`` then stops with an error that a register has no twin. That error is how the
script was first seen to fail.

.. code-block:: text

   failed assertion proof22.\state_pair.u_miter.u_frozen.tail_pending_[0] ... step 5
   failed assertion proof95.\state_pair.u_miter.u_frozen.runs_free_[1:0] ... step 1
   failed assertion proof1.\state_pair.u_miter.u_frozen.runs_free_[1:0] ... step 1

The two sort controls use the shallow mutation of run 015 (the reset value of ``runs_free``), so
like that control they show that the harness's assertions are live, not that a deep difference
would be found quickly.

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
     - proved equivalent, 4 min 16 s
   * - 3
     - ``egc_ingress.sv:285``
     - ``close_count`` load condition inverted
     - proved equivalent in run 015 (PDR, 6 min 55 s)
   * - 22
     - ``egc_gather.sv:264``
     - ``step[1]`` set when the engine goes idle
     - proved equivalent, 23 s
   * - 25
     - ``egc_sort.sv:628``
     - five terms dropped from ``busy``
     - no answer, stopped after 30 to 50 min
   * - 95
     - ``egc_sort.sv:286``
     - the B-side merge read always requested
     - proved equivalent, 2 min 41 s

The solver's summaries from ``make proofs``:

.. code-block:: text

   mutant 1:  summary: Elapsed clock time [H:MM:SS (secs)]: 0:04:16 (256)
   mutant 1:  DONE (PASS, rc=0)
   mutant 3:  summary: Elapsed clock time [H:MM:SS (secs)]: 0:06:10 (370)
   mutant 3:  DONE (PASS, rc=0)
   mutant 22: summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:22 (22)
   mutant 22: DONE (PASS, rc=0)
   mutant 95: summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:41 (161)
   mutant 95: DONE (PASS, rc=0)

These four proofs and the six controls took 6 min 11 s with eight jobs, before the job for 25
was added. Mutant 3 still runs as in run 015, by PDR on the bare miter.

==================================  ======================  ======================
Figure                              Run 015                 Run 016
==================================  ======================  ======================
Mutants caught, all modules         26 of 30 (86.7%)        26 of 30 (86.7%)
Mutants caught, control logic       19 of 20 (95%)          19 of 20 (95%)
Survivors proved equivalent         1 of 5 (mutant 3)       4 of 5 (1, 3, 22, 95)
``make proofs``                     fails (1, 22, 95)       fails (25)
==================================  ======================  ======================

The caught figures are those of the sign-off's mutant check in run 013, which counts only what
the testbench catches and does not read these proofs.

Mutant 25 drops five terms from the sort's ``busy`` (``collect_count``, ``send``, the network,
``run_pending`` and ``close_pending``). By reading ``egc.sv`` and ``egc_regs.sv``, the sort's
``busy`` feeds only the OR of every unit's ``busy``, which feeds only bit 1 of the STATUS read.
The mutation changes no other register, so the two designs are equivalent exactly when the frozen
design never has a dropped term set while the kept terms and every other unit's ``busy`` are 0.

``formal/proof25.sv`` states that invariant over ``formal/busy_harness.sv``, which wires the
register block, the ingress, the parking store, the sort and the gather as in ``egc.sv``, with
the accumulator and the egress free. The gather frees a parking slot by the number it reads from
the list, which the free-data SRAM models make arbitrary, so the argument counts slots instead:
for each pair, the slots set in the busy map are at least as many as the lookups that hold one,
counted by stage from the open batch to the gather's engine. While a dropped term is set, one of
those stages holds a lookup, so the parking store is busy. The 46 assertions include the batch
stages of mutant 1 and the count ranges of mutant 95.

=========================================================  ====================================
Run                                                        Result
=========================================================  ====================================
All but the count and the result, induction at depth 4     pass, 4 s
Every assertion, bounded check of 15 cycles from reset     pass, 2 min 15 s (``make
                                                           proof25-bounded``)
Every assertion, induction at depth 4 and at depth 2       no answer in 30 to 50 min, stopped
The count alone against a counter of claims and frees      no answer in 21 min, stopped
=========================================================  ====================================

The control invariants are inductive, so the missing step is the count itself: the solver has
to show that setting or clearing one bit at a computed index changes a count of 128 bits by
exactly one, and it does not within half an hour. ``make proofs`` keeps the job and gives it
30 min, after which it fails. A count kept in 16 ghost counters of 8 slots each, each tied to
its group of map bits, would make every claim and free touch a small count, and is the next thing
to try.

What is left open
-----------------

* Mutant 25 has neither a killing test nor a proof, and ``make proofs`` fails on it after 30 min.
  Its argument stands as in run 012, now written out as assertions that hold by induction apart
  from the slot count, and that a bounded check of 15 cycles from reset passes.
* The proofs start every register at 0 in both copies, so a value that a register without a
  reset might hold at power-up, before its first load, is not covered. We expect each of them to
  be loaded before it is read, but that was not checked.
* The sort proofs hold for batch sizes of 1 to 128, the range that the register block accepts.
