Run 041: release 1.7 from a clean checkout
==========================================

Release 1.7 is commit cb42fc3, the 1.2 GHz grade at release 1.5's function of run 040. It was
cloned into an empty folder with an empty build tree and built with an empty HOME:

.. code-block:: text

   HOME=<empty folder> make release VARIANT=grade1200_spare

This applies the three patch sets of release 1.5 to its copy, checks it, synthesizes it, lays it
out on release 1.2's outline and signs it off at the release bars, then fills the hand-off folder.

.. code-block:: text

   make release VARIANT=grade1200_spare      20 min 57 s
     build/grade1200_spare/flow/final/501b94d6442e/spare_cells.txt: 675 spare cells in 45 groups
     scan-sim PASS  8 chains of 1589/1589/1589/1590/1589/1589/1589/90 flops (inverting: 0,1,2,4,5,6) shifted 1846 cycles, matches the stitch record (11 s)
     PASS  record       20 of 20 items passed, 0 s
     SIGNOFF PASS egc_grade1200_spare: 29 passed; not applicable: lock, frozen, antenna, levels, faults
     VDD: 1.413% of the supply (within 1.67%)
     VSS: 1.397% of the supply (within 1.67%)
     manifest.tsv: 16 files, commit cb42fc35c0c4..., sign-off run .../report.json (release, SIGNOFF PASS, signoff 1.6d)

The lock is not applicable in a clone outside the work tree; in the work tree run 040 compared it
and passed (3 of 3). Every recorded figure equals run 040's, and so does the final layout, built
under the same stage keys (final ``501b94d6442e``, views ``e40ddb7fbf3d``):

=====================  ==================
File, SHA-256          Release 1.7
=====================  ==================
Final DEF              fde9e3f676efe57c...
GDS                    c827f6bc052dc390...
Abstract LEF           4a2d6b6be14f2b5e...
=====================  ==================

Releases 1.0 to 1.6 rebuilt unchanged in a second clean clone of cb42fc3, running beside the
first (``make final VARIANT=freeze``, ``make eco-final`` of release 1.3 on both bases, which
builds releases 1.1 and 1.2 first, ``make gds eco-gds VARIANT=spare ECO=ports``, which builds the
spare base and release 1.4 first, ``make eco-gds VARIANT=spare ECO=flag`` and ``make gds
VARIANT=lanes2``), in 24 min 7 s for the builds:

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
1.6, final DEF and GDS                       f6a82485..., 409acf47...
===========================================  ==========================

The digests are SHA-256 but for release 1.0's, and each equals the one that its release run
recorded (runs 030, 032 and 037). The views stage now carries run 039's model fix behind a
setting, so the views of every release are written anew under new keys. In that clone the
abstract and the four Liberty models of release 1.0 (``make handoff-views VARIANT=freeze``) and of
release 1.6 (``VARIANT=lanes2``) equal the committed ones under ``views/`` and ``views/lanes2``
past the first line, which the hand-off rewrites.

``.ci/run`` on a third clean clone of cb42fc3 with an empty HOME passed 61 of 61 steps in
15 min 25 s (``ci: 61 passed, 0 failed in 922 s``), started once the release had ended and while
DRC draws of run 038 held six cores. The patched copies are made first, then the steps of the
frozen design and of releases 1.3 to 1.7 run as six groups side by side, and the fault runs that
read another variant's synthesis or placement last. Release 1.7's group (function on the copy at
833 ps, placement, package, floorplan and spare checks, the spare and share fault runs,
equivalence of the placed netlist and the early sign-off) took 14 min 18 s, 10 min 44 s of it in
the function group of the sign-off, which ran beside five others of its kind. On a clean clone of
280e890, with run 038's draws ended, it passed 61 of 61 in 10 min 20 s (``ci: 61 passed, 0
failed in 618 s``).
