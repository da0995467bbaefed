# Layout settings of egc, by stage (lengths in um)

# Kit
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L

# Floorplan. The core is sized so that the routed cells fill 52% of the area left after
# macros, halos and the keep-out (specification, Area and outline).
set core_width 197.1
set core_height 164.3
set core_margin 2.16
set pin_halo 8.0
set macro_halo 1.0
set ingress_strip 10.0
set runs_channel 50.0
set keepout_size 20.0
set keepout_layers {M1 M2 M3 M4}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7

# Macros, west to east along the north edge in back-to-back pairs, then the runs pair. The
# patterns take the parking SRAMs as u_park.u_sram0.u_macro or from a generate loop.
set park_pairs {
  {u_park.*sram*0*u_macro u_park.*sram*1*u_macro}
  {u_park.*sram*2*u_macro u_park.*sram*3*u_macro}
  {u_egress.u_ring0.u_macro u_egress.u_ring1.u_macro}
}
set runs_macros {u_sort.u_runs0.u_macro u_sort.u_runs1.u_macro}

# Scan
set scan_chains_core 7
set scan_chains_cfg 1
set scan_clock_core core_clk
set scan_clock_cfg cfg_clk
set sync_first_stage {*_sync.stage1*}
set scan_order_method leaves

# Power grid
set supply_pin_layer M7
set tap_distance 25.0
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 21.6
set macro_strap_width 0.12
set macro_strap_pitch 2.16

# Placement
set place_density 0.62
set utilization_target 0.52
set utilization_margin 0.03

# Accumulator file report
set regfile_cells {u_acc.*}
set regfile_users {u_pipe0.* u_pipe1.*}
set regfile_density_limit 0.70

# Clock tree, skew in ps
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set cts_hold_clock_gates 0
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_levels 2

# Timing repair, in ps
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 5
set hold_margin 5
set hold_buffer_percent 30
set hold_delay_cells {}

# Routing
set route_adjustment 0.20
set route_iterations 64

# Fill: decaps and fillers of both flavors close every gap in the rows, as the sign-off DRC wants
set filler_masters {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
