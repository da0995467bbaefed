Run 034: the 190 ps table point of release 1.5's output models
================================================================

The integration notes gave the falling clock to output of ``out_beat[1]`` and ``out_batch_end``
at SS a change of 190 ps between release 1.4's and release 1.5's Liberty models, while flat
timing moved those ports by 16 ps (run 031). The figure comes from ``make eco-liberty-diff``:

.. code-block:: text

   == func_slow
      189.73  out_batch_end from core_clk (rising_edge, cell_fall)
      189.69  out_beat[1] from core_clk (rising_edge, cell_fall)

``scripts/liberty_diff.py`` pairs the values of two tables in the order they are written, and
skips a pair only when the counts differ. The early tables of these arcs (the groups with an
``sdf_cond``) hold 30 values in both models, but release 1.4 writes 6 clock slews by 5 loads and
release 1.5 writes 5 slews by 6 loads. The sixth value of each is a different point:

===========  ==========  ============================  =================  ===============
Model        Slew index  Load index                    ``out_batch_end``  ``out_beat[1]``
===========  ==========  ============================  =================  ===============
Release 1.4  1, 20 ps    0, 2.8864 fF (3.1252 fF on    385.14 ps          386.92 ps
                         ``out_beat[1]``)
Release 1.5  0, 0 ps     5, 92.16 fF                   574.87 ps          576.61 ps
===========  ==========  ============================  =================  ===============

So no point of the tables differs by 190 ps. A load index is the whole capacitance that the pin
drives, its own capacitance included, and that stands for the block's port net: 2.89 fF on
release 1.4, where the port net also carried the moved loads, and 0.16 fF on release 1.5. For the
same load on the port, release 1.5's falling clock to output is 10 to 13 ps later than release
1.4's at SS and 5 to 7 ps at FF.

How it was timed
----------------

``make liberty-compare-point`` times one point of the tables in the small top of ``make
liberty-compare``, func mode at SS, on the routed netlist with its SPEF and on the model. It puts
``LOAD`` on the ports in ``LOAD_PORTS`` (``out_beat[1]`` and ``out_batch_end`` by default), drives
the clock ports with ``CLOCK_SLEW`` in place of the BUFx2, takes the other edge out at those ports
with a false path when ``EDGE`` is given, and sets the global derates to 1, so that the model top
reads the table itself. ``scripts/liberty_compare.py point`` prints the model's value at the same
point, with the pin's capacitance added as the timer adds it (the low end of its range for early
times). It matched the model top's arrivals to 0.01 ps in every case. The comparison then
covers the named ports alone.

We timed the two points of the table above: 92 fF on the port with a 0 ps clock slew (release
1.5's index 5, 92.16 fF with its pin) and no load with a 20 ps slew (release 1.4's index 0). The
views are those of the final layouts of release 1.4 (final DEF 0a619597...) and 1.5
(466e6595...). Their models equal ``views/spare_flag`` and ``views/spare_ports`` but for the
first line.

Results
-------

Falling clock to output at SS, late and early, in ps. The late figures are 675 ps less the setup
slack and the early ones the hold slack plus 240 ps, from the required times of these ports,
which are the same in every top.

==================================  =========  ===============  ===============  ===============
Layout, port                        Point      Model            Flat, small top  Flat, block as
                                                                                 top
==================================  =========  ===============  ===============  ===============
Release 1.4, ``out_batch_end``      0 ps,      582.68, 562.12   577.80, 558.43   582.00, 562.51
                                    92 fF
Release 1.4, ``out_beat[1]``        0 ps,      584.99, 564.02   579.72, 560.16   584.31, 564.62
                                    92 fF
Release 1.5, ``out_batch_end``      0 ps,      595.70, 574.88   590.97, 570.99   594.97, 574.87
                                    92 fF
Release 1.5, ``out_beat[1]``        0 ps,      598.17, 576.67   593.10, 572.43   597.45, 576.67
                                    92 fF
Release 1.4, ``out_batch_end``      20 ps,     405.08, 384.78   404.34, 384.87   404.80, 385.23
                                    0 fF
Release 1.4, ``out_beat[1]``        20 ps,     407.04, 386.31   406.29, 386.65   406.76, 387.01
                                    0 fF
Release 1.5, ``out_batch_end``      20 ps,     416.18, 395.46   415.44, 395.54   415.86, 395.84
                                    0 fF
Release 1.5, ``out_beat[1]``        20 ps,     418.35, 396.96   417.61, 397.04   418.03, 397.35
                                    0 fF
==================================  =========  ===============  ===============  ===============

With no load both models agree with their layouts within 0.75 ps. At 92 fF both read 4.7 to
5.3 ps later than the small top (late) and 3.7 to 4.2 ps later (early), and ``out_beat[1]``
setup falls just outside the 5 ps tolerance on both releases:

.. code-block:: text

   run           paths  untimed  worst difference                   worst inside  outside
   func_slow         4        0  -5.27 (out_beat[1] setup)                  4.88        1
   LIBERTY COMPARE FAILED (tolerance 5.0 ps)
   func_slow         4        0  -5.07 (out_beat[1] setup)                  4.72        1
   LIBERTY COMPARE FAILED (tolerance 5.0 ps)

The small top joins the SPEF's port nodes to the block's pins, so it times the port nets without
their resistance (run 019). That resistance is 119.5 ohm on ``out_batch_end``'s port net on
release 1.5, and with 92 fF behind it that wire's delay accounts for the difference.
Timed by hand with the block itself as the top, its SPEF read whole and the same constraints,
every figure is within 0.73 ps of the model's. Both models were right at both points, and
release 1.4's model did not miss flat timing there. Between the releases, the late arrival of
``out_batch_end`` moved by 13.0 ps at 92 fF and 11.1 ps at no load in the models, and by 13.0
and 11.1 ps flat with the block as the top.

The integration notes now give the 10 to 13 ps at SS and 5 to 7 ps at FF for these two ports
and say where the 190 ps comes from.

Commands, each with ``LIBERTY_COMPARE_DIR`` set to a folder of its own so that the release's
own comparison stays as it is, 3 to 4 s each with 4 threads:

.. code-block:: text

   make liberty-compare-point VARIANT=spare VIEWS_DIR=build/spare/eco_flag/views/139279dacdf0 LOAD=92 CLOCK_SLEW=0 EDGE=fall
   make liberty-compare-point VARIANT=spare VIEWS_DIR=build/spare/eco_flag/views/139279dacdf0 LOAD=0 CLOCK_SLEW=20 EDGE=fall
   make liberty-compare-point VARIANT=spare VIEWS_DIR=build/spare/eco_ports/views/4d3fe44988fa LOAD=92 CLOCK_SLEW=0 EDGE=fall
   make liberty-compare-point VARIANT=spare VIEWS_DIR=build/spare/eco_ports/views/4d3fe44988fa LOAD=0 CLOCK_SLEW=20 EDGE=fall

The target stops without ``LOAD`` or ``CLOCK_SLEW``, and when the mode's constraints have no
``set_driving_cell`` on ``[all_inputs]`` to take off the clocks (tried by hand on a copy without
it). A port that the block lacks makes the comparison fail.

What was not checked
--------------------

Only func mode at SS and the falling edge were timed at these points. The FF figures above come
from the models' tables alone. The block-as-top timing was done by hand and is not part of the
target. The other figures of the list in the integration notes came from the same pairing of
values by order, and were not checked against flat timing here.

Comparison fixed
----------------

``scripts/liberty_diff.py`` now reads every table with its own index vectors (the table's or its
template's) and compares two tables at the same index values. Where the grids differ, it takes
the points of both grids inside the range that both cover and reads each table there,
interpolating bilinearly between its own points. The difference of two such tables is bilinear
in every cell of the merged grid, so its largest value lies on one of those points. A point of
one table outside the other's range is listed as not compared, and nothing is extrapolated. Each
line gives release 1.5 less release 1.4 with its sign, the slew and load of the largest
difference, both values there, the size of the merged grid and which model was interpolated.

The load index also counts the pin's own capacitance, which fell from 1.0 to 13.0 fF to 0.16 to
0.45 fF on the 13 outputs. At equal indices ``scan_out[6]`` reads 49.5 ps later at SS, because
11.52 fF is 3.3 fF on release 1.4's port and 11.1 fF on release 1.5's. With ``--port-load`` the
script takes each load index less the pin capacitance that the timer adds (the low end of the
edge's range for early tables), so both models are read at the same load on the port, and ``make
eco-liberty-diff`` now passes it. Release 1.4's tables of these ports end at 79 to 92 fF on the
port, and its early tables start up to 0.66 fF above a bare port, so those ends are not
compared.

From ``build/spare/eco_ports/liberty_diff.txt``:

.. code-block:: text

   == func_slow
   2580 tables compared, 95 differ by more than 5.0, 0 in one model only, 0 not comparable, 116 compared on different index points
        +28.55  scan_out[6] from core_clk (rising_edge, late, cell_rise) at slew 80 ps, port load 11.0734 fF, 477.87 to 506.42; 5 x 7 points, base interpolated
                not compared: changed points at port load 91.7134 fF, outside the base's 0 to 83.9043 fF
        +13.15  out_batch_end from core_clk (rising_edge, late, cell_fall) at slew 0 ps, port load 5.597 fF, 411.70 to 424.85; 5 x 9 points, base interpolated
   == func_fast
   2580 tables compared, 85 differ by more than 5.0, 0 in one model only, 0 not comparable, 117 compared on different index points

``scripts/liberty_compare.py point`` reads the same figures from the models on its own: 29.08 ps
for ``scan_out[3]`` rising at SS (0 ps, 11.22 fF), 17.17 ps for ``scan_out[1]`` falling at FF
(0 ps, 5.56 fF) and -322.10 ps for ``cfg_rdata[20]`` falling at SS (80 ps, 91.94 fF). Release 1.4
against the spare base gives the same result as before: no table beyond 5 ps, the largest
0.68 ps on ``cfg_rdata[0]`` at SS.

Clock to output unless named, in ps, functional and shift mode alike. Before is the old script's
figure, unsigned. After is the largest difference of each of the arc's four tables (early and
late, rising and falling), from the smallest of the four to the largest:

==================================  ======  ===============  =============================
Arc                                 Corner  Before           After
==================================  ======  ===============  =============================
``out_beat[1]``, ``out_batch_end``  SS      189.7 (falling)  +12.9 to +15.3
``out_beat[1]``, ``out_batch_end``  FF      8.6 to 9.6       +5.7 to +6.6
``out_beat[0]``                     SS      not compared     +6.7 to +7.8
``out_beat[0]``                     FF      6.3 to 6.9       +2.9 to +3.8, inside 5 ps
``cfg_ack``                         SS      10.2 to 13.6     +7.3 to +9.5
``cfg_ack``                         FF      5.5 to 6.5       +3.8 to +4.5, inside 5 ps
``scan_out[7]``                     SS      5.8 to 6.8       +4.5 to +5.5
``scan_out[7]``                     FF      3.2 to 16.9      +2.2 to +2.9, inside 5 ps
``scan_out[3]``, ``scan_out[6]``    SS      not compared     +27.1 to +29.1
``scan_out[3]``, ``scan_out[6]``    FF      22.4 to 23.5     +14.2 to +16.7
``scan_out[1]``, ``scan_out[4]``    SS      not compared     +10.5 to +15.4
``scan_out[1]``, ``scan_out[4]``    FF      not compared     +11.9 to +17.2
``scan_out[0]``                     SS      not compared     -4.2 to +5.1
``scan_out[0]``                     FF      not compared     +7.0 to +11.2
``out_valid``                       SS      not compared     +17.0 to +19.5
``out_valid``                       FF      not compared     +7.7 to +8.7
``cfg_rdata[20]``                   SS      not compared     -25.3 to -322.1
``cfg_rdata[20]``                   FF      135.1 (rising)   -11.5 to -129.8
Output transition, 12 outputs       SS      not compared     up to -76.8 (``scan_out[4]``)
Output transition, 11 outputs       FF      not compared     up to -36.3 (``scan_out[4]``)
==================================  ======  ===============  =============================

The setup check of ``out_ready`` and the minimum periods kept their figures. The integration
notes now list every arc beyond 5 ps from the fixed comparison. ``make liberty-diff-fault``
checks the script on three small models in ``tests/cases``: a base, a copy with one more load
point whose clock to output is 6 ps off at 40 ps and 8 fF on the port, and the same planes on a
2 by 3 grid in place of 3 by 2, with 0.5 fF of pin capacitance in place of 2 fF and a load point
beyond the base's range. The target fails unless the step is the one table beyond 5 ps at that
point, the new grid shows nothing beyond 5 ps and names its point beyond the base, and the same
grid at equal load indices reads the 6 ps that 1.5 fF of pin capacitance gives:

.. code-block:: text

   4 tables compared, 1 differ by more than 5.0, 0 in one model only, 0 not comparable, 1 compared on different index points
         +6.00  out from clk (rising_edge, late, cell_rise) at slew 40 ps, port load 8 fF, 152.00 to 158.00; 3 x 3 points, base interpolated
   4 tables compared, 0 differ by more than 5.0, 0 in one model only, 0 not comparable, 2 compared on different index points
                not compared: changed points at port load 24 fF, outside the base's 0 to 16 fF
   LIBERTY DIFF FAULT PASS

It failed, as it must, with the old script (which has no ``--port-load``, and without it reads
nothing beyond 5 ps on the step and 81 ps on the new grid) and with three altered copies kept
outside the repository: one that compares on the base's grid alone and misses the step, one that
leaves out the pin capacitance, and one that takes the whole of both ranges and names no point
beyond the base. The target is defined with the ECO targets, so it runs as ``make
liberty-diff-fault VARIANT=spare ECO=ports`` (about 2 s).

The figures above come from the models' tables alone. Flat timing was done only at the two
points of run 034. The release 1.3 list of the integration notes came from the same script and
was not redone here.
