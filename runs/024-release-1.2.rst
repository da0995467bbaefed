Run 024: release 1.2, the 1.2 GHz grade, from a clean checkout
==============================================================

Release 1.2 is commit 2f49a61, the 1.2 GHz grade of run 023. It was built from a fresh clone in
a folder of its own, with an empty build folder and an empty HOME:

.. code-block:: text

   git clone <repository> rel12 && cd rel12
   env -i HOME=<empty folder> PATH=$PATH make release VARIANT=grade1200

Verdict
-------

The run took 11 min 38 s and ended SIGNOFF PASS at the release bars, with 29 checks passed. Not
applicable: frozen, antenna, levels, faults, and lock, because the clone's parent folder holds
no copy of the locked limits. The work tree's whole sign-off of the same commit (run 023)
compared the lock and passed it. The record check found all 18 recorded figures equal to run
023's, and the final DEF and the GDS have the SHA-256 of run 023's:

.. code-block:: text

   SIGNOFF PASS egc_grade1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   figures: ... die_area_um2=33141 core_area_um2=31580 cell_area_um2=7441.7 power_mw=65.462
            period_ns=0.833 setup_slack_ns=0.030443 hold_slack_ns=0.009441 ...
   manifest.tsv: 15 files, commit 2f49a61a16765e71e9b86fa27fabf5deda33f658,
            sign-off run build/grade1200/signoff/full/report.json (release, SIGNOFF PASS, signoff 1.6d)
   placement  egc.def  6a15eef47833f884fc6f2b26ba0fb722192bf9cb06e45b06ba23e3e8fa3d3a75
   layout     egc.gds  3585a8e18fa168fb70b204986ffbe3626f9b8ec9e98d4cc5430d9642f7f3e0e9

``make signoff`` in the release run also passed the abstract pin check (439 signal pins equal to
release 1.1's), the port driver check (206 outputs, no net reaching two ports), the scan shift
run through all eight chains and the four-state reset run, all on the routed netlist.

The hand-off folder ``build/grade1200/handoff`` holds the GDS, DEF, abstract, both netlists,
SPEF at both corners, the Liberty models of both modes at both corners, the SDC of both modes,
the register-file report and the scan chain record, with the manifest.

Before the release run, ``.ci/run`` on a clean clone of the same commit with an empty HOME passed
13 of 13 steps in 5 min 25 s, the new check of the grade's design file among them.

The released variants
---------------------

Release 1.1 and 1.0 were rebuilt at this commit in the work tree. Their final DEFs are byte for
byte those of runs 021 and 014 (release 1.1 SHA-256 b4e33f66..., release 1.0 MD5
b51402c1...), as after every change to a shared script during runs 022 and 023. Both whole
sign-offs pass with every recorded figure equal:

.. code-block:: text

   make signoff                  SIGNOFF PASS egc_derivative: 30 passed (record 18 of 18), 7 min 58 s
   make signoff VARIANT=freeze   SIGNOFF PASS egc: 30 passed (record 18 of 18), 10 min 28 s

What was not run
----------------

The grade's Liberty comparison, breakdown, leakage and DRC under seeds 2 to 5 were run in the
work tree on the layout of run 023, which the release run rebuilt with the same DEF and GDS, and
were not repeated in the clone. The abstract has not been used in a top's placement or route.
