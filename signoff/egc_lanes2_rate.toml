# Power of the two-lane derivative and of release 1.5 at the half-plan rate: both layouts run the
# derivative's testbench, whose fixed-rate run offers one lookup every 8 cycles, and the power is
# read over that run's measured batches. The testbench reads LANES from the block, so it runs on
# either. The layout is chosen with -D variant=lanes2 -D layout=flow (the derivative) or
# -D variant=spare -D layout=eco_ports (release 1.5).
include = ["signoff/egc_lanes2.limits.toml", "signoff/egc_common.toml"]
name = "egc-rate-$variant-$layout"
design = "build/eco_lanes2/src/design.json"

[vars]
variant = "lanes2"
layout = "flow"

[files]
def = "build/$variant/$layout/final/latest/egc.def"

[power]
mode = "func"
corner = "TT"
workload = "test=fixed_rate,cases=cases"
from_ns = "fixed_rate_from_ns"
to_ns = "fixed_rate_to_ns"
