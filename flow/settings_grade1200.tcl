# Layout settings of the 1.2 GHz grade (release 1.2), on top of those of the derivative outline
source [file join [file dirname [info script]] settings_derivative.tcl]

# Floorplan: the signal pins are copied from the abstract of release 1.1, so that the die's
# floorplan takes either grade
set pin_abstract views/derivative/egc.lef

# Power grid: the block draws about 15% more at 833 ps, so the M5 and M6 straps are made wider
# to hold the block's share of the static drop at that of release 1.1. The M7 straps, which are
# the abstract's supply pins, stay as they are.
set m5_width 0.216
set m6_width 0.416

# Timing repair: every output port gets a buffer that drives its pin alone
set port_own_driver 1

# Routed ECO: hold cells come out where the extracted wires leave the hold margin and 10 ps more
# without them. With 5 ps the routed result fell to +3.2 ps at FF, under the margin (run 023).
set hold_trim_guard 10

# Vt recovery: the setup slack in ps that it leaves in the flow's timing, the flow's 5 ps margin
# and 5 ps for the spread between the flow's and the sign-off's timing
set recovery_setup_margin 10

# A moved cell keeps the slews at its loads under 150 ps at SS. Above that the flow's timer reads
# up to 12 ps below the sign-off's on the recovered high-Vt nets (run 023).
set recovery_max_slew 150
