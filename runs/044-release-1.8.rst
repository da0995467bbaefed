Run 044: release 1.8 from a clean checkout
==========================================

Release 1.8 is commit 8f31f14. Five clones of it were made into empty folders, each built with
an empty HOME and an empty build tree, the first four side by side and the fifth once the first
two had ended:

.. code-block:: text

   A  make release VARIANT=spare ECO=status              24 min 18 s   SIGNOFF PASS, 30 checks
   B  make release VARIANT=lanes2 ECO=status             18 min 32 s   SIGNOFF PASS, 30 checks
   C  make release VARIANT=grade1200_spare ECO=status    27 min 46 s   SIGNOFF PASS, 30 checks
   D  releases 1.0 to 1.4 rebuilt                        15 min 27 s
   E  .ci/run                                            17 min 57 s   ci: 74 passed, 0 failed in 1074 s

Each release ran the sign-off at the release bars and compared its record with run 043's (``PASS
record``: 18, 23 and 20 figures), and release 1.7's layout passed its own drop check
(``ir_share_check: ok: every rail within 1.67%``). The lock is not applicable in a clone outside
the work tree; in the work tree run 043 compared it and passed. Each hand-off folder holds 16
files and its manifest, with the list of spare cells still free (664, 684 and 667).

Every layout that the clones built equals the work tree's and its release record (SHA-256 but for
release 1.0's MD5):

==============================================  ==========================
Layout, file                                    Digest
==============================================  ==========================
1.0 (``VARIANT=freeze``), final DEF, MD5        b51402c1...
1.1, final DEF                                  b4e33f66...
1.2, final DEF                                  6a15eef4...
1.3 on releases 1.1 and 1.2, final DEFs         bbe07944..., 9c6a064d...
Spare base, final DEF                           d305fd4c...
1.4, final DEF and GDS                          0a619597..., 68b009c8...
1.5, final DEF                                  466e6595...
1.6, final DEF                                  f6a82485...
1.7, final DEF                                  fde9e3f6...
1.8 on release 1.5, final DEF and GDS           6846ba13..., 19dcdf76...
1.8 on release 1.6, final DEF and GDS           02b0c992..., 4f47c8be...
1.8 on release 1.7, final DEF and GDS           a7b6f99e..., 6e9496bd...
==============================================  ==========================

The GDS of the spare base and of releases 1.5 to 1.7 were not built in these clones; their final
DEFs were.

CI ran beside clone C. It made the copies of every patch set first, then ran the frozen design's
steps and those of releases 1.3 to 1.8 as seven groups side by side. Release 1.8's group took the
two copies' checks and fault runs, the benches with coverage and mutants (577 s at four lanes and
317 s at two), the grade's bench at 833 ps (74 s), the STATUS sweep's fault run on each copy and
the unit benches.

The surviving mutants' proofs were run on release 1.8's copies in the work tree (``make -j5
status-proofs`` and ``status-lanes2-proofs``). All five pass on each, mutant 25 in 70 min at four
lanes and 41 min at two, and every control fails as it must.
