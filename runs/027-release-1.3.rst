Run 027: release 1.3, the non-finite row counter, from a clean checkout
=======================================================================

Release 1.3 is commit 2d721ac, the ECO of runs 025 and 026 on both released layouts. It was
built from a fresh clone in a folder of its own, with an empty build folder and an empty HOME,
first on release 1.1, then on the grade, then release 1.0's outline:

.. code-block:: text

   git clone <repository> egc && cd egc
   env -i HOME=<empty folder> PATH=$PATH make release ECO=nonfinite
   env -i HOME=<empty folder> PATH=$PATH make release VARIANT=grade1200 ECO=nonfinite
   env -i HOME=<empty folder> PATH=$PATH make final VARIANT=freeze

Each release builds its base from the frozen sources to the final database, applies the patches
to a copy and checks it, runs the ECO's stages and the sign-off at the release bars, and then
writes the hand-off folder with its manifest.

Verdict
-------

.. code-block:: text

   make release ECO=nonfinite                    17 min 27 s
   SIGNOFF PASS egc_nonfinite: 30 passed; not applicable: lock, antenna, levels, faults
   record 18 of 18 figures equal to run 025
   manifest: 15 files, commit 2d721ac..., sign-off run .../report.json (release, SIGNOFF PASS)

   make release VARIANT=grade1200 ECO=nonfinite  16 min 38 s
   SIGNOFF PASS egc_grade1200_nonfinite: 30 passed; not applicable: lock, antenna, levels, faults
   record 18 of 18 figures equal to run 026
   manifest: 15 files, commit 2d721ac..., sign-off run .../report.json (release, SIGNOFF PASS)

The lock check does not apply in the clone, whose parent folder holds no copy of the locked
files. The work tree's sign-offs of runs 025 and 026 compared the lock and passed it. In both
releases ``make signoff`` also passed the copy check of the patched sources, the random-value
check and the equivalence checker's proof of the routed netlist against the patched RTL, the
scan shift through all eight chains and the four-state reset run, the abstract pin check against
the base's abstract and, on the grade, the port driver check.

Final DEFs and GDS, SHA-256, equal to the work tree's:

========================================  ====================  ====================
Layout                                    DEF                   GDS
========================================  ====================  ====================
Release 1.3 on release 1.1 (run 025)      bbe07944399d07dd...   fe113f5871e4f270...
Release 1.3 on the grade (run 026)        9c6a064dd658e58b...   b9586c2274b1d722...
========================================  ====================  ====================

The released variants
---------------------

The bases that the two releases rebuilt in the clone have the final DEFs of releases 1.1
(SHA-256 b4e33f66...) and 1.2 (SHA-256 6a15eef4...), and ``make final VARIANT=freeze`` gave
release 1.0's (MD5 b51402c1...), all byte for byte.

CI
--

``.ci/run`` on a clean clone of the same commit with an empty HOME passed 18 of 18 steps in
10 min 41 s, the five steps of the ECO among them. The first release run, of the commit before,
passed its sign-off but wrote a manifest that named no sign-off run, because the ECO's report
lists the frozen check's start DEF beside the final one. ``scripts/handoff.py`` was mended in
2d721ac, and the release was run again from a new clone.

What was not run
----------------

DRC under other seeds of window draws, the Liberty comparison in a small top, the flow against
sign-off correlation and the breakdown were not run on the ECO'd layouts. The abstract has not
been used in a top's placement or route.
