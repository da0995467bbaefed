Run 032: release 1.5 from a clean checkout
==========================================

Release 1.5 is commit 31e2ee5, the second metal-only ECO of run 031 on the spare base and release
1.4. It was cloned into an empty folder with an empty build tree and run with an empty HOME, the
spare base first, then release 1.4's ECO and then release 1.5's, all on the same build tree:

.. code-block:: text

   HOME=<empty folder> make release VARIANT=spare
   HOME=<empty folder> make release VARIANT=spare ECO=flag
   HOME=<empty folder> make release VARIANT=spare ECO=ports

The third applies the three patch sets to a copy, checks it, runs its own stages on release
1.4's final database as the second built it and signs it off at the release bars.

.. code-block:: text

   make release VARIANT=spare               13 min 57 s
     SIGNOFF PASS egc_spare: 29 passed; not applicable: lock, frozen, antenna, levels, faults
     PASS  record       18 of 18 items passed
     manifest: 16 files, commit 31e2ee5..., sign-off run .../report.json (release, SIGNOFF PASS)
   make release VARIANT=spare ECO=flag      14 min 0 s
     SIGNOFF PASS egc_spare_flag: 30 passed; not applicable: lock, antenna, levels, faults
     PASS  frozen       7 of 7 items passed
     PASS  record       18 of 18 items passed
     manifest: 15 files, commit 31e2ee5..., sign-off run .../report.json (release, SIGNOFF PASS)
   make release VARIANT=spare ECO=ports     12 min 36 s
     SIGNOFF PASS egc_spare_ports: 30 passed; not applicable: lock, antenna, levels, faults
     PASS  frozen       13 of 13 items passed
     PASS  record       18 of 18 items passed
     manifest: 16 files, commit 31e2ee5..., sign-off run .../report.json (release, SIGNOFF PASS)

The lock is not applicable in a clone outside the work tree; in the work tree run 031 compared it
and passed. The recorded figures of all three runs equal those of runs 028, 029 and 031, and so
do the final layouts:

=====================  ==================  ==================  ==================
File, SHA-256          Spare base          Release 1.4         Release 1.5
=====================  ==================  ==================  ==================
Final DEF              d305fd4c...         0a619597...         466e6595...
GDS                    f355e1d0...         68b009c8...         1cf8d41b...
=====================  ==================  ==================  ==================

Release 1.5's hand-off holds ``spare_cells_free.txt`` beside the views, the 670 spare cells still
free.

The released layouts of releases 1.0 to 1.3 rebuilt unchanged in a second clean clone of
31e2ee5, running beside the first (``make final VARIANT=freeze``, ``make eco-final`` of release
1.3 on both bases, which builds releases 1.1 and 1.2 first):

===========================================  ==========================
Release, final DEF                           Digest
===========================================  ==========================
1.0 (``VARIANT=freeze``), MD5                b51402c1...
1.1 (``VARIANT=derivative``), SHA-256        b4e33f66...
1.2 (``VARIANT=grade1200``), SHA-256         6a15eef4...
1.3 on release 1.1, SHA-256                  bbe07944...
1.3 on release 1.2, SHA-256                  9c6a064d...
===========================================  ==========================

``.ci/run`` on a third clean clone of 31e2ee5 with an empty HOME passed 40 of 40 steps in
15 min 45 s, running beside the release. Its six new steps check release 1.5's patched copy
(the copy check and its fault run, the grade's design file), run its RTL bench, coverage and
mutants, and its ``request_seen`` probe and unit benches.
