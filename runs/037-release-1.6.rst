Run 037: release 1.6 from a clean checkout
==========================================

Release 1.6 is commit cdeb162, the two-lane derivative of run 035. It was cloned into an empty
folder with an empty build tree and built with an empty HOME:

.. code-block:: text

   HOME=<empty folder> make release VARIANT=lanes2

This applies the four patch sets to the derivative's copy, checks it, synthesizes it, lays it out
on its own outline and signs it off at the release bars, then fills the hand-off folder.

.. code-block:: text

   make release VARIANT=lanes2              13 min 37 s
     SIGNOFF PASS egc_lanes2: 29 passed; not applicable: lock, frozen, antenna, levels, faults
     PASS  record       23 of 23 items passed
     build/lanes2/flow/final/e234d8c7c209/spare_cells.txt: 690 spare cells in 46 groups
     manifest: 16 files, commit cdeb162..., sign-off run .../report.json (release, SIGNOFF PASS, signoff 1.6d)

The lock is not applicable in a clone outside the work tree; in the work tree run 035 compared it
and passed. Every recorded figure equals run 035's, and so does the final layout:

=====================  ==================
File, SHA-256          Release 1.6
=====================  ==================
Final DEF              f6a82485...
GDS                    409acf47...
=====================  ==================

Releases 1.0 to 1.5 rebuilt unchanged in a second clean clone of cdeb162, running beside the
first (``make final VARIANT=freeze``, ``make eco-final`` of release 1.3 on both bases, which
builds releases 1.1 and 1.2 first, and ``make gds eco-gds VARIANT=spare ECO=ports``, which builds
the spare base and release 1.4 first), in 7 min 26 s:

===========================================  ==========================
Release, file                                Digest
===========================================  ==========================
1.0 (``VARIANT=freeze``), final DEF, MD5     b51402c1...
1.1 (``VARIANT=derivative``), final DEF      b4e33f66...
1.2 (``VARIANT=grade1200``), final DEF       6a15eef4...
1.3 on release 1.1, final DEF                bbe07944...
1.3 on release 1.2, final DEF                9c6a064d...
Spare base, final DEF and GDS                d305fd4c..., f355e1d0...
1.4, final DEF and GDS                       0a619597..., 68b009c8...
1.5, final DEF and GDS                       466e6595..., 1cf8d41b...
===========================================  ==========================

The digests are SHA-256 but for release 1.0's, and each equals the one that its release run
recorded (runs 030 and 032). The tree stage's new swap of gated roots and the synthesis recipe's
file list changed nothing in them.

``.ci/run`` on a third clean clone of cdeb162 with an empty HOME passed 51 of 51 steps in
8 min 45 s (``ci: 51 passed, 0 failed in 523 s``), started once the release had ended. The
patched copies are made first, then the steps of the frozen design and of releases 1.3, 1.4, 1.5
and 1.6 run as five groups side by side. The derivative's group took 7 min 40 s. A first clean
clone at 3255233, run beside other work and before the derivative's bench was final, took
11 min 8 s.
