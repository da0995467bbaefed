# Sign-off settings that the layout variants at 1.0625 GHz share: their mode table and the
# settings of every variant
include = ["signoff/egc_design.toml"]

[[mode]]
name = "func"
sdc = ["constraints/egc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egc_shift.sdc"]
