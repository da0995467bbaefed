Run 042: mean clock arrival of every released layout
====================================================

The integration notes gave one set of clock arrivals for the top to balance against, 260, 195 and
158 ps on core_clk at SS, TT and FF, which is release 1.1's. Release 1.4 gave only "new tree",
release 1.5 referred to release 1.4, and release 1.6 gave none. Release 1.5 arrives at 283.5 ps at
SS, so a top that balanced against the notes would lose about 24 ps of the egress output budget on
it. We measured every released layout in the same way and put the figures in the notes (Clocks and
resets).

How it was measured
-------------------

``flow/clock_arrival.tcl`` runs one OpenROAD session a corner. It reads the kit's LEF, the
corner's cell and SRAM libraries alone, the final DEF and the kit's via resistances, extracts the
wires with the kit's rules as the final stage does, reads the func constraints behind the built
tree and calls the measure that the constraints' ``at_mean_arrival`` uses: the latency of each
register's active edge, midway between early and late, averaged over the register clock pins,
with the SRAMs and the clock gates left out. The layout tool writes its databases in schema
0.139, and OpenROAD reads only up to 0.129, so the session reads the final DEF, which the final
stage writes from the same database. Each session writes ``arrival.tsv``, which for release 1.7
at SS reads:

.. code-block:: text

   clock     corner  registers  mean_ps
   core_clk  SS      11124      282.4
   cfg_clk   SS      90         111.0

The layouts are the final layouts of this tree. Releases 1.0 to 1.3 were built here (``make
final VARIANT=freeze``, ``make final``, ``make final VARIANT=grade1200``, ``make eco-final
ECO=nonfinite`` and ``make eco-final VARIANT=grade1200 ECO=nonfinite``), and the others were
already built. Every final DEF equals its release record: b51402c1... (MD5), b4e33f66...,
6a15eef4..., bbe07944..., 9c6a064d..., d305fd4c..., 0a619597..., 466e6595..., f6a82485... and
fde9e3f6... (SHA-256).

Results
-------

Mean arrival in ps, with the number of register clock pins that it averages:

=======  ==================================  ====================  ==================  ===================
Release  Layout                              core_clk SS, TT, FF   cfg_clk SS, TT, FF  Pins, core and cfg
=======  ==================================  ====================  ==================  ===================
1.0      ``VARIANT=freeze``                  249.0, 187.1, 152.3   90.0, 65.8, 52.3    11,046 and 88
1.1      derivative                          259.5, 194.6, 157.9   123.4, 90.7, 72.2   11,046 and 88
1.2      ``VARIANT=grade1200``               285.3, 214.2, 174.4   118.9, 85.8, 67.2   11,046 and 88
1.3      ``ECO=nonfinite`` on release 1.1    259.7, 194.8, 158.0   124.1, 91.2, 72.6   11,080 and 88
1.3      ``ECO=nonfinite`` on release 1.2    285.4, 214.3, 174.5   119.3, 86.1, 67.4   11,080 and 88
1.4      ``VARIANT=spare``                   283.5, 212.8, 173.2   113.2, 82.3, 65.1   11,124 and 90
1.4      ``VARIANT=spare ECO=flag``          283.5, 212.9, 173.2   113.4, 82.4, 65.2   11,124 and 90
1.5      ``VARIANT=spare ECO=ports``         283.5, 212.9, 173.2   113.4, 82.5, 65.2   11,124 and 90
1.6      ``VARIANT=lanes2``                  255.9, 193.0, 157.3   117.6, 85.3, 67.2   10,584 and 90
1.7      ``VARIANT=grade1200_spare``         282.4, 211.7, 172.0   111.0, 80.9, 64.2   11,124 and 90
=======  ==================================  ====================  ==================  ===================

Releases 1.2 and 1.7 give the figures of run 040 at every corner to the tenth of a ps. Release 1.5
gives the figures of the README's table (Release 1.7 against its targets and release 1.2) but for
core_clk at TT, 212.851 ps, which rounds to 212.9 against the recorded 212.8. Releases 1.0 and 1.1
give the whole-ps figures that the notes held. The spare base's new tree puts core_clk 24.1 ps
later and cfg_clk 10.2 ps earlier at SS than release 1.1, and the two metal-only changes on it move
neither by more than 0.2 ps. The two-lane derivative's tree arrives 27.6 ps earlier on core_clk
than release 1.5's.

What failed and what was not checked
------------------------------------

The first sessions extracted without the kit's via resistances and read release 1.7 at 275.5 ps
(core_clk) and 109.9 ps (cfg_clk) at SS, 6.9 and 1.1 ps under run 040. Reading the SPEF that the
final stage wrote gave 279.0 and 111.5 ps. With the via resistances of the kit's wire values the
extraction gives run 040's figures, and every figure above comes from it.

Only the func mode was measured. The shift mode's arrivals were not, nor was the sign-off's own
reading compared layout by layout, though its report carries the mean arrival too (run 043 gives
it for release 1.8). The measure is ``make clock-arrival`` (with ``ECO=`` on an ECO's layout).
