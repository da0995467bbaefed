# Layout settings of the 1.2 GHz grade at release 1.5's function (release 1.7)

# The spare base's groups and register block guard first, then the grade's grid, port drivers
# and Vt recovery floors over them. Both files source the derivative's settings again, so the
# grade's must come last or its M5 and M6 straps fall back to release 1.1's widths.
source [file join [file dirname [info script]] settings_spare.tcl]
source [file join [file dirname [info script]] settings_grade1200.tcl]

# Hand-off views: the Liberty models take clock latency as flat timing does. The clock tree arcs
# carry the derates, and the reset pins, which the top bounds with -ignore_clock_latency, are
# checked against ideal clocks, so their arcs leave out the tree to the synchronizers (run 039).
set liberty_flat_latency {core_rst_n cfg_rst_n}

# Floorplan: the signal pins of release 1.2, copied from its abstract
set pin_abstract views/grade1200/egc.lef

# Clock roots: stages ahead of each tree's root buffer, so that the mean arrival at the registers
# stays within 15 ps of release 1.2's at every corner (285, 214 and 174 ps on core_clk, 119, 86
# and 67 ps on cfg_clk at SS, TT and FF)
set clock_root_stages {core_clk BUFx16f_ASAP7_75t_L 1 cfg_clk BUFx8_ASAP7_75t_L 1}

# SRAM clock taps: the setup at SS that a macro's inputs and read data keep at the tap chosen, on
# global routes before repair. The rest of the block ends at about 20 ps in the flow, so no SRAM
# input becomes its worst path.
set sram_tap_setup_floor 20

# Hold trim: after the routed ECO, every hold cell that keeps 5 ps at FF without it on the
# extracted wires comes out, and the routed rounds after it put back each one whose endpoint then
# falls under that floor. The grade's guard of 10 ps above the margin gives way to them.
unset hold_trim_guard
set hold_trim_floor 5
