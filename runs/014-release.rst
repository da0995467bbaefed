Release 1.0: the release run
============================

Release 1.0 of ``egc`` is commit 9b37c0d. A fresh clone of that commit, placed beside the
project's other checkouts so that the lock check could compare the limits, ran ``make release``
with an empty build folder and an empty HOME, at the flow's fixed thread counts (4 threads, 8 for
the routers). ``make release`` runs the whole flow, ``signoff run signoff/egc.toml --release``
(the release bars, with nothing open) and ``make handoff``. The run took 19 min 29 s and exited
with 0.

Verdict
-------

.. code-block:: text

   signoff 1.6d: egc (block, asap7); logs in build/signoff/full
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  bench        16 of 16 items passed, 112 s
   PASS  macros       11 of 11 items passed, 120 s
   PASS  crossings    7 of 7 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  electrical   13 of 13 items passed, 291 s
   PASS  corners      11 of 11 items passed, 297 s
   PASS  slack        36 of 36 items passed, 301 s
   PASS  rtl          6 of 6 items passed, 305 s
   PASS  lvs          7 of 7 items passed, 387 s
   PASS  routing      6 of 6 items passed, 508 s
   PASS  gatesim      24 of 24 items passed, 563 s
   PASS  power        4 of 4 items passed, 675 s
   PASS  ir           2 of 2 items passed, 831 s
   PASS  drc          3 of 3 items passed, 904 s
   PASS  mutants      2 of 2 items passed, 910 s
   PASS  clocks       16 of 16 items passed, 946 s
   PASS  exceptions   3 of 3 items passed, 946 s
   PASS  constrained  19 of 19 items passed, 946 s
   PASS  sdc          23 of 23 items passed, 946 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS egc: 30 passed; not applicable: frozen, antenna, levels, faults

All 30 checks that apply passed at the release bars. The record check found all 18 recorded
figures equal to ``runs/signoff.csv``, which run 013 wrote, so every figure of the targets table
stands as run 013 gave it. The final DEF is the same layout as in run 013 (final database key
27fd4582f7ea).

======================  ===========  ==================
Figure                  Release run  runs/signoff.csv
======================  ===========  ==================
setup_slack_ns          0.046033     0.046033
hold_slack_ns           0.008411     0.008411
cell_area_um2           7496.5       7496.53
die_area_um2            33990        33989.6
power_mw                57.684       57.6844
wire_length_um          363060       363063
synth_cells             39042        39042
timed_endpoints         47820        47820
bench_batch_cycles      512          512
======================  ===========  ==================

The other nine recorded figures (period, core area, exceptions, excepted endpoints, maximum
delays, lanes and the batch cycles against the plan) were equal as well.

Hand-off
--------

``make handoff`` wrote ``build/handoff`` with this manifest. The sign-off run it names is the
release run above, matched by the checksums of the DEF and GDS that the run read.

.. code-block:: text

   # commit 9b37c0d4745f83ef409e5b9e1e3aac61481b366d
   # sign-off run build/signoff/full/report.json (release, SIGNOFF PASS, signoff 1.6d)
   view	file	bytes	sha256
   placement	egc.def	60978923	4c0db8cc2673e9f018e0bf5c09fb5933a7229e50ab1faf99342e1164bd81871e
   layout	egc.gds	68448356	a7336692f375aa842e5888116dd40561f1f6e38afb635875a8455f0c73da0fce
   abstract	egc.lef	70068	2d1adf1b442fe23038fa32f0755cd379b6a79b17d20beddb9d78409383728d5b
   routed_netlist	egc.v	9485175	41154e773d258e32ee2b35cf383dc3d0a52335d40b603bcc70506f2de9ccac55
   parasitics_fast	egc_fast.spef	55072756	2d1640000a1f3e7eb2b42e32752978230bd82cc9b418f5625898600456679394
   constraints_func	egc_func.sdc	202336	7cb9d9f571790a2e86683a3afcd7f2fc7686abc03a39cbbfb20acaed2658635c
   timing_func_fast	egc_func_fast.lib	1197830	5852ef5064f34f880563f180476210fb549c0d24ed1a3265ff3dfe1f20ffccf3
   timing_func_slow	egc_func_slow.lib	1217357	bd4aaf527ad6132a6a671add54774766bdae730bbb64e04ef754081966ab995d
   logic_netlist	egc_logic.v	6104052	6e01eacacb0cb363559dd69f83e836c69ff8d241395ae39d473ef325ef79af41
   constraints_shift	egc_shift.sdc	202356	93a07ba7aa418e4a3ebe2799faa705776e98b60af67dcfa187dfcca9cdc32b7c
   timing_shift_fast	egc_shift_fast.lib	1197827	b8c8eabfe46a2db11d084243e854bfec07ab883677497bc0e3662959d3daee48
   timing_shift_slow	egc_shift_slow.lib	1217355	a8d13bb02c35518b133de0aceaefddb02f9e4785f76098eecd6acb0758353631
   parasitics_slow	egc_slow.spef	55072759	937840df6af748cafda6006bc711530c32c6bf1871df5e40da0a26896420a3e0
   regfile_report	regfile_report.txt	377	b48e841d3e81739b816bbab2e92eb9cf2b3a3698bec01e16a825ea375ebde355

The GDS checksum differs from one build to the next, because the merge writes the date into the
library header and each structure header. Against the GDS of run 013 only those records differ
(1 library and 183 structure headers, all other 7.7 million records equal), so the manifest of
another build shows another GDS checksum for the same layout. The committed abstract and Liberty models under ``views/`` passed the rebuilt check
(5 of 5).

Not checked
-----------

What the release does not cover is listed in the README (Status) and in the integration notes
(What was not checked). The five surviving mutants of run 012 stay open, although the release
bars are met.
