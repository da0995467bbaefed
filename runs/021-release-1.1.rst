Run 021: release 1.1
====================

Release 1.1 is the derivative outline of run 020, made the default build at commit bbc4706. This
run rebuilt it from a fresh clone of that commit, with an empty build folder and an empty HOME:

.. code-block:: text

   git clone ... && cd ... && ln -s EMPTY_FOLDER build
   HOME=EMPTY_HOME make release

``make release`` runs the whole flow, the project's own checks on the placed and the final
layout, the scan shift and four-state reset runs on the routed netlist, the sign-off at the
release bars (``--release``, nothing may stand open, ``tb/pending`` empty) and the hand-off.

Verdict
-------

The run took 16 min 9 s and ended SIGNOFF PASS at the release bars, with 30 checks passed and
frozen, antenna, levels and faults not applicable. The record check found all 18 recorded figures
equal to run 020's, and the final DEF and the GDS have the SHA-256 of run 020's:

.. code-block:: text

   SIGNOFF PASS egc_derivative: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: ... die_area_um2=33141 core_area_um2=31580 cell_area_um2=7377.1 power_mw=57.042
            period_ns=0.941 setup_slack_ns=0.045003 hold_slack_ns=0.010705 ...
   manifest.tsv: 15 files, commit bbc4706d7c3a26da31f21a605575d54a7e15e41d,
            sign-off run build/derivative/signoff/full/report.json (release, SIGNOFF PASS, signoff 1.6d)
   placement  egc.def  b4e33f66bdda7c1b215f7b809bcb015ec52e70e9ade76375d88cd420a02d389e
   layout     egc.gds  8fe225295e1a0d850a3c142fd61cf530476e6b04656c48acdd61a6858129b718

The figures of the targets table are therefore those of run 020 (README).

The hand-off folder ``build/derivative/handoff`` holds the GDS, DEF, abstract, both netlists,
both SPEF files, four Liberty models, both SDC files, the register-file report and the scan chain
record. Its manifest names the commit and this sign-off run, found by the checksums of the DEF
and GDS that the run read.

The GDS repeats
---------------

The GDS is now written without timestamps. Two merges of run 020's final DEF gave the same
SHA-256, where the merge script of release 1.0, run twice on the same DEF, gave two files that
differ from byte 20 on (the stream's time of writing). The release run's GDS, built in another folder from a fresh clone, has the same SHA-256 as run
020's, so the manifest confirms the rebuild.

Liberty models against flat timing
----------------------------------

``make liberty-compare`` ran on the derivative's four models as in run 019: 878 boundary paths a
mode and corner, with the clock ports' insertion delays, and a tolerance of 5 ps.

===========  =====  =======  ================================  ========================  =======
Run          Paths  Untimed  Worst difference                  Worst data port inside    Outside
===========  =====  =======  ================================  ========================  =======
func, SS     878    4        -285.9 ps, ``cfg_rdata[13]`` setup  2.30 ps                 11
func, FF     878    4        +141.0 ps, ``core_rst_n`` setup     2.20 ps                 9
shift, SS    878    4        -285.9 ps, ``cfg_rdata[13]`` setup  2.30 ps                 11
shift, FF    878    4        +141.0 ps, ``core_rst_n`` setup     2.20 ps                 9
===========  =====  =======  ================================  ========================  =======

The paths outside the tolerance, in ps at SS and FF (the same in both modes):

====================================  =======  =======
Path                                  SS       FF
====================================  =======  =======
``core_rst_n`` setup                  +229.04  +141.00
``cfg_rst_n`` setup                   +106.02  +63.34
``cfg_rdata[13]`` setup               -285.88  -114.57
``cfg_rdata[13]`` hold                -15.90   -6.20
``out_ready`` setup                   -28.08   -6.92
``core_clk`` insertion, rise min      +11.66   +7.26
``core_clk`` insertion, rise max      -13.51   -7.91
``core_clk`` insertion, fall min      +11.83   +7.45
``core_clk`` insertion, fall max      -14.05   -8.11
``cfg_clk`` insertion, rise min       +6.28    inside
``cfg_clk`` insertion, fall min       +6.51    inside
====================================  =======  =======

The causes are those of run 019. The reset checks carry the clock tree to the synchronizers,
and are the only findings on the optimistic side. ``cfg_rdata[13]`` now ends chain 7, so its
output buffer's net also drives ``scan_out[7]``, where on release 1.0 ``out_data[127]`` shared
``scan_out[6]``'s: the model takes the extremes of the other port's load. The insertion delays
carry no derates in the model. The cfg_clk tree is longer on the derivative (123 ps at SS against
90 ps), so its two early arcs now fall just outside. The damaged-model control failed as it must:

.. code-block:: text

   out_index[3] setup: inside the tolerance before the damage, caught after it: -14.07 ps
   out_index[3] hold: inside the tolerance before the damage, caught after it: +11.63 ps
   in_valid hold: inside the tolerance before the damage, caught after it: timed in the flat top only
   CONTROL PASSED: the comparison fails on the damaged model

DRC under further seeds
-----------------------

The sign-off's DRC runs the deck on a sample of windows. On the derivative's signed-off layout
it was run under four more seeds, each with its own output folder:

.. code-block:: text

   signoff run signoff/egc_derivative.toml --only drc --seed N --out build/derivative/signoff/drc_seedN

=====  =========================  =====================================================
Seed   Verdict                    Markers in the rules that stock blocks also break
=====  =========================  =====================================================
1      PASS (run 020)             30,823 in 12 such rules, not judged
2      PASS                       30,561, not judged
3      PASS                       29,865, not judged
4      PASS                       29,974, not judged
5      PASS                       31,416 in 13 such rules, not judged
=====  =========================  =====================================================

Each draw ran the deck on 68 of the die's 340 windows. No marker fell outside the rules that
stock blocks break too, so there was nothing to fix. Seed 5 drew windows where one more of those
rules has markers.

Release 1.0 at HEAD
-------------------

Before the switch, ``make signoff`` with release 1.0 as the default, on the tree committed as
c09afd2, rebuilt release 1.0's final DEF unchanged and ended SIGNOFF PASS with 30 checks, all 18
recorded figures equal (run 020). After the switch, ``make signoff VARIANT=freeze`` at commit a8da82d rebuilt the same final DEF
(MD5 b51402c1f7a79439af585f0caf58c126, as before any derivative change) and ended SIGNOFF PASS
with 30 checks in 11 min 50 s, its record check again finding all 18 figures equal.

CI (``.ci/run``) on a clean clone of bbc4706 with an empty HOME passed 12 of 12 in 7 min 39 s.

Not checked
-----------

The Liberty models were not read by the sign-off's own timer. Leakage at the slow corner, the
abstract in a top's placement and route, and DRC or LVS of a top with the block were not run.
