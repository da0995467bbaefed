# Power of the spare base and of its metal-only ECOs on one workload. Every layout runs the
# spare base's testbench, whose workload run (the default run, test=workload) reads no STATUS
# during traffic and checks no ID, so it passes on each of them. The layout is chosen with
# -D layout=flow (the base), eco_flag or eco_ports.
include = ["signoff/egc.limits.toml", "signoff/egc_common.toml"]
name = "egc-power-$layout"
design = "build/eco_nonfinite/src/design.json"

[vars]
layout = "flow"

[files]
def = "build/spare/$layout/final/latest/egc.def"

[power]
mode = "func"
corner = "TT"
