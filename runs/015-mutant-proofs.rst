Run 015: proofs for the surviving mutants
=========================================

Run 012 left five mutants that the testbench does not catch, each with an argument from the RTL
why no port can see it but with neither a killing test nor a proof. Where such an argument holds
no test can kill the mutant, so the answer has to be an equivalence proof of the mutated RTL
against the frozen RTL. This run proves mutant 3 equivalent and records why the other four are
still open. The RTL, the testbench and the layout are unchanged, so the sign-off figures of run
013 stand.

The equivalence checker first
-----------------------------

The equivalence checker was tried on every survivor (``tools/eqcheck/mutants.mk``), on the
whole block or on the units that the mutant reaches with the rest as boxes compared at their
pins. Mutants 3, 22 and 95 were tried in run 012, 1 and 25 in this run. None gave an answer:

=======  ================================  ====  ===============================================
Mutant   Scope                             Exit  Verdict
=======  ================================  ====  ===============================================
1        ingress and sort                  2     no relation between the registers in 1,043 s
3        whole block, SRAMs as boxes       2     no relation between the registers in 705 s
3        ingress and sort                  2     no relation between the registers in 544 s
22       whole block, SRAM models          2     wall budget used up
22       gather and parking, SRAM models   2     no relation between the registers in 1,250 s
25       whole block                       2     no relation between the registers in 1,102 s
95       sort alone, SRAM models           1     a difference fed by the free ingress box
=======  ================================  ====  ===============================================

The checker pairs registers of the two designs and needs a relation between them that holds
after every cycle. A mutant changes when a register loads, so no such relation holds one to
one, and the checker did not find the invariant that ties the mutated register to the rest.
The open model checker (SymbiYosys with ABC's property-directed reachability) stands in.

How the proofs are built
------------------------

``make proofs`` copies the RTL, applies the mutation from ``formal/patches`` to one unit, renames
that module with a ``_mutant`` suffix, and runs a miter in which the frozen unit and the mutated
unit get the same inputs:

========  ======================================  ===========================================
Mutant    Miter                                   Shared in front, free around
========  ======================================  ===========================================
3         ``formal/ingress_miter.sv``             register block and phase, with every other
                                                  input of the ingress free
22        ``formal/gather_miter.sv``, each copy   phase, with the sort's list port, the pipes
          with its own parking store              and the ingress's claims and writes free
1, 95     ``formal/sort_miter.sv``                register block, ingress and phase, with the
                                                  list readers and their releases free
========  ======================================  ===========================================

Both copies start from the same state. Registers without a reset start at 0 in both. The reset is
asserted in the second cycle, since the miter registers it like every input, and may be
asserted again in any later cycle. ``scan_en`` is 0, as in the testbench. Every free input is registered in the miter, so that it changes once a
clock cycle. Since the free inputs can do anything the neighbouring units do and more, a proof
holds for the block. The units' own assertions are taken out of the miters, because a free
neighbour breaks them.

The miter asserts that every output of the two copies is equal in every cycle. The one exception
is the ingress's ``close_count``, which is compared only in cycles with ``close``: the sort reads
it in exactly one place, ``batch_count[former_parity] <= close_count`` under ``if (close)``. That
reader was found by reading the sort and is not part of the proof.

The SRAMs inside the units are formal models whose output takes a free word at each access, and
the miter gives both copies the same word. This is sound only if both copies access the memory
alike, so the miter also asserts, for every macro, that the copies write in the same cycles with
the same address and data, and read the same address whenever both read. A read in one copy
alone is allowed, because a read changes nothing in the memory. Mutant 95 adds exactly such
reads.

Each proof must end with a pass from the solver. A time-out, an error or a trace fails
``make proofs``.

Controls
--------

A miter that can never fail proves nothing, so ``make proof-controls`` runs each harness once
with a mutation that the testbench catches and passes only on a trace that breaks one of the
miter's assertions. It runs in CI and takes about 25 s.

========  =====================================================  ==================================
Harness   Mutation                                               Trace
========  =====================================================  ==================================
ingress   ``partial_after`` held at 0 (control mutant 101 of     ``outputs_equal`` broken at step 13
          the sign-off's draw, caught by the flush run)
gather    ``start`` never set, ``!phase`` at 0 (mutant 2,        ``macros_equal`` broken at step 13
          caught by the flush run)
sort      reset value of ``runs_free`` changed from ``11`` to    ``outputs_equal`` broken at step 5
          ``01``
========  =====================================================  ==================================

The sort control is a shallow one. A mutation deep in the merge passes, such as mutant 96 of the
draw, needs a whole batch to reach the output. A bounded search for mutant 96 reached a depth of
27 steps in 17 minutes without a trace, and was stopped. A step is half a clock cycle, because
the clock gates are modelled with both edges. The sort control shows that the sort miter's
assertions are live, not that the solver would find a deep difference in it quickly.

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
     - no answer, stopped after 110 min
   * - 3
     - ``egc_ingress.sv:285``
     - ``close_count`` load condition inverted
     - proved equivalent in 6 min 55 s
   * - 22
     - ``egc_gather.sv:264``
     - ``step[1]`` set when the engine goes idle
     - no answer, stopped after 110 min
   * - 25
     - ``egc_sort.sv:628``
     - five terms dropped from ``busy``
     - not tried with the model checker
   * - 95
     - ``egc_sort.sv:286``
     - the B-side merge read always requested
     - no answer, stopped after 110 min

The solver's summary for mutant 3, from ``make proofs``:

.. code-block:: text

   summary: Elapsed clock time [H:MM:SS (secs)]: 0:06:55 (415)
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

The solver first merges registers that it can show equal by induction, and then runs
property-directed reachability. On an earlier form of the ingress miter, which made its clock
inside the miter, the merging step cut 1,969 latches to 1,130 and the proof from 21 min to
6 min 20 s.

For 1, 22 and 95 the solver ran side by side in two forms: with the output and macro assertions
apart for 110 min, and joined into one assertion for 74 min. Neither form reached an answer, and
all six runs were stopped. The frames passed 40 without a trace, so no difference showed within
about 20 clock cycles of reset, but that is a bounded result and not a proof. For mutant 1 we
also tried the invariant its argument rests on, that ``merge_count`` equals ``batch_count`` of
the merging parity while a merge runs, as a property of the frozen sort with the ingress in
front. It gave no answer in 40 min either.

Mutant 3 was the one that run 012 named as most likely to be visible, through a flush with the
parking write queue behind. The proof shows why it is not: the skid buffer's holding register is
always written in the cycle after it loads, so in the cycle before a close the head entry is
always the newest beat, and its arrival plus one is the batch count. The register block matters
here, because it accepts only batch sizes of 1 to 128. With a larger size the count would pass
128, the 7-bit arrival would wrap, and the two counts would part; that case was reasoned out,
not run.

What is left open
-----------------

* Mutants 1, 22 and 95 have no proof and no killing test. Their arguments in run 012 stand, and
  ``make proofs`` fails until the solver settles them. The next step is to help it with the
  invariant each argument rests on, written as an assertion and proved first, perhaps over a
  smaller scope: for 1, that ``batch_count`` of the merging parity does not change between the
  start and the end of its merge (tried in this run over the ingress and sort, no answer); for
  22, that ``step`` is the same in both copies whenever the engine is active; for 95,
  that the merge's upper register is never written after a closing step.
* Mutant 25 was not tried with the model checker. Its argument needs the parking store's busy
  map to hold every lookup whose key is still in the run former, and the gather frees a slot
  from the slot number in the sorted list, so the proof would have to carry the contents of the
  runs SRAMs. The equivalence checker gave no answer on it either.

The mutant figures of the sign-off are unchanged, 26 of 30 and 19 of 20 (run 013), because its
mutant check counts what the testbench catches and does not read these proofs.
