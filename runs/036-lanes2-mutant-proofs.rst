Run 036: mutant proofs of the two-lane derivative
=================================================

Release 1.6 is release 1.5's function at LANES = 2 (run 035). Its mutant draw in the sign-off
(``signoff run signoff/egc_lanes2.toml --only mutants``) leaves the same five survivors as the
frozen draw, numbered 1, 4, 24, 28 and 95 in the derivative's draw. Runs 015 to 017 proved the
frozen survivors equivalent on the frozen RTL, where LANES = 4, so they say nothing about the
derivative. In this run every job and every control runs on the derivative's own copy of the RTL,
and all five survivors are proved equivalent at LANES = 2. The RTL and the ECO patches are
unchanged.

How the jobs are staged
-----------------------

``formal/proofs.mk`` now takes the RTL folder (``PROOF_RTL``), a folder of harnesses and jobs that
replace the files of the same name (``PROOF_HARNESS``), and the LANES that the staged package must
set (``PROOF_LANES``). With the defaults, ``make -n -B proofs`` prints exactly the commands it
printed before the change. ``make lanes2-proofs``, ``make lanes2-proof-controls`` and ``make
lanes2-proof25-bounded`` first make the copy (``make eco-source VARIANT=lanes2 ECO=lanes2``), then
run the usual targets on ``build/eco_lanes2/src/rtl`` with the harnesses of ``formal/lanes2``, in
``build/proofs_lanes2``. Every staged job checks that its package sets LANES = 2 and stops
otherwise. Pointed at the frozen RTL, the check stops the job before the solver starts:

.. code-block:: text

   build/proofs_lanes2/lanes_fault/control_gather: the staged package does not set LANES = 2
   make: *** [formal/proofs.mk:95: build/proofs_lanes2/lanes_fault/control_gather.failed] Error 1

The jobs keep the frozen draw's numbers, which name the patches in ``formal/patches``, so
``make lanes2-proofs`` reports mutants 1, 3, 22, 25 and 95. The table under Results maps them to
the derivative's numbers. Every frozen patch applies to the copy without fuzz, at the same lines
that the derivative's draw reports.

What changes at two lanes
-------------------------

Of the units in the harnesses, only the gather changes its logic with LANES. The gather miter
and the busy harness build it without the parameter, so they get its default of 4 whatever the
package says. ``formal/lanes2`` holds copies that build it at the package's LANES:

=============================  ================================================================
File                           Change from the LANES = 4 file
=============================  ================================================================
``gather_miter.sv``            both gathers at the package's LANES, and ``beat_data`` compared
                               only in cycles with ``beat_valid``
``proof22.sv``,                beat bit 0 in the three read tags, the parking macro select,
``proof22.sby``                ``park_read_data`` and ``beat_data`` left out of the state pairs,
                               and asserted equal while they count
``busy_harness.sv``            register block and gather at the package's LANES
``proof25.sv``                 the engine's step bounded by 16 / LANES - 1, which is 7
``control_beat_data.patch``    control that inverts bit 0 of ``beat_data`` at every load
=============================  ================================================================

The register block's LANES only sets the value read from its LANES register. The ingress and sort
miters leave it at 4, and they compare nothing that reads it.

At LANES = 2 the gather's read beat is ``{step[2], step[1] | step[0]}``, so the step bit that
mutant 24 sets when the engine goes idle reaches bit 0 of the beat. At four lanes it reached bit 1,
which only the parking read address sees. Bit 0 goes into the read tags, which run three deep
because even beats wait one more cycle in the data register, and into the parking store's macro
select, which is registered from the read pins in every cycle, read or not. A reset opens the
parking store's data gate and the gather's, so a reset can load ``park_read_data`` from a
different macro in each copy and pass it on to ``beat_data``. The copies then hold different
``beat_data`` with ``beat_valid`` at 0 until the next beat is loaded, which is why the LANES = 2
miter compares it only with ``beat_valid``.

The assumption behind mutant 24
-------------------------------

The proof of mutant 24 holds for the block only if no consumer uses ``beat_data`` from a cycle
without ``beat_valid``. The job assumes this and does not check it. We read it from the copy's
``egc.sv``, ``egc_pipe.sv``, ``egc_lane_add.sv`` and ``egc_egress.sv``:

* Each pipe captures the second half of a beat behind a gate opened by ``beat_valid`` and not
  ``beat_bypass``, and uses it only in the next cycle, flagged by ``second_valid``.
* Each lane loads its gradient operand behind a gate opened by ``valid_r``, which is the pipe's
  beat (``beat_valid`` set) or ``second_valid``, and in the second case the operand is the captured
  half, not ``beat_data``.
* The egress loads a bypass entry behind a gate opened by ``beat_valid`` and ``beat_bypass``, and
  reads entries only while its count is not 0.
* The accumulator reads ``beat_valid`` and the tag fields, never ``beat_data``.
* A reset opens all of these gates, but it also clears ``second_valid``, the lanes' valid stages
  and the bypass count, so nothing loaded under reset is used before it is loaded again in a cycle
  with ``beat_valid``.

The control ``beat_data`` shows that the narrowed comparison still sees a difference in a cycle
with ``beat_valid``. It passes only on a trace that breaks ``outputs_equal``, because a broken
``macros_equal`` would not show that.

Results
-------

``make -j5 lanes2-proofs`` ran every job and control from these files, with job 25 started first
and five jobs at a time on one core each. It took 51 min 42 s, nearly all of it job 25.

========  ======  =============================================  =======  =================  =======  ===========
Mutant    Frozen  Unit and mutation                              Job      Harness            Verdict  Time
========  ======  =============================================  =======  =================  =======  ===========
1         1       ``egc_sort.sv:358``, ``merge_count`` loads in  proof1   ``formal``         PASS     3 min 58 s
                  every cycle
4         3       ``egc_ingress.sv:285``, ``close_count`` load   mutant3  ``formal``         PASS     5 min 47 s
                  condition inverted
24        22      ``egc_gather.sv:264``, ``step[1]`` set when    proof22  ``formal/lanes2``  PASS     17 s
                  the engine goes idle
28        25      ``egc_sort.sv:628``, five terms dropped from   proof25  ``formal/lanes2``  PASS     51 min 40 s
                  ``busy``
95        95      ``egc_sort.sv:286``, the B-side merge read     proof95  ``formal``         PASS     1 min 57 s
                  always requested
========  ======  =============================================  =======  =================  =======  ===========

The times are the solver's elapsed clock time:

.. code-block:: text

   mutant 25: summary: Elapsed clock time [H:MM:SS (secs)]: 0:51:40 (3100)
   mutant 25: DONE (PASS, rc=0)
   mutant 1:  summary: Elapsed clock time [H:MM:SS (secs)]: 0:03:58 (238)
   mutant 1:  DONE (PASS, rc=0)
   mutant 3:  summary: Elapsed clock time [H:MM:SS (secs)]: 0:05:47 (347)
   mutant 3:  DONE (PASS, rc=0)
   mutant 22: summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:17 (17)
   mutant 22: DONE (PASS, rc=0)
   mutant 95: summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:57 (117)
   mutant 95: DONE (PASS, rc=0)

Job 25 took 51 min 40 s at two lanes against 13 min 46 s at four (run 017). ``make lanes2-proofs``
gives it the default budget of 2 h rather than the 1 h of the frozen run. ``make
lanes2-proof25-bounded``, every assertion of that job 15 cycles from reset, passed in 2 min 48 s.

Controls
--------

``make -j4 lanes2-proof-controls``, run again by itself while job 25 was running, took 1 min 59 s.
Every control failed as it must:

====================  ===========================================  ==========================================  =======
Control               Mutation                                     Trace                                       Time
====================  ===========================================  ==========================================  =======
ingress               ``partial_after`` held at 0                  ``outputs_equal`` broken at step 13         6 s
gather                ``start`` never set                          ``macros_equal`` broken at step 11          14 s
sort                  reset value of ``runs_free`` changed         ``outputs_equal`` broken at step 3          12 s
beat_data             bit 0 of ``beat_data`` inverted              ``outputs_equal`` broken at step 19         1 min 57 s
induction, gather     control mutant 97 (``tail_pending``)         pair ``tail_pending_[0]`` broken at step 5  4 s
induction, sort       reset value of ``runs_free`` changed         pair ``runs_free_[1:0]`` broken at step 1   2 s
induction, batches    reset value of ``runs_free`` changed         pair ``runs_free_[1:0]`` broken at step 1   3 s
induction, busy       claims of pair 0 leave the busy map          ``group_count`` broken at step 11           7 s
====================  ===========================================  ==========================================  =======

In the first pass, inside ``make -j5 lanes2-proofs``, the same controls failed at the same steps,
apart from ``beat_data`` at step 21 in 1 min 59 s.

What rests on an argument
-------------------------

* Mutant 24 rests on the consumers of ``beat_data``, as described above. If a later change reads
  ``beat_data`` outside a cycle with ``beat_valid``, this proof no longer covers the block.
* Mutant 28 rests on the sort's ``busy`` reaching only the OR of the units' ``busy`` and through
  it bit 1 of STATUS, as in run 016. The ECO stack changes the copy's ``egc.sv`` and
  ``egc_regs.sv``, so we read both again and found the same single path.
* Mutant 4 rests on the sort reading ``close_count`` only under ``close`` (run 015). The ECO stack
  does not change the sort.
* As in run 017, every register starts at 0, and the sort proofs hold for batch sizes of 1 to 128.

These proofs do not change the derivative's mutant figures in the sign-off, because its mutant
check counts only what the testbench catches.
