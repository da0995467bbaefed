# Layout settings of the derivative outline (release 1.1), on top of the shared ones
source [file join [file dirname [info script]] settings.tcl]

# Floorplan. The same plan on a smaller core, sized so that the routed cells fill 52% of the
# area left after macros, halos and the keep-out.
set core_width 194.6
set core_height 162.2
set utilization_margin 0.01

# Clock tree: the clock gates stay where placement put them, which keeps the accumulator
# file's busiest bin under its 70% density limit
set cts_hold_clock_gates 1

# Timing repair: hold repair may use the kit's delay cells, which the kit's own flow bars. They
# give the same hold delay as buffers with fewer and smaller cells, and routed clean here.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Scan: after the tree is built, the chains are cut from one tree order of each domain
set scan_order_method tree

# Vt recovery after the routed ECO: the setup slack in ps that it leaves in the flow's timing,
# which reads about 5 ps below the sign-off's (floor 41 ps), and the slack that a cell needs to
# move up in each round. The high-Vt cells serve only this stage.
set recovery_setup_margin 42
set recovery_rounds {200 120 80 60}

# A moved cell must also keep the slew at its output and its loads under 280 ps at SS. The
# limit is 320 ps, and the sign-off's extraction read up to 9% more on the first recovered layout.
set recovery_max_slew 280

# Fill: the high-Vt cells need decaps and fillers of their own flavor beside them
lappend filler_masters DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
