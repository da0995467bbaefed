# Sign-off of the STATUS fix on release 1.7's layout, a metal-only ECO on the 1.2 GHz grade at
# release 1.5's function: STATUS bit 1 on a spare flop and ID 0x45474305. The [frozen] table and the
# ECO's goals are written from its build into signoff/egc_grade1200_spare_status_frozen.toml.
include = ["signoff/egc_grade1200_spare.limits.toml", "signoff/egc_design.toml", "signoff/egc_grade1200_spare_status_frozen.toml"]
design = "build/eco_status/src/design_grade1200.json"

# Modes, with the grade's own constraints at 833 ps
[[mode]]
name = "func"
sdc = ["constraints/egc_func_grade1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egc_shift_grade1200.sdc"]

[files]
synth = "build/grade1200_spare/eco_status/synth/latest/egc.v"
def = "build/grade1200_spare/eco_status/final/latest/egc.def"
gds = "build/grade1200_spare/eco_status/gds/latest/egc.gds"

# Static drop is fed where the top's M8 straps would cross the block's M7 straps, with the same
# M8 rows as on the outline fixed at RTL freeze (pairs at 43.2 um). The M7 straps keep their
# places from the west edge, and the narrower core has nine pairs. Written by
# scripts/feed_points.py from the final DEF.
[power]
sources.VDD = [
  ["M7", 4.832, 21.600], ["M7", 26.432, 21.600], ["M7", 48.032, 21.600], ["M7", 69.632, 21.600], ["M7", 91.232, 21.600], ["M7", 112.832, 21.600], ["M7", 134.432, 21.600], ["M7", 156.032, 21.600], ["M7", 177.632, 21.600],
  ["M7", 4.832, 64.800], ["M7", 26.432, 64.800], ["M7", 48.032, 64.800], ["M7", 69.632, 64.800], ["M7", 91.232, 64.800], ["M7", 112.832, 64.800], ["M7", 134.432, 64.800], ["M7", 156.032, 64.800], ["M7", 177.632, 64.800],
  ["M7", 4.832, 108.000], ["M7", 26.432, 108.000], ["M7", 48.032, 108.000], ["M7", 69.632, 108.000], ["M7", 91.232, 108.000], ["M7", 112.832, 108.000], ["M7", 134.432, 108.000], ["M7", 156.032, 108.000], ["M7", 177.632, 108.000],
  ["M7", 4.832, 151.200], ["M7", 26.432, 151.200], ["M7", 48.032, 151.200], ["M7", 69.632, 151.200], ["M7", 91.232, 151.200], ["M7", 112.832, 151.200], ["M7", 134.432, 151.200], ["M7", 156.032, 151.200], ["M7", 177.632, 151.200]
]
sources.VSS = [
  ["M7", 4.160, 22.272], ["M7", 25.760, 22.272], ["M7", 47.360, 22.272], ["M7", 68.960, 22.272], ["M7", 90.560, 22.272], ["M7", 112.160, 22.272], ["M7", 133.760, 22.272], ["M7", 155.360, 22.272], ["M7", 176.960, 22.272],
  ["M7", 4.160, 65.472], ["M7", 25.760, 65.472], ["M7", 47.360, 65.472], ["M7", 68.960, 65.472], ["M7", 90.560, 65.472], ["M7", 112.160, 65.472], ["M7", 133.760, 65.472], ["M7", 155.360, 65.472], ["M7", 176.960, 65.472],
  ["M7", 4.160, 108.672], ["M7", 25.760, 108.672], ["M7", 47.360, 108.672], ["M7", 68.960, 108.672], ["M7", 90.560, 108.672], ["M7", 112.160, 108.672], ["M7", 133.760, 108.672], ["M7", 155.360, 108.672], ["M7", 176.960, 108.672],
  ["M7", 4.160, 151.872], ["M7", 25.760, 151.872], ["M7", 47.360, 151.872], ["M7", 68.960, 151.872], ["M7", 90.560, 151.872], ["M7", 112.160, 151.872], ["M7", 133.760, 151.872], ["M7", 155.360, 151.872], ["M7", 176.960, 151.872]
]

# Hand-off views committed under views/grade1200_spare_status/, held to the ones that make handoff
# builds from this layout
[[rebuilt]]
committed = "views/grade1200_spare_status/egc.lef"
built = "build/grade1200_spare/eco_status/handoff/egc.lef"

[[rebuilt]]
committed = "views/grade1200_spare_status/egc_*.lib"
built = "build/grade1200_spare/eco_status/handoff/egc_*.lib"
