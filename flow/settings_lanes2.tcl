# Layout settings of the two-lane derivative (release 1.6), on top of those of the spare base
source [file join [file dirname [info script]] settings_spare.tcl]

# Floorplan. The same plan on a core sized so that the routed cells, spares among them, fill 52%
# of the area left after macros, halos and the keep-out.
set core_width 191.6
set core_height 159.7

# Release 1.5's signal pins in their order and on their sides, spread over this outline's edges.
# make writes that abstract before the floorplan.
set pin_abstract $::env(PIN_ABSTRACT)

# Spare groups. The egress unit's two sequencers are placed apart on this outline, the row
# reader under the output SRAMs and the batch queue and scan beside the sort, so each gets a
# group of its own (reader and queue; group names take letters only).
set spare_units {
  regs          core_clk 2 {u_regs.*}
  ingress       core_clk 1 {u_ingress.batch_* u_ingress.close* u_ingress.flush* u_ingress.open_*}
  sort          core_clk 1 {u_sort.merge_state* u_sort.merge_count* u_sort.level* u_sort.close_pending*}
  reader        core_clk 1 {u_egress.read_*}
  queue         core_clk 1 {u_egress.batch_queue* u_egress.index_count* u_egress.scan_position*}
  cfg           cfg_clk  2 {u_cfg.*}
}

# Timing repair: every output port gets a buffer that drives its pin alone
set port_own_driver 1


# Clock tree: the roots under the clock gates, which drive a few leaf buffers each
set gated_root_buffer BUFx8_ASAP7_75t_L
