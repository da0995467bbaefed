# Functional mode of egc, 1.2 GHz grade (ASAP7 units: ps, fF)

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is held low for the whole of functional mode and switches only while the clocks
# run at the shift rate, where the shift mode times it. So no functional setup check starts at
# scan_en, in the flow as in the sign-off. The sign-off holds it at 0. The layout flow sets
# ::egc_scan_en_free to leave it free, so that hold repair still pads the shift paths and the
# scan_en tree, and cuts only its setup paths, which would otherwise reach the cfg_clk flops
# as a core_clk crossing.
if {![info exists ::egc_scan_en_free] || !$::egc_scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# Loads
set_load 3 [get_ports in_ready]
set_load 10 [get_ports out_* -filter "direction == output"]
set_load 5 [get_ports cfg_* -filter "direction == output"]
set_load 5 [get_ports scan_out*]

# Drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Ingress, west edge
set_input_delay {*}$core_outside -max 333 [get_ports in_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports in_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 333 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Egress, east edge
set_input_delay {*}$core_outside -max 416.5 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 416.5 [get_ports out_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports out_* -filter "direction == output"]

# Register port, south edge
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -max 1800 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 1800 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# Scan ports, timed on the clock of their chain (0 to 6 core_clk, 7 cfg_clk)
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 333 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 333 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 333 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 333 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# The reset pins are asynchronous and go only into their two-flop synchronizers, so their
# paths are bounded by one core_clk period and carry no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# The register handshake crosses both ways between the asynchronous clocks. Request and
# acknowledge pass through synchronizers and the data registers are held while they cross,
# so one core_clk period bounds the skew between bits and hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
