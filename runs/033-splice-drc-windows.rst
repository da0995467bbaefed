Run 033: DRC windows of release 1.5's splice
============================================

Release 1.5 (run 031) moves 13 output branches onto their input nets, and the splice draws the
wires of that change itself. These are 12 jogs on M2 to M4, and the cut ends left where a branch, a
D pin's old net or a spare's tie wire was taken off. The router did not draw these shapes, and it
checks them only by the technology LEF's rules, which leave out some of the kit's (M4.S.3 to
M4.S.5, for example). The sign-off's DRC is their check against the kit's deck. On ASAP7 that DRC
runs the rule deck on a draw of windows. The die is cut into 20 x 17 squares of 9.95 x 9.80 um, and
the deck runs on 68 of the 340, drawn with more weight on squares that hold more signal wire.
``--seed`` draws another set. Run 031 did not record which squares its draw took, so we mapped
every jog and cut end to its square and drew again until each one lay in a checked square.

The final DEF and GDS are those of run 031 (SHA-256 466e6595... and 1cf8d41b...), and every draw
read them through the build's ``latest`` links.

Items and windows
-----------------

``scripts/splice_windows.py`` takes the jogs from the splice's table (``splice.tsv``) and checks
that each of their paths is in the splice's wire file (``splice.tcl``) on the input net. A cut end
is a place where a path that the splice removed met a path that stays, either on the spliced net
or on the input net that took its branch. The removed paths are found by comparing the wire file
with the connection stage's DEF, which the splice read. The three branch wires that the splice
cut back to their jogs count as cut ends too (``cut back`` below). That gives 12 jogs and 35 cut
ends on 22 spliced nets, one on each net's kept side and one on each moved branch.

The windows of a draw are read from its DRC folder. Each window file holds every shape that reaches
its window, whole, and the tap nearest to it (32 shapes here), so the window is the square that
all the other shapes touch. The script fails when a file can't be read, when no single square fits
a file, when the number of files differs from the report's note, and when its count of markers in
unjudged rules differs from the report's ``drc_stock_markers``. It was seen to fail on a truncated
window file, a table row with an extra field, a missing table, a report without the note and a
marker line with two coordinates. An item counts as checked when every square that its box touches
is checked in some draw. The jog of ``scan_out[4]`` reaches 3 nm past x = 149.20 um into the next
square, so it needs both.

.. code-block:: text

   python3 scripts/splice_windows.py \
     --splice-def build/spare/eco_ports/spare_connect/latest/spare_connect.def \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
     --table build/spare/eco_ports/eco_route/latest/splice.tsv \
     --wires build/spare/eco_ports/eco_route/latest/splice.tcl \
     --run 031=build/spare/eco_ports/signoff/full --run 1=build/p1_drc/seed_1 \
     --run 2=build/p1_drc/seed_2 --run 3=build/p1_drc/seed_3 --run 4=build/p1_drc/seed_4 \
     --run 13=build/p1_drc/seed_13 --out build/p1_drc/splice_windows.tsv

Run 031's draw held the four outputs at the east edge, square (19, 6), and the ID's cut ends in
(13, 1) and (14, 1). On that draw alone the script fails, and with the five further draws it
passes:

.. code-block:: text

   splice_windows: 3 cut backs, 32 cut ends, 12 jogs; 30 in no checked window: jog:port_net3465 ...
   splice_windows: 3 cut backs, 32 cut ends, 12 jogs; every one in a checked window of 6 draws

Squares are numbered by column and row from the die's lower left corner, so (14, 0) spans x 139.26
to 149.20 um and y 0 to 9.80 um. Draw 031 is the sign-off's own, and the others are seeds. Jogs
are given by their extent and cut ends by their centre. The ID rows are the nets that the ID change
cut: the old nets at the D pins of ``read_data[0]`` to ``[2]`` and the tie nets of the spares it
took.

=============  ========  =====================  =====  ==========================  ================  =============
Port           Item      Net                    Layer  x, y (um)                   Square            Draws
=============  ========  =====================  =====  ==========================  ================  =============
scan_out[3]    jog       ``port_net3465``       M3/M4  148.16-148.69, 2.78-3.15    (14, 0)           4
scan_out[4]    jog       ``net3550``            M3/M4  149.16-149.20, 2.54-2.66    (14, 0), (15, 0)  4 and 13
scan_out[0]    jog       ``net3548``            M3/M4  148.74-148.88, 2.44-2.66    (14, 0)           4
scan_out[1]    jog       ``net3556``            M3/M4  148.26-148.30, 2.25-2.36    (14, 0)           4
scan_out[7]    jog       ``port_net3469``       M2/M3  148.63-149.01, 3.00-3.03    (14, 0)           4
scan_out[5]    jog       ``port_net3467``       M2/M3  165.15-165.72, 8.74-8.77    (16, 0)           4
cfg_ack        jog       ``port_net3033``       M2/M3  138.98-139.01, 3.28-4.49    (13, 0)           3, 13
out_batch_end  jog       ``port_net3288``       M3/M4  194.56-196.44, 61.60-61.76  (19, 6)           031, 2, 4, 13
out_beat[0]    jog       ``port_net3289``       M3/M4  193.98-194.02, 60.57-60.71  (19, 6)           031, 2, 4, 13
out_beat[1]    jog       ``port_net3290``       M3/M4  194.70-194.74, 61.33-61.52  (19, 6)           031, 2, 4, 13
out_valid      jog       ``port_net3452``       M2/M3  195.18-196.43, 59.97-60.07  (19, 6)           031, 2, 4, 13
scan_out[6]    jog       ``port_net3468``       M3/M4  148.59-148.72, 2.92-2.96    (14, 0)           4
scan_out[3]    cut end   ``_01898_``            M3     148.176, 2.748              (14, 0)           4
scan_out[3]    cut end   ``port_net3465``       M4     148.180, 3.132              (14, 0)           4
scan_out[4]    cut back  ``net3550``            M4     149.184, 2.556              (14, 0)           4
scan_out[4]    cut end   ``_02390_``            M3     149.220, 2.478              (15, 0)           13
scan_out[0]    cut end   ``_03612_``            M3     148.752, 2.463              (14, 0)           4
scan_out[0]    cut end   ``net3548``            M4     148.748, 2.460              (14, 0)           4
scan_out[1]    cut back  ``net3556``            M4     148.284, 2.268              (14, 0)           4
scan_out[1]    cut end   ``_04898_``            M3     148.392, 2.208              (14, 0)           4
scan_out[7]    cut end   ``_06285_``            M3     149.004, 2.657              (14, 0)           4
scan_out[7]    cut end   ``port_net3469``       M3     149.004, 3.013              (14, 0)           4
scan_out[5]    cut end   ``_06632_``            M3     149.508, 2.478              (15, 0)           13
scan_out[5]    cut end   ``port_net3467``       M3     165.672, 8.755              (16, 0)           4
scan_out[2]    cut end   ``_07640_``            M3     148.644, 2.208              (14, 0)           4
scan_out[2]    cut end   ``net3549``            M4     148.648, 2.316              (14, 0)           4
scan_out[6]    cut end   ``u_acc._1406_``       M3     148.824, 2.748              (14, 0)           4
scan_out[6]    cut end   ``port_net3468``       M4     148.820, 2.940              (14, 0)           4
cfg_ack        cut end   ``cfg_ack``            M3     138.600, 2.316              (13, 0)           3, 13
cfg_ack        cut back  ``port_net3033``       M2     138.996, 4.473              (13, 0)           3, 13
out_batch_end  cut end   ``out_batch_end``      M2     196.639, 61.605             (19, 6)           031, 2, 4, 13
out_batch_end  cut end   ``port_net3288``       M3     194.580, 61.602             (19, 6)           031, 2, 4, 13
out_beat[0]    cut end   ``out_beat[0]``        M2     196.639, 60.705             (19, 6)           031, 2, 4, 13
out_beat[0]    cut end   ``port_net3289``       M2     194.007, 60.705             (19, 6)           031, 2, 4, 13
out_beat[1]    cut end   ``out_beat[1]``        M2     196.639, 61.335             (19, 6)           031, 2, 4, 13
out_beat[1]    cut end   ``port_net3290``       M3     194.724, 61.332             (19, 6)           031, 2, 4, 13
out_valid      cut end   ``out_valid``          M2     196.639, 59.985             (19, 6)           031, 2, 4, 13
out_valid      cut end   ``port_net3452``       M2     195.195, 59.985             (19, 6)           031, 2, 4, 13
ID             cut end   ``_25423_``            M2     135.462, 12.465             (13, 1)           031, 1, 3, 13
ID             cut end   ``eco_flag_q_1``       M2     137.022, 6.255              (13, 0)           3, 13
ID             cut end   ``eco_flag_q_2``       M2     136.969, 5.625              (13, 0)           3, 13
ID             cut end   ``spare_cfg44_high``   M2     138.067, 4.977              (13, 0)           3, 13
ID             cut end   ``spare_cfg44_low``    M2     136.701, 5.553              (13, 0)           3, 13
ID             cut end   ``spare_grid03_high``  M2     143.449, 9.873              (14, 1)           031, 1
ID             cut end   ``spare_regs39_low``   M2     142.155, 13.347             (14, 1)           031, 1
ID             cut end   ``spare_regs40_high``  M2     145.069, 11.529             (14, 1)           031, 1
ID             cut end   ``spare_regs40_low``   M2     142.263, 11.655             (14, 1)           031, 1
=============  ========  =====================  =====  ==========================  ================  =============

Draws
-----

Each further draw ran the DRC check only, on two cores and into its own folder, with two draws at
a time at most:

.. code-block:: text

   signoff run signoff/egc_spare_ports.toml --only drc --seed N -j 2 --out build/p1_drc/seed_N

Seeds 1 and 2 ran whole and drew none of the four squares of row 0 that were still open. Seeds 3
and 4 then took (13, 0), (14, 0) and (16, 0). Seeds 5 to 12 were stopped about two minutes in,
once their window files were written, since none of them drew (15, 0). They gave no verdict and
are not counted here. Seed 13 took (15, 0). Each whole draw took 1,295 to 1,401 s.

=======  ==================================  ====  ===============  ============  =============
Draw     Squares with splice items           DRC   Verdict          Judged rules  Stock markers
=======  ==================================  ====  ===============  ============  =============
031      (13, 1), (14, 1), (19, 6)           pass  SIGNOFF PASS     none          30,424
Seed 1   (13, 1), (14, 1)                    pass  SIGNOFF PARTIAL  none          30,864
Seed 2   (19, 6)                             pass  SIGNOFF PARTIAL  none          31,904
Seed 3   (13, 0), (13, 1)                    pass  SIGNOFF PARTIAL  none          30,553
Seed 4   (14, 0), (16, 0), (19, 6)           pass  SIGNOFF PARTIAL  none          30,032
Seed 13  (13, 0), (13, 1), (15, 0), (19, 6)  pass  SIGNOFF PARTIAL  none          29,833
=======  ==================================  ====  ===============  ============  =============

A seed's verdict is PARTIAL because ``--only`` leaves the other checks out. Its DRC line reads as
run 031's did:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1295 s
           note: the deck ran on 68 of the die's 340 windows; --seed draws others
           note: 29833 markers lie in 12 rules that stock blocks break too, and are not judged

Markers
-------

Every marker of the six draws lies in a rule that stock blocks break too, and the sign-off raised
no rule item in any of them. The twelve rules fall in the sign-off's stock classes. LIG.LISD.S.7,
LIG.S.4-5, M1.S.2 and V0.S.1 belong to the kit's cells and the vias onto their pins. M4.S.3 to
M4.S.5 and M5.S.5 are tip-to-tip and parallel-run rules that the technology LEF does not give the
router. The AUX.2 rules ask a via to be exactly as wide as the metal above it, which the via arrays
under the supply straps and some of the router's own vias are not.

================  ======  ======  ======  ======  ======  =======
Rule              031     Seed 1  Seed 2  Seed 3  Seed 4  Seed 13
================  ======  ======  ======  ======  ======  =======
LIG.LISD.S.7      148     120     134     106     150     86
LIG.S.4-5         4,740   4,735   4,914   4,583   4,463   4,735
M1.S.2            4,745   4,715   4,899   4,584   4,471   4,708
M4.S.3            32      28      27      25      20      31
M4.S.4            12      10      13      13      8       15
M4.S.5            1,128   1,125   1,214   1,113   1,085   1,112
M5.S.5            150     182     214     156     166     134
V0.S.1            73      69      87      53      85      60
V2.M3.AUX.2       4,173   4,257   4,242   4,224   4,111   4,275
V4.M5.AUX.2       9,044   8,976   9,078   9,380   8,986   8,650
V5.M6.AUX.2       5,564   5,960   6,542   5,677   5,860   5,577
V6.M7.AUX.2       615     687     540     639     627     450
Total             30,424  30,864  31,904  30,553  30,032  29,833
================  ======  ======  ======  ======  ======  =======

The script lists every marker within 0.5 um of an item's own shapes. None lies on a shape that the
splice drew. The closest marker of an M2, M3, M4, V2 or V3 rule is a V2.M3.AUX.2 of the VSS
strap's via array, 71 nm from scan_out[3]'s cut end on M3. The closest markers of all are on other
layers or in the cells below:

===========================  ===================  ========  ========================================
Item                         Marker, draws        Distance  What is there
===========================  ===================  ========  ========================================
scan_out[3] jog, M4 leg      V5.M6.AUX.2, 4       0 nm      V5 array of a VSS strap, x 148.22 to
                                                            148.30 um, above the leg
scan_out[3] cut end, M3      V4.M5.AUX.2, 4       42 nm     V4 of a VSS via stack beside it
out_valid jog and cut end    V5.M6.AUX.2, 031,    3 nm      V5 of ``clknet_leaf_0__10428_`` at
                             2, 4, 13                       x 195.17 um
scan_out[5] jog, M2          V5.M6.AUX.2, 4       28 nm     V5 of ``clknet_0__10404_`` at x 165.36 um
scan_out[2] cut end, M4      V5.M6.AUX.2, 4       37 nm     V5 of ``net3549``'s own stair to M6
spare_regs40_high, M2        LIG.LISD.S.7, 031,   7 nm      local interconnect of the cell below
                             1
cfg_ack jog, M3              LIG.S.4-5, 3, 13     75 nm     local interconnect of the cell below
spare_cfg44 cut ends, M2     M4.S.5, 3, 13        360 nm    M4 ends of ``spare_cfg44_low`` and
                                                            ``_09019_``, as in release 1.4
===========================  ===================  ========  ========================================

Distances are taken in plan from the marker's box to the item's shapes. The V4 and V5 markers lie
on layers that the frozen check found unchanged from release 1.4. No real violation was found at a
splice item.

What was not checked
--------------------

* The DRC checked 172 of the die's 340 squares over the six draws. The other 168 were not checked
  on this layout.
* Stock rules are not judged, so a splice shape that broke one of them would still pass. The
  listing of markers within 0.5 um above is our own look at that, not a check of the sign-off.
* The layout checked is the final one, after the router. Two jogs are not quite as the splice drew
  them. The router moved the M4 leg of scan_out[3]'s jog to M2 at y = 2.817 um with a VIA23 at
  each end, and took 21 nm and the VIA23 off the top of out_beat[0]'s M3 jog. Both stay in their
  squares. The other ten jogs are in the final DEF as drawn.
* The router's own joins of the 13 open nets, scan_out[2]'s among them (it has no jog), are not
  splice items and were not mapped.
* Seeds 5 to 12 were stopped once their windows were drawn, before the deck had finished. LVS
  and the other checks were not run again.
