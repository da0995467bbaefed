# Layout settings of the spare base (release 1.4), on top of those of the derivative outline
source [file join [file dirname [info script]] settings_derivative.tcl]

# Floorplan: release 1.1's signal pins, copied from its abstract
set pin_abstract views/derivative/egc.lef

# Spare cells. A group holds one cell of each kind below, two of the NAND2, NOR2 and INV, all of
# x1 drive. The grid puts one group about every 15 um over the free rows. More groups go beside
# the control units where fixes land, and beside the cfg_clk logic with their flop on cfg_clk.
set spare_masters {
  SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
}
set spare_pitch 15.0
set spare_units {
  regs      core_clk 2 {u_regs.*}
  ingress   core_clk 1 {u_ingress.batch_* u_ingress.close* u_ingress.flush* u_ingress.open_*}
  sort      core_clk 1 {u_sort.merge_state* u_sort.merge_count* u_sort.level* u_sort.close_pending*}
  egress    core_clk 1 {u_egress.read_* u_egress.batch_queue* u_egress.index_count* u_egress.scan_position*}
  cfg       cfg_clk  2 {u_cfg.*}
}
set spare_unit_distance 10.0

# A group keeps this far from the accumulator file's bins, the macros and the keep-out, so that
# legalization does not push it into them
set spare_clearance 2.0

# Vt recovery: the register block's endpoints, its clock-gate enables among them, keep 100 ps of
# setup at SS, or what they had if less. A metal-only change that lands there has two x1 stages
# and a 15 um detour to pay for, about 40 ps at SS each.
set recovery_guard_pins {u_regs.*}
set recovery_guard_margin 100

# A round is taken back whole when a path under the floor keeps a loss that no moved cell on it
# explains. On this layout about 20 sort merge endpoints already under the floor lost 1.0 to
# 1.1 ps that way in every round, so no cell moved up at all. They may lose up to 1.5 ps here.
set recovery_loss_tolerance 1.5
