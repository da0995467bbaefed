# Poplar-EGC

Poplar-EGC is the embedding-gradient coalescer of a recommendation training accelerator, one
flat block (`egc`) on ASAP7 at 1.0625 GHz (941 ps). It takes the gradient rows of one
embedding-table shard in batches of up to 128 lookups, sorts each batch by row index, adds the
gradients of lookups that share a row in FP32, and streams one BF16 row per distinct index to the
sparse-update engine. The die carries 32 copies. The block holds about 46,000 placed cells and
eight SRAM macros (six 256x128 for parking and the output ring, two 64x256 for the sort).

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`,
the review findings in `doc/design_review.rst` and the notes for chip integration in
`doc/integration.rst`. Run records are under `runs/`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, cycles per batch of 128 | 512 at LANES = 4 | 512 | testbench workload run, a68d28a |
| Throughput with every row twice | 512 | 512 | testbench pairs run, a68d28a |
| Placed cells | about 48,000 | 46,001 with taps (LANES = 4) | run 004, 75f0f89 |
| core_clk setup at SS, placed, ideal clocks | 941 ps, WNS near 0 | WNS +30.5 ps, TNS 0 | run 002, d859e3d |
| Utilization of the area left after macros, halos, keep-out | 52% | 52.3% at placement | run 002, d859e3d |
| Register file peak bin density (10 x 10 um) | at most 70% | 63.9% | run 002, d859e3d |
| SLVT share | at most 35% | 12.8% | `make checks`, 6631a4b |
| Placed netlist equal to the RTL | proved | proved | run 003, d859e3d |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 / 18 of 22 | sign-off mutants, 3f0f5c9 |
| Coverage, lines and branches | 90% | passed | sign-off coverage, a68d28a |

## What is closed and what is open

Closed: the RTL with its testbench (twelve runs pass at LANES = 4 and LANES = 2), the reference
model and its cases, constraints for both modes, and the flow from synthesis through detailed
placement with scan chains, with the floorplan, register-file and Vt checks and the early sign-off
passing on the placed layout.

Open: the clock tree, routing, GDS and a whole sign-off run. The block is not signed off.
Items not met stand in `signoff/pending` and `tb/pending`.

## Tools

The sign-off is the installed `signoff` command, which is required: only its SIGNOFF PASS signs
the block off. Synthesis, layout, simulation and equivalence tools, their versions and which one
runs each step are listed in `tools/README.rst`. The flow also uses the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator and Python 3.

## Test command

    make ci

This runs the model's tests, checks the committed cases against the model, runs the sign-off's
lock, design, bench and mutant checks, the LANES = 2 testbench build, the flow through detailed
placement, the floorplan, register-file and Vt checks, equivalence of the placed netlist with the
RTL, and the early sign-off on the placed DEF. `.ci/run` installs what it needs and calls it.

Other targets: `make place` (flow through detailed placement), `make checks`, `make equiv`,
`make early`, `make lanes2-sim`.
