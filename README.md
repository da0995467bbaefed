# Poplar-EGC

Poplar-EGC is the embedding-gradient coalescer of a recommendation training accelerator, one
flat block (`egc`) on ASAP7 at 1.0625 GHz (941 ps). It takes the gradient rows of one
embedding-table shard in batches of up to 128 lookups, sorts each batch by row index, adds the
gradients of lookups that share a row in FP32, and streams one BF16 row per distinct index to the
sparse-update engine. The die carries 32 copies. The block holds 50,670 placed cells and eight
SRAM macros (six 256x128 for parking and the output ring, two 64x256 for the sort).

![Routed layout of egc](runs/egc_layout.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`,
the review findings in `doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`. Run records are under `runs/`.

## Targets and results

Sign-off figures are from run 007 (commit 016631f) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 007 |
| core_clk setup, SS with OCV | 941 ps, slack at least 0 | +22.0 ps (func), +492.9 ps (shift) | 007 |
| Hold, FF | slack at least 0 | +9.1 ps in both modes | 007 |
| Throughput, cycles per batch of 128 | 512 at LANES = 4 | 512, also with every row twice | testbench workload and pairs runs |
| Placed cells | about 48,000 | 50,670 (taps and fill aside) | 007 |
| Utilization of the area left after macros, halos, keep-out | 52% | 52.3% routed, 47.2% placed | 007 |
| Outline, 1.2 to 1 | fixed at RTL freeze | core 197.1 x 164.43 um, die 201.42 x 168.75 um (33,990 um2) | 007 |
| Static IR drop per rail | at most 2% | 1.64% VDD, 1.56% VSS | 007 |
| Power at workload activity | | 58.2 mW at TT (38.7 mW macros, estimate) | 007 |
| Register file peak bin density (10 x 10 um) | at most 70% | 61.9% | 007, `make checks` |
| SLVT share | at most 35% | 1.0% routed, 7.4% placed | 007, `make signoff` |
| Keep-out, layers, pin sides, macro orientation | as specified | floorplan check passes | 007, `make checks` |
| Port-register skew, core_clk | at most 47 ps | 17.6 ps | 007 |
| Router violations, DRC, LVS | none | 0, 0 beyond the stock markers, clean | 007 |
| Coverage, lines and branches | 90% | 100% and 100% | 007 |
| Mutants caught, all modules and control | 85% and 70% | 86.7% (26 of 30) and 90% | 007 |

## Status

The block is signed off at 1.0625 GHz inside the outline fixed at RTL freeze, with the Vt mix and
the keep-out intact: `make signoff` rebuilds it from a clean checkout to GDS and ends with
SIGNOFF PASS. RTL freeze was declared at commit 016631f. From then on an RTL change needs a reason
from a report, a review or a failing test, recorded with it.

Still open: the flow's own slack report is about 100 ps more optimistic than the sign-off's on
the same layout (run 007); nine in ten of the hold buffers sit in the scan chains (run 005); the
IR feed points assume the top's M8 straps at a 43.2 um pitch; SRAM timing and power rest on
typical-only views and are estimates; LANES = 2 is simulated but not taken through layout; global routing leaves one gcell edge one track over its capacity less the 20% reserve on M6 at (65, 11) um, where both runs SRAMs' read buses meet their shared select (free physical tracks remain and detailed routing is clean).
The list of open sign-off items, `tb/pending`, is empty.

## Tools

The sign-off is the installed `signoff` command, which is required: only its SIGNOFF PASS signs
the block off. Synthesis, layout, simulation and equivalence tools, their versions and which one
runs each step are listed in `tools/README.rst`. The flow also uses the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and KLayout for the picture and the GDS merge,
Verilator and Python 3.

## Test command

    make ci

This runs the model's tests, checks the committed cases against the model, runs the sign-off's
lock, design, bench, coverage and mutant checks, the LANES = 2 testbench build, the flow through
detailed placement, the floorplan, register-file and Vt checks, equivalence of the placed netlist
with the RTL, the scan shift and four-state reset runs, and the early sign-off on the placed DEF.
`.ci/run` installs what it needs and calls it.

Other targets: `make signoff` (the whole block to GDS, the hand-off views and the whole sign-off
run), `make signoff-quick` (slack and electrical only), `make place`, `make checks`, `make equiv`,
`make early`, `make lanes2-sim`, `make scan-sim`, `make xstate-sim`.
