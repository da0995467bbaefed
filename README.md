# Poplar-EGC

Poplar-EGC is the embedding-gradient coalescer of a recommendation training accelerator, one
flat block (`egc`) on ASAP7 at 1.0625 GHz (941 ps). It takes the gradient rows of one
embedding-table shard in batches of up to 128 lookups, sorts each batch by row index, adds the
gradients of lookups that share a row in FP32, and streams one BF16 row per distinct index to the
sparse-update engine. The die carries 32 copies. The block holds 44,865 placed cells and eight
SRAM macros (six 256x128 for parking and the output ring, two 64x256 for the sort).

<img src="runs/egc_layout.png" alt="Routed layout of egc" width="400">

Release 1.0 is commit 9b37c0d. Its release run (run 014) rebuilt the block from a clean checkout
with `make release` and ended SIGNOFF PASS at the release bars, with every recorded figure equal
to run 013's. The hand-off views and their manifest are in `build/handoff` after `make release`
or `make handoff`.

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`,
the review findings in `doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`. Run records are under `runs/`.

## Targets and results

Figures are from run 013, the whole sign-off from a clean checkout at commit af2ecf0,
unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 at the release bars | 013, 014 |
| core_clk setup, SS with OCV | 941 ps, slack at least 0 | +46.0 ps (func), +494.3 ps (shift) | 013 |
| Hold, FF | slack at least 0 | +8.4 ps in both modes | 013 |
| Throughput, cycles per batch of 128 | 512 at LANES = 4 | 512, also with every row twice | testbench workload and pairs runs |
| Placed cells | about 48,000 | 44,865 (taps and fill aside) | 013 |
| Utilization of the area left after macros, halos, keep-out | 52% | 49.1% routed (50.0% with taps), 47.2% placed | 013 |
| Outline, 1.2 to 1 | fixed at RTL freeze | core 197.1 x 164.43 um, die 201.42 x 168.75 um (33,990 um2) | 013 |
| Static IR drop per rail | at most 2% | 1.55% VDD, 1.54% VSS | 013 |
| Power at workload activity | | 57.7 mW at TT (38.7 mW macros, estimate) | 013 |
| Register file peak bin density (10 x 10 um) | at most 70% | 67.1% on the final layout, 62.6% placed | 013, `make final-checks` |
| SLVT share | at most 35% | 2.9% routed, 5.1% placed | 013 |
| Keep-out, layers, pin sides, macro orientation | as specified | floorplan check passes on the placed and the final layout | 013 |
| Port-register skew, core_clk | at most 47 ps | 20.5 ps | 013 |
| Global route after repair | no edge over capacity | 0 edges, tightest gcell 88% | 013, 010 |
| Router violations, DRC, LVS | none | 0, 0 beyond the stock markers, clean | 013 |
| Flow timing against sign-off | within 10 ps, 100 worst endpoints | registers within 10 ps, output ports 15 to 36 ps pessimistic | 009 |
| Coverage, lines and branches | 90% | 100% and 100% | 013 |
| Mutants caught, all modules and control | 85% and 70% | 86.7% (26 of 30) and 95% (19 of 20); all five survivors proved equivalent | 013, 012, 015, 016, 017 |

Placed cells fell from 50,670 (run 007) to 44,865 because the scan chains are now reordered by
clock leaf after the tree, which saved about 5,900 hold buffers (run 011).

## Status

The block is signed off at 1.0625 GHz inside the outline fixed at RTL freeze: `make signoff`
rebuilds it from a clean checkout to GDS and ends with SIGNOFF PASS. RTL freeze was declared at
commit 016631f, and the RTL has not changed since. After run 007 the flow's timer was brought
into line with the sign-off (run 009), the sort channel was widened so that global routing ends
with no overflow (run 010), the scan chains were reordered after the tree so that the accumulator
file's density on the final layout meets its limit (run 011), and the register port monitor was
strengthened (run 012). The five mutants that survive the testbench, 1, 3, 22, 25 and 95, were
then proved equivalent to the frozen RTL (runs 015 to 017).

Still open:

- The mutant proofs start every register at 0, so a power-up value of a register without reset,
  before its first load, is not covered. The sort proofs hold for batch sizes of 1 to 128, the
  range that the register block accepts (runs 016 and 017).
- 709 hold buffers remain on shift paths, where a chain steps between clock leaves or gates
  (run 011). Removing them is area and power recovery work after release 1.0.
- The flow reads output ports 15 to 36 ps more pessimistically than the sign-off at TT, FF and in
  shift mode, so `make correlation` reports a miss there (run 009).
- The IR feed points assume the top's M8 straps at a 43.2 um pitch (integration notes, Power).
- SRAM timing and power rest on typical-only views and are estimates.
- LANES = 2 is simulated but not taken through layout.

The list of open sign-off items, `tb/pending`, is empty.

## Tools

The sign-off is the installed `signoff` command, which is required: only its SIGNOFF PASS signs
the block off. Synthesis, layout, simulation and equivalence tools, their versions and which one
runs each step are listed in `tools/README.rst`. The flow also uses the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and KLayout for the pictures and the GDS merge,
Verilator and Python 3.

## Test command

    make ci

This runs the model's tests, checks the committed cases against the model, runs the sign-off's
lock, design, bench, coverage and mutant checks, the LANES = 2 testbench build, the flow through
detailed placement, the floorplan, register-file and Vt checks, equivalence of the placed netlist
with the RTL, the scan shift and four-state reset runs, the early sign-off on the placed DEF, and
the controls of the mutant proofs. `.ci/run` installs what it needs and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make release` | the whole flow, the sign-off at the release bars, then `make handoff` |
| `make signoff` | the whole block to GDS, the hand-off views and the whole sign-off run |
| `make handoff` | the hand-off folder `build/handoff` with its manifest |
| `make final-checks` | floorplan check and register-file report on the final layout |
| `make correlation` | the flow's timer against the last sign-off run, endpoint by endpoint |
| `make signoff-quick` | slack and electrical checks only |
| `make place`, `make checks`, `make equiv`, `make early` | the placed layout and its checks |
| `make lanes2-sim`, `make scan-sim`, `make xstate-sim` | the LANES = 2 testbench and the netlist runs |
| `make proofs`, `make proof-controls`, `make proof25-bounded` | equivalence proofs of the surviving mutants, the controls that show each harness can fail, and the bounded check of the mutant 25 job (runs 015 to 017) |
