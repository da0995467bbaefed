Run 020: the derivative outline at 52% utilization
==================================================

Release 1.0 fills 49.1% of the area left after macros, halos and the keep-out, against the
specification's 52%, and carries 2,927 hold buffers (run 018). This run builds the derivative
outline of release 1.1 from the same frozen RTL and the same floorplan script, on a smaller core,
and takes out the hold buffers and the leakage that the breakdown of run 018 points to. Every
change sits behind ``VARIANT=derivative``: its settings are ``flow/settings_derivative.tcl`` on
top of ``flow/settings.tcl``, and it builds in ``build/derivative``. The default build still
gives release 1.0's final DEF byte for byte, which was checked after every change to a shared
script (SHA-256 of the DEF unchanged, and ``make signoff`` at the end of this run passes its
record check).

The commands were:

.. code-block:: text

   make VARIANT=derivative final final-checks
   make VARIANT=derivative signoff SIGNOFF_ARGS=--record
   make VARIANT=derivative breakdown

What changed
------------

Outline. The floorplan check now reads utilization with taps left out, as the README does, and
holds a routed layout to the target from below too, within the margin of the settings (3 points
on release 1.0, 1 point on the derivative). Run with the derivative's settings on release 1.0's
final layout, the lower bound fails as it must:

.. code-block:: text

   FAIL  utilization 49.1% of 15273 um2 free (target 52%, margin 1 points), lower bound

The core is 194.6 x 162.2 um (die 198.94 x 166.59 um, 1.19 to 1), the size that the
plan's review derived for 52% at release 1.0's cell area. The macros, pin channels, keep-out and
pin sides follow from the same floorplan script, so the north channels narrow and nothing moves
relative to its edge. The M7 straps keep their pitch and their offset from the west edge, and
nine pairs fit in the narrower core, against ten before.

Scan order. Run 018 put 702 hold buffers on shift paths, all at steps between clock leaves
(646 at steps that cross a clock gate). The scan order stage now takes all flops of a clock
domain in the tree's depth-first order, with the later subtree first at each branch, and cuts
that order into the domain's chains of equal length. Siblings follow each other, and a step
between two leaves most often launches on the later clock. No lockup latch was needed. The
chains keep their count, ports and lengths (seven of 1,578 on core_clk, one of 88 on cfg_clk),
and the scan shift run passes on the new record.

Clock gates. The first build at this size failed the accumulator file's density limit, 74.3% in
the bin at (150, 40) um, against 62.4% after placement. The tree builder had moved the
accumulator file's 16 clock gates about 17 um, into one bin with their root buffers. With the
gates held at their placed sites during the tree build (``cts_hold_clock_gates``) the bin ends at
66.6%. A lower placement density (0.55) met the limit too, but it moved the tree enough that a
u_park path lost 40 ps to skew and the routed setup slack fell to +14.7 ps, so it was dropped.

Hold repair with delay cells. The kit's flow bars every ``xp`` cell, the delay cells
``HB1xp67`` to ``HB4xp67`` among them. Hold repair may now use those four in the derivative
(``hold_delay_cells``): the same delay takes fewer and smaller cells. The router left 0
violations, and the sign-off's DRC and LVS pass.

Vt recovery. The layout tool's own power recovery (``repair_timing -recover_power``) took its
work back on every try, because it cost WNS. A stage of our own (``flow/vt_recovery.tcl``) now
moves cells with setup slack to spare one Vt up on the routed layout, SLVT to LVT and LVT to RVT,
in rounds at 200, 120, 80 and 60 ps of slack. After each round a moved cell goes back where it
drives a slew over 280 ps at SS, or where it lies on a path that fell under 42 ps. Registers,
clock gates, the tree and the repairs' kept cells stay as they are. The flavors share
footprints, so no wire changes. On the signed-off layout 29,302 cells kept the higher Vt.

Feed points. The first sign-off of the derivative failed static IR drop, 2.09% on VDD and 2.20%
on VSS at (196.5, 104) um, the east edge. The easternmost M7 pair, at x = 177.6 um, had been left
without a feed point as on release 1.0, and nothing fed the 19 um east of it. The feed points
are now written by ``scripts/feed_points.py`` from the final DEF, at the same M8 rows, on every
M7 pair: 36 points a rail, as before. The drop is 1.67% on VDD and 1.49% on VSS, so the block now
takes 1.67 points of the 2% limit and leaves 0.33 to the top (integration notes, Power).

The same run failed three slew checks at SS (0.351 ns at
``u_pipe0.g_lane[3].u_lane.raw_zeros_a3[3]/SI``, limit 0.32), all behind ``HB1xp67`` cells that
the recovery had made RVT. The slew bound of the recovery came from that case.

Results
-------

Sign-off figures from the whole run on the derivative (``build/derivative/signoff/full``,
SIGNOFF PASS, 29 checks), release 1.0's from run 013:

==============================================  ==================  ==================
Figure                                          Release 1.0         Derivative
==============================================  ==================  ==================
Die                                             33,990 um2          33,141 um2
Core                                            32,409 um2          31,580 um2
Utilization, routed, taps and fill aside        49.1%               51.1%
Utilization with taps                           50.0%               52.1%
Standard cells, taps and fill aside             44,865              44,035
Cell area                                       7,496.5 um2         7,377.1 um2
Hold cells (area)                               2,927 (244.3 um2)   1,863 (124.5 um2)
Hold cells on shift paths only                  702                 35
Setup slack, func SS                            +46.0 ps            +45.0 ps
Hold slack, FF                                  +8.4 ps             +10.7 ps
Setup slack, shift SS                           +494.3 ps           +354.6 ps
Power at TT on the workload                     57.7 mW             57.0 mW
Logic power at TT (run 018 and this run)        19.16 mW            18.50 mW
Logic leakage at TT                             0.075 mW            0.045 mW
Static IR drop, VDD and VSS                     1.55%, 1.54%        1.67%, 1.49%
Accumulator file peak bin density               67.1%               66.6%
Port-register skew, core_clk, SS                20.5 ps             22.4 ps
SLVT, LVT, RVT share of cells                   2.9%, 97.1%, 0%     1.4%, 34.6%, 64.0%
Global route after repair                       0 edges over        0 edges over
Router violations, DRC, LVS                     0, clean, clean     0, clean, clean
==============================================  ==================  ==================

The derivative's breakdown (``make VARIANT=derivative breakdown``) puts the hold cells at
0.322 mW against 0.676 mW, the setup repair buffers at 1.733 mW against 1.915 mW, and the shift
steps with buffers at 29 of 11,142 (none at a step within one leaf or between siblings). The
logic draws 0.66 mW less. Leakage at TT was small to begin with, so the Vt recovery shows mainly
in the SLVT share and in leakage at the slow, hot corner, which this run did not measure.

The derivative's utilization is 51.1% taps aside, within one point of 52%. A core of 193.8 x
161.6 um, sized for 52.0% at the derivative's cell area, was tried: its routed setup slack was
+33.9 ps in the flow, under the floor of the recovery, which then kept no cell. It was not taken.

With every change in, ``make signoff`` of the default variant rebuilt release 1.0's layout
(final DEF unchanged) and ended SIGNOFF PASS with 30 checks, its record check finding all 18
recorded figures equal. The derivative's DRC was also drawn with four more seeds (run 021).

Still open
----------

* 572 functional hold cells sit at SRAM write-data pins. Run 018 found ``u_ring0`` clocked
  about 25 ps after its writers, where the specification plans the SRAMs a stage early. The macro
  clock taps were left as they are.
* The breakdown finds 709 of the derivative's repaired endpoints (981 in release 1.0) whose paths
  would keep the 5 ps margin on the final timing without their hold cells. Most of those cells
  come from the repair on global routes. Taking them out was not tried.
* Leakage at SS was not measured, so the Vt recovery's saving there is not given.
