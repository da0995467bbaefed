# Poplar-EGC

Poplar-EGC is the embedding-gradient coalescer of a recommendation training accelerator, one
flat block (`egc`) on ASAP7 at 1.0625 GHz (941 ps). It takes the gradient rows of one
embedding-table shard in batches of up to 128 lookups, sorts each batch by row index, adds the
gradients of lookups that share a row in FP32, and streams one BF16 row per distinct index to the
sparse-update engine. The die carries 32 copies. Releases 1.4 and 1.5 hold 45,763 placed cells,
the two-lane derivative of release 1.6 holds 40,600 and the 1.2 GHz grade of release 1.7 holds
43,827, each with eight SRAM macros (six 256x128 for parking and the output ring, two 64x256 for
the sort). Release 1.8 revises those three layouts in metal alone.

<img src="runs/egc_layout_grade1200_spare.png" alt="Routed layout of egc, release 1.7, the 1.2 GHz grade at release 1.5's function" width="400">

Release 1.8 is commit 8f31f14, a metal-only revision of each layout of release 1.5's function
(`ECO=status` with `VARIANT=spare`, `lanes2` and `grade1200_spare`, on the layouts of releases 1.5,
1.6 and 1.7). STATUS bit 1 (busy) is read from one spare flop, so that it changes on the same edges
as bits 0 and 2. Before, it led them by one cycle, and a STATUS read at the step's last row could
show busy 0 with a non-finite row not yet counted. ID reads 0x45474305 on all three, which tells a
host that the build carries the fix (`doc/interface.rst`, Register map). Each revision takes 5 to
7 spare gates and one spare flop and moves one to three pins; no cell is added, removed, resized
or moved. The change is worked out on each layout's routed netlist and proved step by step
(`scripts/spare_rewire.py`), the patches are in `eco/status/`, and the testbench's registers run
reads STATUS at every edge around both handshakes, which fails on the RTL of releases 1.5 and 1.6
(`make status-edges-fault`). The benches of release 1.8 hold `core_rst_n` for 16 core_clk cycles,
the minimum that the specification now gives for every release. `make release VARIANT=... ECO=status`
builds, checks and signs off each with `signoff/egc_spare_status.toml`,
`signoff/egc_lanes2_status.toml` and `signoff/egc_grade1200_spare_status.toml` and the locked
limits of the layout it revises. All three ended SIGNOFF PASS (run 043), and the release run
(run 044) did them from a clean checkout at the release bars. The hand-off views are in
`build/VARIANT/eco_status/handoff`.

Release 1.7 is commit cb42fc3, the 1.2 GHz grade's next tape-out (`VARIANT=grade1200_spare`): release 1.5's
function (ID 0x45474304, NONFINITE, STATUS bit 2, LANES = 4) at 833 ps, laid out anew on release
1.2's outline with release 1.2's signal pins and 45 spare groups, so that the faster product can
take a metal fix too. It synthesizes release 1.5's stacked copy of the sources with the grade's
constraints (`make lanes-check` holds it to four lanes), keeps the grade's grid and Vt floors, and
gives every output a driver of its own. Its hold is fixed at the cause: each SRAM's clock tap is
chosen on global routes by weighing setup at SS on the macro's inputs and read data against hold
at FF (`flow/sram_taps.tcl`), and after the routed ECO every hold cell that the extracted wires
do not need comes out and is put back only where its endpoint then falls under 5 ps at FF
(`flow/hold_trim.tcl`, `flow/hold_restore.tcl`). It has 715 hold cells against release 1.2's
1,781. A buffer ahead of each clock tree's root keeps the mean clock arrival within 8 ps of release
1.2's. `make release VARIANT=grade1200_spare` builds, checks and signs it off with
`signoff/egc_grade1200_spare.toml` and the locked `signoff/egc_grade1200_spare.limits.toml`; its
sign-off ended SIGNOFF PASS (run 040), and the release run (run 041) did it from a clean checkout
at the release bars. The hand-off views, with the list of spare cells, are in
`build/grade1200_spare/handoff`. The sign-off's configuration cannot set a lower bar on a limit that
its locked file already sets, so the static drop is held to release 1.1's 1.67 points a rail by
`scripts/ir_share_check.py` on the sign-off's report, which `make signoff` runs. The commits from
cb42fc3 to e7df635 add the release run's record, run 038's DRC draws with `scripts/drc_windows.py`,
and documents; no file that the layout or the sign-off of any release reads was changed by them.

Release 1.6 is commit cdeb162, the two-lane derivative (`VARIANT=lanes2`): release 1.5's function
at LANES = 2, laid out anew on an outline of its own for a shard whose lookups arrive at no more
than one every 8 cycles. ID reads 0x45474304 and LANES reads 2, and a batch of 128 lookups takes
1,024 cycles. The patch set `eco/lanes2/` sets LANES in a copy of its own, stacked after those of
releases 1.3 to 1.5, and the variant synthesizes that copy (`make lanes-check` holds the package
and the netlist to two lanes). The die is 195.912 x 163.89 um (32,108 um2, 3.1% under release
1.1), with release 1.5's pins spread over the new edges, every output on its own driver, 46 spare
groups and the register block's setup kept for metal fixes. `make release VARIANT=lanes2` builds,
checks and signs it off with `signoff/egc_lanes2.toml` and the locked
`signoff/egc_lanes2.limits.toml`. Its sign-off ended SIGNOFF PASS (run 035), and the release run
(run 037) did it from a clean checkout at the release bars. The hand-off views, with the list of
spare cells, are in `build/lanes2/handoff`.

Release 1.5 is commit 31e2ee5, a second metal-only ECO on release 1.4's layout (`VARIANT=spare
ECO=ports`). It gives every output port a driver of its own: on release 1.4, 13 outputs shared
their port buffer's net with 19 loads inside the block, so the top's load on those pins entered the block's
internal timing and the Liberty model missed `cfg_rdata[20]` by 287 ps. Those loads now hang on
the net ahead of each port buffer, and ID reads 0x45474304 (seven more spare gates). No cell is
added, removed, resized or moved. The route keeps every wire that still serves its pins: each
moved branch keeps its wires and is joined to its new net by a short jog on M2 to M4
(`scripts/wire_splice.py`, `flow/eco_splice.tcl`), so only M1 to M4 and V1 to V3 change. The
patches in `eco/ports/` are applied after those of `eco/nonfinite/` and `eco/flag/` to a copy.
`make release VARIANT=spare ECO=ports` builds, checks and signs it off with
`signoff/egc_spare_ports.toml`. Its sign-off ended SIGNOFF PASS (run 031), with the held layers
M5 to M7 and V4 to V6 unchanged, and the release run (run 032) did it from a clean checkout at
the release bars. The hand-off views, with the list of spare cells still free, are in
`build/spare/eco_ports/handoff`.

Release 1.4 is commit d72fbe6, two layouts on release 1.1's outline and pins. The spare base
(`VARIANT=spare`) lays out release 1.3's function anew with 46 groups of spare cells (690 x1
cells, 0.95% of the cell area), so that a later fix can be made in metal alone, and its Vt
recovery keeps 100 ps of setup on the register block where such fixes land. Its first metal-only
ECO (`VARIANT=spare ECO=flag`) adds STATUS bit 2, `nonfinite_seen`, which tells the host in one
read whether any row of a training step had an infinity or a NaN, and ID 0x45474303. It takes 12
spare gates and one spare flop and adds, removes, resizes or moves no cell. The patches in
`eco/flag/` are applied after those of `eco/nonfinite/` to a copy, and the ECO's stages
(`scripts/spare_map.py`, `flow/spare_connect.tcl`) map the new logic onto the spares, connect
them and route the touched nets. `make release VARIANT=spare` and `make release VARIANT=spare
ECO=flag` build, check and sign off both with `signoff/egc_spare.toml` and
`signoff/egc_spare_flag.toml`. Both ended SIGNOFF PASS in runs 028 and 029, and the release run
(run 030) did both from a clean checkout at the release bars, with every recorded figure, final
DEF and GDS equal to runs 028 and 029. The hand-off views and their manifests are in
`build/spare/handoff` (with the list of spare cells) and `build/spare/eco_flag/handoff`.

Release 1.3 is commit 2d721ac. It adds NONFINITE (0x0024), the count of rows sent with an infinity or a NaN, which
mixed-precision training reads to skip an update step whose gradients overflowed, and ID
0x45474302. It is a functional ECO on the routed databases of releases 1.1 and 1.2, selected by
`ECO=nonfinite` with either variant: the frozen RTL, testbench and scripts stay as they are, the
patches in `eco/nonfinite/` are applied to a copy under the build tree, and the ECO's own stages
(`flow/eco_*.tcl`) copy the changed logic into the routed database without moving a pin, the
outline or any placed cell. `make release ECO=nonfinite` and `make release VARIANT=grade1200
ECO=nonfinite` build the base from a clean checkout, run the ECO and sign it off with
`signoff/egc_nonfinite.toml` and `signoff/egc_grade1200_nonfinite.toml`. Its release run (run
027) did both from a clean checkout and ended SIGNOFF PASS at the release bars twice, with every
recorded figure, final DEF and GDS equal to runs 025 and 026. The hand-off views and their
manifests are in `build/derivative/eco_nonfinite/handoff` and
`build/grade1200/eco_nonfinite/handoff`.

Release 1.1 is commit bbc4706: the derivative outline, the same frozen RTL and floorplan on a
core 849 um2 smaller per copy, at 51.1% utilization, with fewer hold cells and less power. Its
release run (run 021) rebuilt it from a clean checkout with `make release` and ended SIGNOFF PASS
at the release bars, with every recorded figure, the final DEF and the GDS equal to run 020's.
The hand-off views and their manifest are in `build/derivative/handoff`.

Release 1.2 is commit 2f49a61, the 1.2 GHz grade (`VARIANT=grade1200`): the same frozen RTL,
outline and signal pins as release 1.1, with `core_clk` at 833 ps, its own constraints, design
file, settings and sign-off configuration (`signoff/egc_grade1200.toml`). Its release run (run
024) rebuilt it from a clean checkout with `make release VARIANT=grade1200` and ended SIGNOFF
PASS at the release bars, with every recorded figure, the final DEF and the GDS equal to run
023's. The hand-off views are in `build/grade1200/handoff`. Release 1.1 stays the default build.

Release 1.0 is commit 9b37c0d, on the outline fixed at RTL freeze. It also builds at HEAD with
`VARIANT=freeze` (build tree `build/flow`, hand-off `build/handoff`, sign-off configuration
`signoff/egc.toml`), which gives release 1.0's final DEF unchanged.

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`,
the review findings in `doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`. Run records are under `runs/`.

## Release 1.8 against its targets and the layouts it revises

Each revision is held to the locked limits of the layout that it revises and to the goals of its
own [frozen] table (no cell added, removed, resized or moved; routes changed on at most twice the
nets that the connection touched). Figures are from run 043; the layouts' own figures (release
1.5 run 031, release 1.6 run 035, release 1.7 run 040) are in brackets where they differ. Power
rests on the SRAMs' typical-only views and is an estimate.

| Target | Bound | On release 1.5 | On release 1.6 | On release 1.7 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| ID, LANES | 0x45474305 | 0x45474305, 4 | 0x45474305, 2 | 0x45474305, 4 |
| STATUS read at every edge around the last row and the first beat | 0x2, 0x4 or 0x6; 0x0 or 0x3 | pass at 941 ps | pass at 941 ps | pass at 833 ps |
| The same reads on the layout's own RTL | fail | 0x0 and 0x2 at P+0 | 0x0 and 0x2 at P+0 | 0x0 and 0x2 at P+0 |
| Spares taken: gates, flops; pins moved | | 5, 1; 1 | 5, 1; 1 | 7, 1; 3 |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Nets rerouted | at most twice those touched | 12 of at most 24 | 15 of at most 30 | 21 of at most 42 |
| Setup at SS, func and shift | at least 0 | +36.2 ps, +242.0 ps (+241.9) | +43.5 ps, +228.9 ps (+228.4) | +29.3 ps, +249.4 ps (+260.8) |
| Hold at FF | at least 0 | +10.8 ps | +10.2 ps | +5.3 ps (+5.2) |
| Static IR drop, VDD | 1.67 points | 1.54% | 1.40% | 1.41% |
| Power at TT, own workload | | 57.45 mW | 52.34 mW | 64.18 mW |
| Mean clock arrival, core_clk SS, TT, FF | the layout's | 283.5, 212.9, 173.2 ps | 255.9, 192.9, 157.3 ps (193.0 at TT) | 282.6, 211.9, 172.2 ps (282.4, 211.7, 172.0) |
| Liberty arcs beyond 5 ps of the layout's | none | 0 (1.48 ps at most) | 0 (0.99 ps) | 0 (0.72 ps) |
| Router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Coverage; mutants all and control | 90%; 85% and 70% | 100%; 86.7% and 95% | 100%; 86.7% and 95% | 100%; 86.7% and 95% |

## Release 1.7 against its targets and release 1.2

Release 1.7 is held to its locked limits (`signoff/egc_grade1200_spare.limits.toml`: the grade's
833 ps and budgets, a cell ceiling of 96,000, a die of at most 33,141 um2 and every bench run at
LANES = 4) and to the plan's own bars. Figures are from run 040, the whole sign-off of
`signoff/egc_grade1200_spare.toml`, beside release 1.2 (run 023) and release 1.5 (run 031).
Power rests on the SRAMs' typical-only views and is an estimate.

| Target | Bound | Release 1.7 (run 040) | Release 1.2 (run 023) | Release 1.5 (run 031) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| ID, LANES | 0x45474304, 4 | 0x45474304, 4 | 0x45474301, 4 | 0x45474304, 4 |
| core_clk | 833 ps | 833 ps | 833 ps | 941 ps |
| Batch of 128 lookups | 512 cycles | 512 | 512 | 512 |
| Die | release 1.2's, at most 33,141 um2 | 198.936 x 166.59 um (33,141 um2) | the same | the same |
| Abstract signal pins | equal to release 1.2's | 439 equal | | 439 equal to release 1.1's |
| Utilization, spares apart | 51% to 53% | 51.3% of 14,444 um2, spares 70.2 um2 (0.49 points) | 51.5% | 52.5%, spares 71.8 um2 |
| Placed cells, taps and fill aside; after synthesis | at most 96,000 | 43,827; 39,363 | 44,116; 39,225 | 45,763; 39,128 |
| Setup at SS, func and shift | at least 0 | +29.3 ps, +260.8 ps | +30.4 ps, +273.9 ps | +36.2 ps, +241.9 ps |
| Hold at FF | at least 0 | +5.2 ps | +9.4 ps | +10.8 ps |
| Hold cells: SRAM inputs, other functional paths, shift paths | fewer than 1,781; about 1,200 | 715: 142, 568, 5 | 1,781: 599, 1,157, 25 | 2,618 |
| Register block endpoints at SS | 100 ps, or as found | all but four counter bits; those +36.1 to +62.2 ps, as found | not kept | +44.6 ps (`read_data[1]`) |
| Mean clock arrival, core_clk SS, TT, FF | within 15 ps of release 1.2's | 282.4, 211.7, 172.0 ps | 285.3, 214.2, 174.4 ps | 283.5, 212.8, 173.2 ps |
| Mean clock arrival, cfg_clk SS, TT, FF | within 15 ps of release 1.2's | 111.0, 80.9, 64.2 ps | 118.9, 85.8, 67.2 ps | 113.4, 82.5, 65.2 ps |
| Static IR drop per rail | 1.67 points (release 1.1's share of 2%) | 1.41% VDD, 1.40% VSS | 1.46%, 1.41% | 1.54%, 1.49% |
| M5 and M6 strap widths | release 1.2's | 0.216 and 0.416 um | 0.216 and 0.416 um | 0.12 and 0.288 um |
| SLVT share (LVT, RVT) | at most 35% | 1.0% (41.8%, 57.2%) | 1.1% (38.7%, 60.2%) | 0.9% |
| Port-register skew, core_clk | at most 41.6 ps | 9.4 ps | 14.3 ps | 14.9 ps |
| Output ports whose driver loads other pins | none | 0 | 0 | 0 |
| Liberty models against flat timing | within 5 ps; outputs, reset checks and insertion delays | all 206 outputs, the resets and the insertion delays within 1.4 ps; `out_ready` setup 7.0 ps at SS | resets 253.7 and 104.5 ps, insertion up to 15 ps off (run 039) | |
| Flow against sign-off, func SS, every register and SRAM pin | within 10 ps, or listed | 654 of 23,820 beyond, all with at least 57.5 ps of slack (run 040) | | |
| Register file peak bin | at most 70% | 67.7% | 67.6% | 68.9% |
| Spare groups | as on the spare base | 45 (675 cells): 38 grid, 2 regs, 1 each ingress, sort, egress, 2 cfg | none | 46 (690 cells) |
| Global route, router, DRC, LVS | no overflow or violation | 0, 0, pass, pass | 0, 0, pass, pass | 0, 0, pass, pass |
| Coverage; mutants all and control | 90%; 85% and 70% | 100%; 86.7% and 95%, survivors proved (`make ports-proofs`) | 100%; 86.7% and 95% | 100%; 86.7% and 95% |
| Power at TT on the workload | | 64.18 mW | 65.46 mW | 57.45 mW |
| Leakage at SS, TT, FF (SRAMs' typical 1.03 mW in each) | | 1.454, 1.076, 1.056 mW | 1.457, 1.076, 1.056 mW | |

What the new layout gains against release 1.2 is release 1.5's function with spare cells for a
metal fix, 1,066 fewer hold cells, every output on its own driver, models whose reset and clock
tree arcs agree with flat timing (run 039), 1.3 mW less power and a little less static drop. It
costs hold margin (5.2 ps at FF against 9.4 ps, since the trim keeps 5 ps in the flow), 1.1 ps of
setup at SS, a spare group short of the spare base's 46, about 19 ps more clock arrival at SS than its
own tree would give (one buffer stage at each root), and a layout and a set of views of its own
for the top.

## DRC windows of the released layouts

On ASAP7 the sign-off's DRC runs the rule deck on a draw of about a fifth of the die's 10 um
squares, weighted toward signal wire, so a layout called DRC clean is clean in the squares that
its draws checked. Run 038 screened further seeds by the window files that a draw writes first and
ran whole the seeds that add unchecked squares:

| Layout | Passing draws | Squares checked | Signal wire and cells in them | Squares left |
|---|---|---|---|---|
| Release 1.7 | 15 (run 040's and 14 seeds) | 233 of 340 | 90.5%, 99.7% | 107: 86 at least half under an SRAM, 87 without a cell; 36,197 um of wire and 142 cells in all |
| Release 1.6 | 14 (run 035's and 13 seeds) | 225 of 340 | 88.5%, 98.8% | 115: 85 at least half under an SRAM; 42,660 um of wire and 505 cells |
| Release 1.5 | 14 (run 031's, run 033's five and 8 seeds) | 220 of 340 | 88.1%, 99.1% | 120: 91 at least half under an SRAM; 46,499 um of wire and 416 cells |
| Releases 1.1 to 1.4 (each layout) | the sign-off draw | 68 of 340 | 34% to 35% of the wire | 272 |
| Release 1.0 | the sign-off draw | 72 of 357 | 36% of the wire | 285 |

Every draw passed, with markers in rules that the sign-off counts as stock and does not judge.
Two such rules were found outside the twelve that run 033 saw, and nothing was changed for them:
22 markers of GATE.S.1 on release 1.6 in square (1, 16), where a half-site filler stands between
two INVx3_ASAP7_75t_R cells, 22 on release 1.7 in square (17, 14), where two half-site fillers meet
an OA332x1_ASAP7_75t_R, and one marker of GATE.ACTIVE.S.4 on releases 1.1 and 1.3 in square
(18, 3), inside an AO211x2_ASAP7_75t_SL. No draw raised a rule that the sign-off judges. Run 038
lists the squares left with their wire and cells.

## Release 1.6 against its targets and release 1.5

The derivative is held to its locked limits (`signoff/egc_lanes2.limits.toml`: the
specification's limits, a cell ceiling of 84,000, a die of at most 33,000 um2 and every bench
run at LANES = 2). Figures are from run 035, the whole sign-off of `signoff/egc_lanes2.toml`,
beside release 1.5 (run 031). Power at the half-plan rate is from `make rate-power
VARIANT=lanes2`, one lookup every 8 cycles on both layouts, and rests on the SRAMs'
typical-only views, so it is an estimate.

| Target | Bound | Release 1.6, derivative (run 035) | Release 1.5 (run 031) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| LANES register, bench runs | 2 in every run | 2 | 4 |
| Batch of 128 lookups | 1,024 cycles at LANES = 2, 512 at 4 | 1,023 | 512 |
| Die | at most 33,000 um2; plan 31,800 to 32,400 | 32,108 um2 (195.912 x 163.89 um) | 33,141 um2 |
| Utilization, taps aside | 52%, within 1 point | 51.8% of 13,379 um2 | 52.5% of 14,444 um2 |
| Placed cells, taps and fill aside; after synthesis | at most 84,000 (synthesis) | 40,600; 34,847 | 45,763; 39,128 (the spare base's synthesis) |
| Setup at SS, func and shift | at least 0 | +43.5 ps, +228.4 ps | +36.2 ps, +241.9 ps |
| Hold at FF | at least 0 | +10.2 ps | +10.8 ps |
| Register block endpoints at SS | 100 ps, or as found | +63.8 ps (`rows[31]` carry, 53.3 ps before recovery), the rest at least +91.8 ps | +44.6 ps (`read_data[1]`) |
| Static IR drop per rail | 1.67 points (release 1.1's share of 2%) | 1.40% VDD, 1.36% VSS | 1.54%, 1.49% |
| Register file peak bin | at most 70% | 67.3% | 68.9% |
| SLVT share | at most 35% | 0.9% | 0.9% |
| Port-register skew, core_clk | at most 47 ps | 12.6 ps | 14.9 ps |
| Output ports whose driver loads other pins | none | 0 | 0 |
| Output ports against flat timing | within 5 ps | all 206, 3.5 ps at most | all 206 |
| Abstract signal pins | release 1.5's order and sides, spread over the new edges | 439 equal to the spread abstract | 439 |
| Spare groups | as on the spare base | 46 (690 cells, 1.0% of the cell area) | 46, 20 cells in use |
| Global route, router, DRC, LVS | no overflow or violation | 0, 0, pass, pass | 0, 0, pass, pass |
| Coverage; mutants all and control | 90%; 85% and 70% | 100%; 86.7% and 95%, survivors proved (run 036) | 100%; 86.7% and 95% |
| Power at TT, own workload | | 52.34 mW | 57.45 mW |
| Power at TT, one lookup every 8 cycles | | 53.03 mW | 53.57 mW |
| SRAM views, counted macro power, logic | | 24.15, 14.40, 14.49 mW | 24.16, 14.40, 15.01 mW |
| Energy a batch at that rate | | 51.04 nJ | 51.61 nJ |

What the derivative saves is area and a little logic power: 1,033 um2 a copy (3.1%), 5,163 cells,
0.52 mW of logic at the half-plan rate (the clock tree draws 0.78 mW less and the rest 0.26 mW
more) and 1.1% of the energy a batch, with 0.14 points less static drop. The SRAMs are the same in
both. The sign-off's power is the power of every instance's view plus the specification's counted
macro power, which it adds to each SRAM instance on top of its view (2.0 mW a 256x128 macro and
1.2 mW a 64x256). The SRAMs' share of the 53 mW therefore lies between their views' 24.2 mW and
the sum of 38.6 mW, which may count them twice, and both figures rest on typical-only views. The
block's power falls by 1% only. It costs half the peak rate (1,024 cycles a
batch, so a shard that ever sends faster than one lookup every 8 cycles is held back by
`in_ready`), a pin plan and a set of views of its own at the top, and a second layout to keep.

## Release 1.5 against its targets and release 1.4

Release 1.5 is held to the specification's limits (`signoff/egc.limits.toml`) and to its own
goals. Figures are from run 031, the whole sign-off of `signoff/egc_spare_ports.toml`, beside
release 1.4 (run 029) and its spare base (run 028).

| Target | Bound | Release 1.5 (run 031) | Release 1.4 (run 029) | Spare base (run 028) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks |
| Setup at SS, func and shift | at least 0 | +36.2 ps, +241.9 ps | +36.2 ps, +242.5 ps | +36.2 ps, +256.4 ps |
| Hold at FF | at least 0 | +10.8 ps | +10.8 ps | +10.8 ps |
| Output ports whose driver loads other pins | none (`scripts/port_nets_check.py`) | 0 | 13 | 13 |
| Output ports against flat timing (`make liberty-compare`) | within 5 ps | all 206 | `cfg_rdata[20]` 287 ps off (on the base) | the same |
| Frozen: base layers, ports, pins, pin order, outline, placement, clock tree | no change | 0 changes | 0 changes | |
| Frozen: held layers M5 to M7, V4 to V6 | no change | 0 changes | | |
| Masks changed | | M1 to M4, V1 to V3 | M1 to M7, V1 to V6 | |
| Cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; at most 88 (62 on 1.4) | 0, 0, 0, 0; 44 | 0, 0, 0, 0; 33 | |
| `read_data[1]` setup at SS | at least 0 | +44.6 ps | +98.5 ps | +99.0 ps |
| Static IR drop per rail | at most 2% | 1.54% VDD, 1.49% VSS | 1.54%, 1.49% | 1.55%, 1.50% |
| Register file peak bin | at most 70% | the base's | the base's | 68.9% |
| SLVT share | at most 35% | 0.9% | 0.9% | 0.9% |
| Port-register skew, core_clk | at most 47 ps | 14.9 ps | 14.9 ps | 14.9 ps |
| Global route, router, DRC, LVS | no overflow or violation | 0, 0, pass, pass | 0, 0, pass, pass | 0, 0, pass, pass |
| Equivalence | equiv, rtl and the equivalence checker pass | pass against the stacked synthesis and RTL | pass | pass |
| Patched testbench, RTL and routed netlist | all twelve runs | pass, ID 0x45474304 | pass | pass |
| Scan shift, four-state reset (routed netlist) | pass | the base's chain record; pass | pass | pass |
| Abstract signal pins | equal to `views/derivative/egc.lef` | 439 equal | 439 equal | 439 equal |
| Liberty arcs against release 1.4's | each beyond 5 ps named | 95 at SS and 85 at FF a model at the same slew and port load, named in the integration notes (run 034) | none beyond 0.68 ps of the base's | |
| Coverage; mutants all and control | 90%; 85% and 70% | 100%; 86.7% and 95% | 100%; 86.7% and 95% | 100%; 86.7% and 95% |
| Batch of 128 lookups | 512 cycles | 512 | 512 | 512 |
| Power at TT, the spare base bench's workload | | 58.0958 mW | 58.0959 mW | 58.0958 mW |
| Power at TT, the layout's own bench | | 57.45 mW | 57.45 mW | 58.10 mW |

The route keeps the wires that still serve their pins, and the router joins only the nets that
are still open (the ID's nets and `scan_out[2]`'s branch), with the held layers' free space
blocked around them. A first build without on-track jogs ended SIGNOFF OPEN, with M5 and V4
changed on two nets where the router mended the splice's faults (run 031).

## Release 1.4 against its targets and release 1.3

Both layouts are held to the specification's limits (`signoff/egc.limits.toml`), the ECO also to
its own goals. Figures are from runs 028 and 029, the whole sign-offs of `signoff/egc_spare.toml`
and `signoff/egc_spare_flag.toml`, beside release 1.3 on release 1.1 (run 025) and release 1.1
(run 020).

| Target | Bound | Spare base (run 028) | With STATUS bit 2 (run 029) | Release 1.3 (run 025) | Release 1.1 (run 020) |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS |
| Setup at SS, func and shift | at least 0 | +36.2 ps, +256.4 ps | +36.2 ps, +242.5 ps | +11.4 ps, +334.2 ps | +45.0 ps, +354.6 ps |
| Hold at FF | at least 0 | +10.8 ps | +10.8 ps | +10.7 ps | +10.7 ps |
| Register block setup at SS, where fixes land | at least 100 ps or as found (plan L2) | worst read data +99.0 ps, counters from +61.0 ps | STATUS and ID read data +420 ps | read data +11.4 ps | |
| Frozen: base layers, ports, pins, pin order, outline, placement, clock tree | no change | | 0 changes, except empty | | |
| Cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; at most 62 | | 0, 0, 0, 0; 33 | 437, 93, 0, 0; 1,050 | |
| Static IR drop per rail | at most 2% | 1.55% VDD, 1.50% VSS | 1.54%, 1.49% | 1.66%, 1.49% | 1.67%, 1.49% |
| Register file peak bin | at most 70% | 68.9% | the base's | 66.6% | 66.6% |
| SLVT share | at most 35% | 0.9% | 0.9% | 1.5% | 1.4% |
| Utilization, spare area apart | 52%, within 1 point | 52.5%, spares 71.8 um2 (0.95%) | the base's | 51.4% | 51.1% |
| Port-register skew, core_clk | at most 47 ps | 14.9 ps | 14.9 ps | 22.4 ps | 22.4 ps |
| Global route, router, DRC, LVS | no overflow or violation | 0, 0, pass, pass | 0, 0, pass, pass | the same | the same |
| Equivalence | equiv, rtl and the equivalence checker pass | pass against release 1.3's patched synthesis and RTL | pass against the stacked patched synthesis and RTL | pass | pass |
| Patched testbench, RTL and routed netlist | all twelve runs | pass | pass | pass | pass |
| Scan shift, four-state reset (routed netlist) | pass | 8 chains, spare flops included; pass | the base's chain record; pass | pass | pass |
| Abstract signal pins | equal to `views/derivative/egc.lef` | 439 equal | 439 equal | 439 equal | |
| Liberty arcs against the base | each beyond 5 ps named | new layout | none beyond 0.68 ps | five ports named | |
| Coverage; mutants all and control | 90%; 85% and 70% | 100%; 86.7% and 95% | 100%; 86.7% and 95% | 100%; 86.7% and 95% | 100%; 86.7% and 95% |
| Batch of 128 lookups | 512 cycles | 512 | 512 | 512 | 512 |
| Power at TT, workload | | 58.10 mW | 57.45 mW | 56.98 mW | 57.04 mW |
| Cell area | | 7,583.7 um2 | 7,583.7 um2 | 7,424.9 um2 | 7,377.1 um2 |

The metal-only change cut the masks M1 to M7 and V1 to V6 (run 029), and holding its route to
fewer layers was not tried.

## Release 1.3 against its targets and bases

Both ECO'd layouts are held to their base's limits and to the ECO's own goals. Figures are from
runs 025 (on release 1.1) and 026 (on the grade), the whole sign-offs of
`signoff/egc_nonfinite.toml` and `signoff/egc_grade1200_nonfinite.toml`.

| Target | Bound | On release 1.1 (run 025) | Release 1.1 (run 020) | On the grade (run 026) | Grade (run 023) |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS |
| Setup at SS, func and shift | at least 0 | +11.4 ps, +334.2 ps | +45.0 ps, +354.6 ps | +17.1 ps, +224.7 ps | +30.4 ps, +273.9 ps |
| Hold at FF | at least 0 | +10.7 ps | +10.7 ps | +9.4 ps | +9.4 ps |
| Frozen: ports, pins, pin order, outline, placement, clock tree | no change outside the listed ECO cells | 0 changes, no start cell moved | | 0 changes, no start cell moved | |
| Cells added, removed; nets rerouted | at most twice the comparison's 429 and 895 (grade 404 and 869) | 437 added, 93 removed; 1,050 rerouted | | 407 added, 85 removed; 1,017 rerouted | |
| Static IR drop per rail | at most 2% | 1.66% VDD, 1.49% VSS | 1.67%, 1.49% | 1.45% VDD, 1.41% VSS | 1.46%, 1.41% |
| Register file peak bin | at most 70% | 66.6% | 66.6% | 67.6% | 67.6% |
| SLVT share | at most 35% | 1.5% | 1.4% | 1.2% | 1.1% |
| Port-register skew, core_clk | at most 47 ps (41.6 on the grade) | 22.4 ps | 22.4 ps | 14.2 ps | 14.3 ps |
| Global route, router, DRC, LVS | no overflow or violation | 0, 0, pass, pass | the same | 0, 0, pass, pass | the same |
| Equivalence | equiv, rtl and the equivalence checker pass | pass against the patched synthesis and RTL | | pass against the patched synthesis and RTL | |
| Patched testbench, RTL and netlists | all twelve runs | pass; gate-level on both netlists | | pass at 833 ps; gate-level on both netlists | |
| Scan shift, four-state reset (routed netlist) | pass | 8 chains, 11,168 flops; pass | | 8 chains, 11,168 flops; pass | |
| Abstract signal pins | equal to the base's | 439 equal, the LEF byte for byte release 1.1's | | 439 equal, the LEF byte for byte release 1.2's; all 206 outputs with their own driver | |
| Coverage; mutants all and control | 90%; 85% and 70% | 100% and 100%; 86.7% and 95% | 100%; 86.7% and 95% | the same RTL | |
| Batch of 128 lookups | 512 cycles | 512 | 512 | 512 | 512 |
| Power at TT, workload | | 56.98 mW | 57.04 mW | 65.37 mW | 65.46 mW |
| Cell area | | 7,424.9 um2 | 7,377.1 um2 | 7,488.5 um2 | 7,441.7 um2 |

## Targets and results

Figures are those of release 1.1, from run 020, the whole sign-off of the derivative outline,
unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 at the release bars | 020, 021 |
| core_clk setup, SS with OCV | 941 ps, slack at least 0 | +45.0 ps (func), +354.6 ps (shift) | 020 |
| Hold, FF | slack at least 0 | +10.7 ps in both modes | 020 |
| Throughput, cycles per batch of 128 | 512 at LANES = 4 | 512, also with every row twice | testbench workload and pairs runs |
| Placed cells | about 48,000 | 44,035 (taps and fill aside) | 020 |
| Utilization of the area left after macros, halos, keep-out | 52% | 51.1% routed, taps and fill aside (52.1% with taps) | 020 |
| Outline, 1.2 to 1 | derivative of the one fixed at RTL freeze | core 194.616 x 162.27 um, die 198.936 x 166.59 um (33,141 um2) | 020 |
| Static IR drop per rail | at most 2% | 1.67% VDD, 1.49% VSS (0.33 points left to the top) | 020 |
| Power at workload activity | | 57.0 mW at TT (24.3 mW of SRAM view power and 14.4 mW counted for the macros, estimates) | 020 |
| Register file peak bin density (10 x 10 um) | at most 70% | 66.6% on the final layout | 020, `make final-checks` |
| SLVT share | at most 35% | 1.4% routed (LVT 34.6%, RVT 64.0%) | 020 |
| Keep-out, layers, pin sides, macro orientation | as specified | floorplan check passes on the placed and the final layout | 020 |
| Port-register skew, core_clk | at most 47 ps | 22.4 ps | 020 |
| Global route after repair | no edge over capacity | 0 edges | 020 |
| Router violations, DRC, LVS | none | 0, 0 beyond the stock markers in five draws of windows, clean | 020, 021 |
| Flow timing against sign-off | within 10 ps, 100 worst endpoints | registers within 10 ps, output ports 15 to 36 ps pessimistic (release 1.0) | 009 |
| Liberty models against flat timing | within 5 ps | all data ports but four (five paths), and the clock insertion delays | 019, 021 |
| Coverage, lines and branches | 90% | 100% and 100% | 020 |
| Mutants caught, all modules and control | 85% and 70% | 86.7% (26 of 30) and 95% (19 of 20); all five survivors proved equivalent | 020, 012, 015, 016, 017 |

Savings of release 1.1 against release 1.0 (runs 013 and 020, power of the logic from the
breakdowns of runs 018 and 020):

| Figure | Release 1.0 | Release 1.1 | Change |
|---|---|---|---|
| Die area | 33,990 um2 | 33,141 um2 | -849 um2 (-2.5%), 27,200 um2 over 32 copies |
| Standard cell area | 7,496.5 um2 | 7,377.1 um2 | -119.4 um2 (-1.6%) |
| Power at TT, whole block | 57.7 mW | 57.0 mW | -0.64 mW (-1.1%) |
| Power at TT, logic without the SRAMs | 19.16 mW | 18.50 mW | -0.66 mW (-3.4%) |
| Hold cells | 2,927 (244.3 um2) | 1,863 (124.5 um2) | -1,064 (-36%), 702 to 35 on shift paths |
| SLVT share | 2.9% | 1.4% | -1.5 points |

## The 1.2 GHz grade

The grade's targets are the specification's with `core_clk` at 833 ps (ingress 333 ps, egress
416.5 ps, port-register skew 41.6 ps) on release 1.1's outline. Figures are from run 023, the
whole sign-off of `signoff/egc_grade1200.toml`.

| Target | Grade's bound | 1.2 GHz grade (run 023) | Release 1.1 (run 020) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks and the record written | SIGNOFF PASS, 29 checks |
| Setup at SS with OCV, func and shift | at least 0 | +30.4 ps, +273.9 ps | +45.0 ps, +354.6 ps at 941 ps |
| Hold at FF | at least 0 | +9.4 ps | +10.7 ps |
| Flow against sign-off, register endpoints | within 10 ps | every flop at func SS; one SRAM write-data pin 19.1 ps pessimistic, and port-started scan paths 11 to 25 ps pessimistic at TT and in shift | within 9.4 ps at func SS |
| SLVT share (LVT, RVT) | at most 35% | 1.1% (38.7%, 60.2%) | 1.4% (34.6%, 64.0%) |
| Static IR drop per rail | at most 2%, and release 1.1's 1.67 points | 1.46% VDD, 1.41% VSS | 1.67%, 1.49% |
| Register file peak bin | at most 70% | 67.6% | 66.6% |
| Port-register skew, core_clk | at most 41.6 ps | 14.3 ps | 22.4 ps |
| Global route, router, DRC, LVS | no overflow or violation | 0 edges, 0 violations, DRC under seeds 1 to 5 and LVS pass | the same |
| Die and signal pins | release 1.1's | 198.936 x 166.59 um, all 439 pins equal to release 1.1's abstract | |
| Utilization, taps aside (with taps) | 52%, within one point | 51.5% (52.5%) | 51.1% (52.1%) |
| Batch of 128 lookups | 512 cycles | 512 cycles, 426.5 ns | 512 cycles, 481.8 ns |
| Output ports with a driver of their own | every port | all 206 | 196 of 206 |

What the grade costs against release 1.1:

| Figure | Release 1.1 | 1.2 GHz grade | Change |
|---|---|---|---|
| Power at TT on the workload | 57.0 mW | 65.5 mW | +8.4 mW (+15%) |
| Logic power without the SRAMs (breakdown) | 18.50 mW | 22.04 mW | +3.54 mW (+19%) |
| Leakage at SS, TT, FF | 1.44, 1.07, 1.06 mW | 1.46, 1.08, 1.06 mW | +0.02 mW at SS |
| SLVT cells | 631 (1.4%) | 488 (1.1%) | -143 |
| Standard cell area | 7,377.1 um2 | 7,441.7 um2 | +64.6 um2 (+0.9%) |
| Hold cells | 1,863 (35 on shift paths) | 1,781 (25 on shift paths) | -82 (-4%) |
| Clock tree buffers | 703 | 875 | +172 |

The grade closed with the flow's own repair at 833 ps (run 022): after the clock tree the worst
group missed the flow's 5 ps margin by 8.2 ps, and neither SLVT by hand, placement of the cones
nor RTL retiming was needed. The grade's own parts are output ports driven by their own
buffers, pins copied from release 1.1's abstract, wider M5 and M6 straps for the static drop,
hold cells taken out where the routed wires show them unneeded, and a Vt recovery with a 10 ps
floor and a 150 ps slew bound (run 023).

The shift-path hold buffers went because the scan chains are now cut from the clock tree's
depth-first order, the functional ones shrank with the kit's delay cells, and a Vt recovery on
the routed layout moved 29,302 cells to a higher Vt (run 020).

## Status

Release 1.8 is signed off on all three layouts: `make signoff VARIANT=spare ECO=status`,
`VARIANT=lanes2 ECO=status` and `VARIANT=grade1200_spare ECO=status` rebuild each base, run the
metal-only change on its routed database and end with SIGNOFF PASS (run 043). Releases 1.0 to 1.7 build unchanged with release 1.8's
scripts (run 044).

Release 1.6 is signed off: `make signoff VARIANT=lanes2` builds the two-lane derivative from a
clean checkout and ends with SIGNOFF PASS (run 035). Releases 1.0 to 1.5 build unchanged (run
037).

Release 1.5 is signed off: `make signoff VARIANT=spare ECO=ports` runs the second metal-only ECO
on release 1.4's rebuilt database and ends with SIGNOFF PASS (run 031), its frozen check holding
the base layers and the layers M5 to M7 and V4 to V6. Releases 1.0 to 1.4 build unchanged (run
032).

Release 1.4 is signed off on both its layouts: `make signoff VARIANT=spare` builds the spare
base from a clean checkout and ends with SIGNOFF PASS (run 028), and `make signoff VARIANT=spare
ECO=flag` then runs the metal-only ECO on its routed database and ends with SIGNOFF PASS (run
029), its frozen check keeping the base layers. Releases 1.0 to 1.3 build unchanged: their final
DEFs were rebuilt byte for byte from a clean checkout of release 1.4 (release 1.0 MD5
b51402c1..., 1.1 SHA-256 b4e33f66..., 1.2 6a15eef4..., 1.3 bbe07944... and 9c6a064d..., run 030).

Release 1.3 is signed off on both bases: `make signoff ECO=nonfinite` builds release 1.1 from a
clean checkout, runs the ECO's stages on its routed database and ends with SIGNOFF PASS (run
025), and `make signoff VARIANT=grade1200 ECO=nonfinite` does the same on the 1.2 GHz grade
(run 026). Before the sign-off it checks the patched copy against the frozen sources, the ECO's
routed netlist against the patched synthesis by random values, and proves it equal to the patched
RTL with the equivalence checker. Releases 1.0, 1.1 and 1.2 build unchanged with the commands
below.

Release 1.1 is signed off at 1.0625 GHz on the derivative outline: `make signoff` rebuilds it
from a clean checkout to GDS and ends with SIGNOFF PASS. `make signoff VARIANT=freeze` does the
same for release 1.0's outline, and `make signoff VARIANT=grade1200` for the 1.2 GHz grade at
833 ps. RTL freeze was declared at
commit 016631f, and the RTL has not changed since. After run 007 the flow's timer was brought
into line with the sign-off (run 009), the sort channel was widened so that global routing ends
with no overflow (run 010), the scan chains were reordered after the tree so that the accumulator
file's density on the final layout meets its limit (run 011), and the register port monitor was
strengthened (run 012). The five mutants that survive the testbench, 1, 3, 22, 25 and 95, were
then proved equivalent to the frozen RTL (runs 015 to 017). Release 1.1 followed from the
breakdown of run 018 and was signed off in run 020. The 1.2 GHz grade was ranked by unit on its
first placed run (run 022) and signed off in run 023.

Still open:

- The mutant proofs start every register at 0, so a power-up value of a register without reset,
  before its first load, is not covered. The sort proofs hold for batch sizes of 1 to 128, the
  range that the register block accepts (runs 016 and 017).
- The block now takes 1.67 points of the 2% IR limit on VDD, against 1.55 on release 1.0, so the
  top's mesh has 0.33 points (integration notes, Power).
- Utilization is 51.1% taps aside. A core sized for 52.0% missed the setup floor (run 020).
- The Liberty models differ from flat timing beyond 5 ps on the reset checks (optimistic by the
  clock tree to the synchronizers) and on the clock insertion delays. On releases 1.0 and 1.1
  they also differ on two output ports whose nets reach another port (runs 019, 021 and 023).
- 572 functional hold cells sit at SRAM write-data pins, and the breakdown finds 709 repaired
  endpoints that would keep their margin without their hold cells (run 020). On the 1.2 GHz grade
  the routed ECO takes such cells out with a 10 ps guard, and 607 remain (run 023).
- The flow reads one SRAM write-data pin of the grade 19.1 ps below the sign-off at SS, outside
  the 10 ps bound, on the safe side (run 023).
- Leakage is measured with the SRAMs' typical figure at every corner (`make leakage`).
- The flow reads output ports 15 to 36 ps more pessimistically than the sign-off at TT, FF and in
  shift mode, so `make correlation` reports a miss there (run 009).
- The IR feed points assume the top's M8 straps at a 43.2 um pitch (integration notes, Power).
- SRAM timing and power rest on typical-only views and are estimates.
- Release 1.3: NONFINITE's wrap at 2^32 is not simulated, and the bench reaches only its bits 0
  to 5. The wrap of every counter is proved on the register block alone (`make regs-proof`). The
  ECO's netlist comparison finds changed registers by random values and by what they read, and
  rests on the sign-off's equivalence checks for the rest. The ECO moves Liberty arcs of
  `out_beat`, `out_valid`, `out_batch_end` and `out_ready` by up to 15.0 ps (integration notes,
  Non-finite row counter).
- Release 1.4: the metal-only change cut the masks M1 to M7 and V1 to V6, and holding its route
  to fewer layers was not tried (run 029). The spare mix covers 38% of the register block's
  synthesized gates by kind (run 028). The spare base's Vt recovery lets sort merge endpoints
  that already stand under the flow's 42 ps floor lose up to 1.5 ps. On the spare base the
  sign-off reads one register block endpoint, `read_data[1]`, at +99.0 ps, 1 ps under the 100 ps
  that the flow's timing held. The Liberty comparison and the correlation miss on the spare base
  in the same classes as on release 1.1 (run 028). DRC under other window seeds and the breakdown
  were not run on either layout, nor the Liberty comparison and correlation on the ECO's.
  The connection stage refuses a net that carries a port, but would not see a port register
  whose output reaches its port through a buffer.

- Release 1.5: `scan_out[2]`'s branch found no clear jog and was joined by the router, below M5.
  The router's own check on the spliced wires reports small faults that the router then mends
  below M5 (minimum area of cut ends, two line ends beside jogs). The ID terms for bits 0 to 2
  rest on release 1.4's proved term and on the sign-off's equivalence checks, not on a proof of
  their own. `read_data[1]` keeps +44.6 ps at SS, down from +98.5 ps. Every jog and cut end of
  the splice lies in a checked DRC window of six draws, with no violation (run 033).
- Release 1.6: the derivative's M5 and M6 straps were not strengthened, since its drop stayed
  under release 1.1's 1.67 points. Its mutant proof of the gather compares the beat data only
  while `beat_valid` is high, which rests on reading the consumers (run 036). The power at the
  half-plan rate rests on the SRAMs' typical-only views and is an estimate.

- Release 1.8: the STATUS sweep of the registers run places its reads by the rated periods and
  cannot run at a core_clk that divides cfg_clk's period exactly (1 ns), nor reach its earliest
  offsets at 2 ns; the other eleven runs pass at both (run 043). Releases 1.0 to 1.7 keep their
  benches, which hold `core_rst_n` for 8 cycles, under the 16 that the specification now gives;
  their released function is unchanged, and a top should hold that pin for 16 cycles on every
  release. The four-state run reports the length of its cfg pulse ("8-cycle reset"); release
  1.8's testbench holds the core pin for 16.

The list of open sign-off items, `tb/pending`, is empty.

## Tools

The sign-off is the installed `signoff` command, which is required: only its SIGNOFF PASS signs
the block off. Synthesis, layout, simulation and equivalence tools, their versions and which one
runs each step are listed in `tools/README.rst`. The flow also uses the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and KLayout for the pictures and the GDS merge,
Verilator and Python 3.

## Test command

    make ci

This runs the model's tests, checks the committed cases against the model, holds the 1.2 GHz
grade's design file equal to `design.json` but for its clock and constraints, runs the sign-off's
lock, design, bench, coverage and mutant checks, the flow through
detailed placement, the floorplan, register-file and Vt checks, equivalence of the placed netlist
with the RTL, the scan shift and four-state reset runs, the early sign-off on the placed DEF, and
the controls of the mutant proofs. For release 1.3 it then applies the ECO's patches to a copy
and checks it against the frozen sources, shows that this check fails on an edited and an added
file, holds the patched design files to each other, and runs the patched bench with coverage and
mutants, and the grade's patched bench. For release 1.4 it places the spare base and holds it to
the floorplan and spare rules, shows the spare rules failing on three damaged groups, proves the
placed netlist equal to release 1.3's RTL, proves the register block's counters and flag and
shows three mutants of them failing, checks the metal-only change's patched copy, runs its bench
with coverage and mutants, shows the flush run of both patched benches failing with
`request_seen` inverted (`make request-probe`), and runs the unit benches on the frozen sources
and both copies. For releases 1.5 and 1.6 it checks their copies in the same way and runs their
benches with coverage and mutants, and for release 1.6 it also holds the package and the netlist
to two lanes (`make lanes-check`, and its fault run on the spare base), places the derivative and
holds it to the floorplan, scan and spare rules, proves its placed netlist equal to its RTL and
runs its early sign-off. For release 1.7 it places the grade's layout and holds it to the same
rules, its strap widths and its IR share. For release 1.8 it checks both new copies, runs their
benches with coverage and mutants and the grade's bench at 833 ps, shows the STATUS sweep failing
on the RTL that each copy stacks on (`make status-edges-fault`) and runs the unit benches on both.
The copies are made first, then the groups of steps run side by side; a clean clone of release
1.8 took 17 min 57 s beside a release run (run 044).
`.ci/run` installs what it needs and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make release` | the whole flow, the sign-off at the release bars, then `make handoff` |
| `make signoff` | the whole block to GDS, the hand-off views and the whole sign-off run |
| `make handoff` | the hand-off folder `build/derivative/handoff` with its manifest |
| `VARIANT=freeze` | any target on release 1.0's outline, in `build/flow` and `build/handoff` |
| `VARIANT=grade1200` | any target for the 1.2 GHz grade, in `build/grade1200` |
| `ECO=nonfinite` | `signoff`, `handoff` and `release` of release 1.3 on the variant, in `build/VARIANT/eco_nonfinite`; `make eco-final`, `eco-verify`, `eco-equiv`, `eco-frozen` and `eco-liberty-diff` run its parts |
| `make leakage` | leakage of the final layout at SS, TT and FF |
| `make unit-slack UNIT_STAGE=...` | setup slack by unit of a stage's database (run 022) |
| `make breakdown` | power, area and hold buffers of the final layout by group (run 018) |
| `make liberty-compare`, `make liberty-compare-control` | the Liberty models against flat timing in a small top, and the damaged-model control (run 019) |
| `make final-checks` | floorplan check and register-file report on the final layout |
| `make correlation` | the flow's timer against the last sign-off run, endpoint by endpoint |
| `make signoff-quick` | slack and electrical checks only |
| `make place`, `make checks`, `make equiv`, `make early` | the placed layout and its checks |
| `VARIANT=lanes2` | any target for the two-lane derivative of release 1.6, in `build/lanes2` |
| `make lanes-check`, `make lanes-check-fault` | the derivative's package and netlist held to two lanes, and the check seen failing on the spare base |
| `make scan-sim`, `make xstate-sim` | the netlist runs |
| `make lanes2-sim` | the frozen testbench built at LANES = 2 on the frozen RTL, outside CI since the derivative's bench covers it |
| `make liberty-compare-point`, `make liberty-diff-fault` | one table point of the models timed flat (run 034), and the comparison of two models seen failing |
| `make proofs`, `make proof-controls`, `make proof25-bounded` | equivalence proofs of the surviving mutants, the controls that show each harness can fail, and the bounded check of the mutant 25 job (runs 015 to 017) |
| `make lanes2-proofs`, `make lanes2-proof-controls` | the same proofs and controls on the derivative's copy at LANES = 2 (run 036) |
| `ECO=status` with `VARIANT=spare`, `lanes2` or `grade1200_spare` | release 1.8 on that layout, in `build/VARIANT/eco_status`; `make eco-final`, `eco-verify`, `eco-equiv`, `eco-frozen`, `eco-liberty-diff` and `status-edges-fault` run its parts |
| `make clock-arrival` | mean clock arrival at the final layout's registers at SS, TT and FF (run 042), with `ECO=` on an ECO's layout |
| `make status-proofs`, `make status-lanes2-proofs` | the surviving mutants' proofs on release 1.8's copies |
| `make rate-power VARIANT=lanes2` | power and energy a batch of the derivative and release 1.5 at one lookup every 8 cycles |
