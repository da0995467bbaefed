Run 030: release 1.4 from a clean checkout
==========================================

Release 1.4 is commit d72fbe6, the spare base of run 028 and the metal-only ECO of run 029. It
was cloned into an empty folder with an empty build tree and run with an empty HOME, the spare
base first and then the ECO on the same build tree:

.. code-block:: text

   env -i HOME=<empty folder> PATH=$PATH make release VARIANT=spare
   env -i HOME=<empty folder> PATH=$PATH make release VARIANT=spare ECO=flag

The first builds release 1.3's patched copy, synthesizes it, lays it out with its spare groups,
checks it and signs it off at the release bars. The second applies both patches to a copy,
checks it, runs the ECO's stages on the base's routed database and signs the ECO off.

.. code-block:: text

   make release VARIANT=spare              21 min 3 s
     SIGNOFF PASS egc_spare: 29 passed; not applicable: lock, frozen, antenna, levels, faults
     PASS  record       18 of 18 items passed
     manifest: 16 files, commit d72fbe6..., sign-off run .../report.json (release, SIGNOFF PASS)
   make release VARIANT=spare ECO=flag     15 min 54 s
     SIGNOFF PASS egc_spare_flag: 30 passed; not applicable: lock, antenna, levels, faults
     PASS  frozen       7 of 7 items passed
     PASS  record       18 of 18 items passed
     manifest: 15 files, commit d72fbe6..., sign-off run .../report.json (release, SIGNOFF PASS)

The lock is not applicable in a clone outside the work tree. In the work tree runs 028 and 029
compared it and passed. The recorded figures of both runs equal those of runs 028 and 029, and so
do the final layouts:

=====================  ==================  ==================
File, SHA-256          Spare base          With STATUS bit 2
=====================  ==================  ==================
Final DEF              d305fd4c...         0a619597...
GDS                    f355e1d0...         68b009c8...
=====================  ==================  ==================

The base's hand-off holds ``spare_cells.txt`` beside the views.

The released layouts rebuilt unchanged in a second clean clone of d72fbe6 (``make final`` of each
variant, ``make eco-final`` of release 1.3 on both bases):

===========================================  ==========================
Release, final DEF                           Digest
===========================================  ==========================
1.0 (``VARIANT=freeze``), MD5                b51402c1...
1.1 (``VARIANT=derivative``), SHA-256        b4e33f66...
1.2 (``VARIANT=grade1200``), SHA-256         6a15eef4...
1.3 on release 1.1, SHA-256                  bbe07944...
1.3 on release 1.2, SHA-256                  9c6a064d...
===========================================  ==========================

``.ci/run`` on a third clean clone of d72fbe6 with an empty HOME passed 32 of 32 steps in
18 min 24 s, the three clones running side by side.

After the release, f705433 added the ``request_seen`` probe to CI. ``.ci/run`` on a clean clone of
it with an empty HOME passed 34 of 34 steps in 13 min 16 s, running alone.
