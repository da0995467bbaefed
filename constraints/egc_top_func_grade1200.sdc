# Functional mode of egc_top at 1.2 GHz, the wrapper that times egc's Liberty models against its netlist (ASAP7 units: ps, fF)

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Clock arrival at the registers outside the block. The block's own SDC refers its port budgets
# to its mean register clock arrival, which a Liberty model hides, so both tops add these fixed
# latencies to every budget instead. They are egc's mean arrivals at each corner (run 019), and
# the timing script sets ::egc_top_corner to slow or fast before it reads this file.
set core_latency [dict get {slow 232 fast 143} $::egc_top_corner]
set cfg_latency [dict get {slow 76 fast 46} $::egc_top_corner]

# Ingress, west edge
set ingress [get_ports in_* -filter "direction == input"]
set_input_delay -clock core_clk -max [expr {333 + $core_latency}] $ingress
set_input_delay -clock core_clk -min $core_latency $ingress
set_output_delay -clock core_clk -max [expr {333 - $core_latency}] [get_ports in_ready]
set_output_delay -clock core_clk -min [expr {-$core_latency}] [get_ports in_ready]

# Egress, east edge
set egress [get_ports out_* -filter "direction == output"]
set_input_delay -clock core_clk -max [expr {416.5 + $core_latency}] [get_ports out_ready]
set_input_delay -clock core_clk -min $core_latency [get_ports out_ready]
set_output_delay -clock core_clk -max [expr {416.5 - $core_latency}] $egress
set_output_delay -clock core_clk -min [expr {-$core_latency}] $egress

# Register port, south edge
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay -clock cfg_clk -max [expr {1800 + $cfg_latency}] $cfg_inputs
set_input_delay -clock cfg_clk -min $cfg_latency $cfg_inputs
set_output_delay -clock cfg_clk -max [expr {1800 - $cfg_latency}] $cfg_outputs
set_output_delay -clock cfg_clk -min [expr {-$cfg_latency}] $cfg_outputs

# Scan ports, on the clock of their chain (0 to 6 core_clk, 7 cfg_clk)
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock core_clk -max [expr {333 + $core_latency}] $core_scan_in
set_input_delay -clock core_clk -min $core_latency $core_scan_in
set_output_delay -clock core_clk -max [expr {333 - $core_latency}] $core_scan_out
set_output_delay -clock core_clk -min [expr {-$core_latency}] $core_scan_out
set_input_delay -clock cfg_clk -max [expr {333 + $cfg_latency}] [get_ports {scan_in[7]}]
set_input_delay -clock cfg_clk -min $cfg_latency [get_ports {scan_in[7]}]
set_output_delay -clock cfg_clk -max [expr {333 - $cfg_latency}] [get_ports {scan_out[7]}]
set_output_delay -clock cfg_clk -min [expr {-$cfg_latency}] [get_ports {scan_out[7]}]

# Exceptions of the block's own SDC. The resets go only into their synchronizers, and the
# register handshake crosses between the asynchronous clocks.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
