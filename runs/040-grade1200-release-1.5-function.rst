Run 040: the 1.2 GHz grade at release 1.5's function
====================================================

This run lays out release 1.5's function at 833 ps on release 1.2's outline and signal pins, with
spare groups (``VARIANT=grade1200_spare``), and ends with a whole sign-off of
``signoff/egc_grade1200_spare.toml`` that passes every check. Most of the work went into hold.
Release 1.2 carried 1,781 hold cells, 607 of them unneeded on its routed wires, and a third of
them at SRAM inputs, so this layout chooses each SRAM's clock tap from global-route timing and
trims the hold cells on the routed wires to a 5 ps floor at FF.

.. code-block:: text

   make final VARIANT=grade1200_spare
   make signoff VARIANT=grade1200_spare SIGNOFF_ARGS=--record
   make breakdown leakage spare-reach VARIANT=grade1200_spare
   make correlation VARIANT=grade1200_spare CORRELATION_RUNS=func_SS CORRELATION_COUNT=all
   make liberty-compare VARIANT=grade1200_spare
   make lanes-check lanes-check-fault strap-check-fault ir-share-fault VARIANT=grade1200_spare
   make ports-proofs

Sources
-------

The variant synthesizes release 1.5's stacked copy (``build/eco_ports/src``) with the grade's
constraints, and the sign-off reads the copy's ``design_grade1200.json``. No patch of its own was
needed, since no path of any build below missed. ``make lanes-check`` passes (``4 lanes a pipe,
from build/eco_ports/src/rtl/egc_config_pkg.sv``) and fails on the derivative's synthesis:

.. code-block:: text

   lanes_check: FAIL: build/eco_lanes2/src/rtl/egc_config_pkg.sv sets LANES = 2
   lanes_check: FAIL: u_pipe0 has lanes [0, 1]

The function group of the sign-off passed on the copy at 833 ps before any layout: bench 16 of 16,
coverage 100% of lines and branches, and the mutant draw leaves survivors 1, 4, 22, 25 and 95,
release 1.5's five. ``make ports-proofs`` runs the five proofs on the copy (mutants 1, 3, 22, 25
and 95 in the frozen numbering) and all pass, mutant 25 in 23 min; the ten controls fail as they
must.

Settings
--------

``flow/settings_grade1200_spare.tcl`` sources the spare base's settings and then the grade's. Each
of them sources the derivative's again, so the order decides the grid: with the grade's last, the
M5 and M6 straps are 0.216 and 0.416 um and the Vt recovery keeps its 10 ps floor and 150 ps slew
bound. The placed-design check holds the strap widths for this variant, and on the spare base's
placement it fails as it must:

.. code-block:: text

   FAIL  M5 straps 0.216 um wide (33 straps, 33 of other widths 0.12)
   FAIL  M6 straps 0.416 um wide (60 straps, 60 of other widths 0.288)

The sign-off's configuration was to set ``ir_drop_pct`` to 1.67, but ``signoff validate`` refuses
it (``limits.ir_drop_pct is already set, to another value, by an included file``), since the
locked limits file sets 2.0 and a configuration cannot override what it includes. The bar stands
instead in ``scripts/ir_share_check.py``, which ``make signoff`` runs on the sign-off's report. It
fails on run 023's 1.71% and on an unreadable drop (``make ir-share-fault``).

First layout
------------

With the grade's flow as it stood (tree builder's SRAM taps two stages above the nearest leaf, the
routed trim with its 10 ps guard), the first layout closed at +21.4 ps setup in the flow with
1,438 hold cells: 483 at SRAM inputs, 931 on other functional paths and 24 on shift paths. The
breakdown found 663 of them unneeded on placement estimates.

SRAM clock taps
---------------

``flow/sram_taps.tcl`` runs after the scan reorder. It routes the design globally and hangs each
macro's clock buffer in turn from every tree net between the leaf nearest the macro's pin and the
root, all macros at one level together, since their inputs and read paths do not meet. At each
level it times setup at SS on the macro's inputs and on the paths from its clock pin, and the hold
shortfall at FF below the 5 ps margin on both (``taps.tsv``). Before repair, on global routes:

============================  =========  ===============  ============  ======================
Macro                         Level      Input setup ps   Read setup    Input hold short, ps
============================  =========  ===============  ============  ======================
``u_egress.u_ring0``          2 (was)    68.0             420.5         10.9
``u_egress.u_ring0``          3 (kept)   31.4             448.3         0.0
``u_sort.u_runs0``            2 (kept)   23.9             409.4         0.0
``u_sort.u_runs0``            3          -3.8             442.0         0.0
``u_sort.u_runs1``            1          58.2             376.2         2,546.1
``u_sort.u_runs1``            2 (kept)   29.0             410.5         101.2
``u_sort.u_runs1``            3          7.1              435.5         0.0
============================  =========  ===============  ============  ======================

A level up takes 22 to 37 ps of setup from the inputs, and the read data gains about as much. The level kept has the least shortfall among those that leave at
least the floor of setup, or the best setup where none does. With a floor of 30 ps the runs
macros fell back a level, since ``u_sort.u_runs1`` reads 29.0 ps at its own level, and took 2,546
ps of shortfall. The floor is now 20 ps, what the rest of the block ends with in the flow, so no
SRAM input becomes the worst path. Three macros moved a level earlier (both output rings and
parking SRAM 0), one a level later (parking SRAM 3, which has no shortfall at either), and four
stayed. ``u_sort.u_runs1`` keeps 101 ps of shortfall at its level, on write-data paths from the
sort's flops whose data path (57.6 ps) is shorter than the macro's 58 ps hold requirement, so no
tap reachable within the floor mends them.

Routed hold trim
----------------

``flow/hold_trim.tcl`` runs after the routed ECO, on its extracted wires. A hold cell comes out
when the hold slack through it, less its own delay, keeps 5 ps at FF, judged one at a time,
those at SRAM inputs included. The merged nets are routed and extracted. ``flow/hold_restore.tcl``
then runs in rounds, a session each: it times every endpoint at FF on the last wires, puts back at
its place and under its name every cell taken out that lay on the worst path of an endpoint under
5 ps, and routes and extracts again, until a round finds nothing to put back.

.. code-block:: text

   hold cells taken out on extracted wires: 1239, kept 660
   endpoints under 5 ps at FF: 55; cells to put back: 55; cells still out: 1239
   endpoints under 5 ps at FF: 0; cells to put back: 0; cells still out: 1184

The 55 endpoints were all ingress data and index flops fed from ``in_*``, which fell to -1.3 ps
once their port nets were routed without the cell. The first layout with the trim and the taps
had 767 hold cells; the one signed off here has 715.

==========================================  ==================  ==================
Hold cells (``make breakdown``)             Release 1.2         Release 1.7
==========================================  ==================  ==================
At SRAM inputs                              599                 142
Other functional paths                      1,157               568
  of them from input ports                  481                 445
Shift paths                                 25                  5
All                                         1,781               715
Found unneeded on placement estimates       607                 80
==========================================  ==================  ==================

Those left have three causes. The input ports keep their cells because their budgets give a
minimum input delay of 0 against a clock that reaches the flops about 25 ps later at FF; that is
the ports' budget and no layout change removes it. At ``u_sort.u_runs1`` 126 write-data inputs
have a data path shorter than the hold requirement. The rest repair skew between tree branches,
mostly from the parking map to the gather and inside the egress. The 80 that the breakdown still
calls unneeded are judged on placement estimates; on the routed wires the trim kept them.

Clock arrival
-------------

The first layouts' mean arrival at the registers was 263.8, 197.8 and 160.7 ps (core_clk, SS, TT,
FF) and 93.1, 67.4 and 53.3 ps (cfg_clk), against release 1.2's 285.3, 214.2, 174.4 and 118.9,
85.8, 67.2 ps. The new tree has fewer levels above its leaves. ``clock_root_stages`` puts one
buffer between each clock port and its tree's root buffer. Two BUFx8 stages on cfg_clk overshot
(133.7 ps at SS, 14.8 ps over). With one BUFx16f on core_clk and one BUFx8 on cfg_clk:

=========  ==========================  ==========================  ====================
Clock      Release 1.2 (SS, TT, FF)    Release 1.7                 Difference
=========  ==========================  ==========================  ====================
core_clk   285.3, 214.2, 174.4 ps      282.4, 211.7, 172.0 ps      -2.9, -2.5, -2.4 ps
cfg_clk    118.9, 85.8, 67.2 ps        111.0, 80.9, 64.2 ps        -7.9, -4.9, -3.0 ps
=========  ==========================  ==========================  ====================

A stage common to every register moves no path inside the block, but the repairs after it did
not come out the same. With the stages, three builds ended the flow at +23.4, +26.9 (core_clk
alone) and +6.2 ps (two cfg_clk stages) against +29.9 ps without, each with its repair starting
from the same placement. The one signed off here reads +29.3 ps at the sign-off.

Spare groups
------------

The spare stage places 45 groups where the spare base has 46. Its grid points are fixed by the
core, and a point in one of the accumulator file's 10 um bins is left out. On this placement the
file covers one more grid point than on the spare base, so the grid has 38 groups. A trial that
moved such points up to 7.5 um off the file gave 47 grid groups, 8 more than the spare base's,
since the spare base also lost points to its file, and was not kept. Every spare rule of the
placed-design check passes, and ``make spare-check-fault`` fails as it must.

``make spare-reach VARIANT=grade1200_spare`` gives the distance from each register to the
nearest free spare flop on its clock and to the nearest free NAND2, NOR2, INV, AOI21 or OAI21, in
um, centre to centre:

==============================  =========  ============  ===========  ============  ===========
Unit                            Registers  Flop, median  Flop, worst  Gate, median  Gate, worst
==============================  =========  ============  ===========  ============  ===========
u_regs                          176        6.9           13.6         4.4           10.7
u_cfg                           86         3.4           9.8          2.9           6.2
u_ingress                       502        5.2           44.7         4.9           45.4
u_sort                          2,514      5.6           10.5         4.8           9.5
u_egress                        3,723      10.7          54.2         9.7           49.5
u_acc                           2,082      29.2          52.2         28.5          49.0
all registers                   11,169     9.9           54.2         8.5           49.5
==============================  =========  ============  ===========  ============  ===========

The accumulator file's bins hold no spares by rule, so its registers lie farthest from them.

The Vt recovery keeps 100 ps of setup at SS on the register block's endpoints, except these,
which had less before it and keep what they had: ``lookups[31]`` +36.1 ps, ``lookups[30]``
+41.5 ps, ``nonfinite[31]`` +50.2 ps and ``rows[31]`` +62.2 ps (flow's reading, after recovery).

Results
-------

==============================================  ===================  ===================  ==================
Figure                                          Release 1.2 (023)    Release 1.5 (031)    Release 1.7 (040)
==============================================  ===================  ===================  ==================
Die                                             33,141 um2           33,141 um2           33,141 um2
Core                                            31,580 um2           31,580 um2           31,580 um2
Utilization, taps and fill aside                51.5%                52.5%                51.3% (spares 0.49)
Placed cells, taps and fill aside               44,116               45,763               43,827
Cells after synthesis                           39,225               39,128               39,363
Setup slack, func SS / shift SS                 +30.4 / +273.9 ps    +36.2 / +241.9 ps    +29.3 / +260.8 ps
Hold slack, FF                                  +9.4 ps              +10.8 ps             +5.2 ps
Static IR drop, VDD / VSS                       1.46% / 1.41%        1.54% / 1.49%        1.41% / 1.40%
Vt mix, LVT / SLVT / RVT                        38.7 / 1.1 / 60.2%   37.6 / 0.9 / 61.5%   41.8 / 1.0 / 57.2%
Port-register skew, core_clk SS                 14.3 ps              14.9 ps              9.4 ps
Accumulator file peak bin, final                67.6%                68.9%                67.7%
Power at TT on the workload                     65.46 mW             57.45 mW (941 ps)    64.18 mW
Clock tree power (sign-off)                     5.25 mW                                   4.56 mW
==============================================  ===================  ===================  ==================

The sign-off's whole report is in ``runs/040-signoff-report.txt``. In short:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS egc_grade1200_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record
   VDD: 1.413% of the supply (within 1.67%)
   VSS: 1.397% of the supply (within 1.67%)
   ir_share_check: ok: every rail within 1.67%

The record was written with ``--record`` in this run, so it was not compared. Beside the
sign-off, ``make signoff`` passed the abstract pin check (439 signal pins equal to
``views/grade1200/egc.lef``), the port driver check on the final DEF, the scan shift through all
eight chains of the routed netlist with the 45 spare flops (11,214 flops), and the four-state
reset run. ``make checks`` passed on the placed layout and ``make final-checks`` on the final one
(file peak bin 67.7%). A layout identical to this one but for the names of the two root buffers
had passed the whole sign-off before with the same figures.

Cells by unit and kind (``scripts/unit_cells.py``, area in um2):

==============================  ==================  ==================  ==================
Group                           Release 1.2         Release 1.5         Release 1.7
==============================  ==================  ==================  ==================
Registers                       11,134 (4,058.5)    11,168 (4,070.8)    11,169 (4,071.5)
Accumulator file logic          2,135 (293.3)       2,148 (296.3)       2,143 (295.1)
Other logic                     25,769 (2,538.1)    25,648 (2,528.3)    25,777 (2,535.0)
Clock gates and tree            955 (232.3)         961 (236.2)         982 (187.1)
Hold buffers                    1,781 (116.1)       2,618 (168.4)       715 (49.1)
Setup and slew repair           1,905 (171.5)       2,093 (180.1)       1,929 (174.4)
Port buffers                    437 (31.9)          437 (31.9)          437 (31.9)
Spare cells                     0                   690 (71.8)          675 (70.2)
All                             44,116 (7,441.7)    45,763 (7,583.7)    43,827 (7,414.2)
==============================  ==================  ==================  ==================

Leakage (``make leakage``) in mW, with the SRAMs' typical 1.03 mW at every corner, so the totals
are estimates: 1.454, 1.076 and 1.056 at SS, TT and FF, against release 1.2's 1.457, 1.076 and
1.056. The breakdown puts the clock tree at 4.58 mW (release 1.2, 5.21 mW) and the hold cells at
0.14 mW (0.40 mW).

Flow against sign-off
---------------------

``make correlation CORRELATION_RUNS=func_SS CORRELATION_COUNT=all`` times every endpoint of the
sign-off's func SS run in the flow. The first pass read 15 register block endpoints up to 248 ps
optimistic: ``flow/correlate.tcl`` took the first path that the timer returned for an endpoint,
and an endpoint that both clocks reach has one in each clock's group. It now takes the worst.

.. code-block:: text

   run        check  ends  flow worst  sign-off worst  mean diff  largest diff over 10 ps of them ports
   func_SS    setup  24026        23.4            29.3       -3.4         -42.3        860           206
   func_SS    hold   24022        24.9            22.1        1.4         -37.1        374           206

Of the 23,820 register and SRAM endpoints, every one with less than 57.5 ps of setup slack at the
sign-off reads within 10 ps. Beyond 10 ps are 648 register inputs and 6 write-data pins of the
output rings, the flow 10.1 to 20.9 ps pessimistic, all with 57.5 ps or more, and one scan input
of the accumulator file 10.1 ps optimistic at 179 ps. Most of them (587) start in ``u_gather``
and end in ``u_egress``, the longest wires of the block, and the difference grows with the wire on
the path. The extractions were not compared net by net. For hold at SS, 168 register inputs read
10.0 to 19.7 ps optimistic in the flow, all with 84.6 ps or more. The 206 output ports read 14.7
to 42.3 ps pessimistic in the flow, as since run 009. The worst SRAM write-data pin of release 1.2
(J3, 19.1 ps) has no counterpart here.

Liberty models
--------------

``make liberty-compare VARIANT=grade1200_spare`` on the views written with ``liberty_flat_latency``:

.. code-block:: text

   run           paths  untimed  worst difference                   worst inside  outside
   func_slow       878        4  +6.96 (out_ready setup)                    1.34        1
   func_fast       878        4  +3.68 (out_ready setup)                    3.68        0
   shift_slow      878        4  +6.96 (out_ready setup)                    1.34        1
   shift_fast      878        4  +3.68 (out_ready setup)                    3.68        0

Every output, the reset checks and the clock insertion delays agree within 1.34 ps at SS. The
model reads ``out_ready`` setup 6.96 ps optimistic at SS, as it read 6.1 ps on release 1.2 in run
039; the cause lies in the model writer and was not traced, and the target still exits with an
error on it.

What failed or was not checked
------------------------------

* A setup floor of 30 ps for the taps left both runs SRAMs a level late with 2,546 ps of hold
  shortfall; the floor is 20 ps.
* The root stages cost the repairs a few ps of setup in the flow on three builds, which we read as
  the repairs' spread from one start to the next and did not trace further.
* The spare base's 46 groups were not matched; 45 stand here (Spare groups).
* Hold at FF ends at +5.2 ps at the sign-off, against release 1.2's +9.4 ps, since the trim's
  floor is 5 ps in the flow.
* The DRC of the sign-off checked its own draw of windows; the further draws of release 1.7 are
  in run 038.
* The breakdown's power and hold tables rest on the workload run without cell delays and on the
  SRAMs' typical-only views.
