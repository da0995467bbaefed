# Written by scripts/eco_frozen.py from the ECO's build (make eco-frozen VARIANT=grade1200 ECO=nonfinite).
# Do not edit: run it again after a change to the ECO.

[frozen]
start = "build/grade1200/flow/final/latest/egc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO: the old cones of the changed registers come out, and the new clock gate joins the tree with its branch and sinks"
except = [
  # Removed: base cells that the moved register inputs left without loads (85)
  "_51164_",
  "_51170_",
  "_51171_",
  "_51173_",
  "_51175_",
  "_51177_",
  "_51178_",
  "_51179_",
  "_51180_",
  "_51181_",
  "_51182_",
  "_51183_",
  "_51184_",
  "_51185_",
  "_51186_",
  "_51187_",
  "_51189_",
  "_51190_",
  "_51205_",
  "_51207_",
  "_51208_",
  "_51231_",
  "_51236_",
  "_51244_",
  "_51245_",
  "_51246_",
  "_51248_",
  "_51250_",
  "_51262_",
  "_51319_",
  "_51320_",
  "_51323_",
  "_51324_",
  "_51325_",
  "_51331_",
  "_51332_",
  "_51335_",
  "_51337_",
  "_51338_",
  "_51342_",
  "_51343_",
  "_51347_",
  "_51348_",
  "_51352_",
  "_51353_",
  "_51357_",
  "_51358_",
  "_51362_",
  "_51363_",
  "_51364_",
  "_51365_",
  "_51368_",
  "_51369_",
  "_51373_",
  "_51377_",
  "_51381_",
  "_51385_",
  "_51389_",
  "_51390_",
  "_51394_",
  "_51398_",
  "_51399_",
  "_51403_",
  "_51404_",
  "_51406_",
  "_51408_",
  "_51409_",
  "_51413_",
  "_51417_",
  "_51421_",
  "_51425_",
  "_51426_",
  "_51430_",
  "_51434_",
  "_51435_",
  "_51439_",
  "_51443_",
  "_51444_",
  "_51445_",
  "_51446_",
  "_51450_",
  "_51454_",
  "_51458_",
  "_51459_",
  "_51463_",
  # Clock tree: the new clock gate, a sink of the tree leaf of the reference gate (1)
  "u_regs.u_gate_nonfinite.u_icg",
  # Clock tree: the gate's branch, built as the reference gate's (2)
  "eco_nonfinite_clkbuf_0_u_regs_u_gate_nonfinite_u_icg",
  "eco_nonfinite_clkbuf_1_u_regs_u_gate_nonfinite_u_icg",
  # Clock tree: the new flip-flops, sinks of that branch or of an ungated leaf (34)
  "u_egress.row_flag$_DFFE_PP_",
  "u_egress.row_nonfinite$_SDFF_PP0_",
  "u_regs.nonfinite[0]$_DFF_P_",
  "u_regs.nonfinite[10]$_DFF_P_",
  "u_regs.nonfinite[11]$_DFF_P_",
  "u_regs.nonfinite[12]$_DFF_P_",
  "u_regs.nonfinite[13]$_DFF_P_",
  "u_regs.nonfinite[14]$_DFF_P_",
  "u_regs.nonfinite[15]$_DFF_P_",
  "u_regs.nonfinite[16]$_DFF_P_",
  "u_regs.nonfinite[17]$_DFF_P_",
  "u_regs.nonfinite[18]$_DFF_P_",
  "u_regs.nonfinite[19]$_DFF_P_",
  "u_regs.nonfinite[1]$_DFF_P_",
  "u_regs.nonfinite[20]$_DFF_P_",
  "u_regs.nonfinite[21]$_DFF_P_",
  "u_regs.nonfinite[22]$_DFF_P_",
  "u_regs.nonfinite[23]$_DFF_P_",
  "u_regs.nonfinite[24]$_DFF_P_",
  "u_regs.nonfinite[25]$_DFF_P_",
  "u_regs.nonfinite[26]$_DFF_P_",
  "u_regs.nonfinite[27]$_DFF_P_",
  "u_regs.nonfinite[28]$_DFF_P_",
  "u_regs.nonfinite[29]$_DFF_P_",
  "u_regs.nonfinite[2]$_DFF_P_",
  "u_regs.nonfinite[30]$_DFF_P_",
  "u_regs.nonfinite[31]$_DFF_P_",
  "u_regs.nonfinite[3]$_DFF_P_",
  "u_regs.nonfinite[4]$_DFF_P_",
  "u_regs.nonfinite[5]$_DFF_P_",
  "u_regs.nonfinite[6]$_DFF_P_",
  "u_regs.nonfinite[7]$_DFF_P_",
  "u_regs.nonfinite[8]$_DFF_P_",
  "u_regs.nonfinite[9]$_DFF_P_",
]

# No start cell moves, and the ECO stays within twice the netlist comparison's counts
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 808

[[goal]]
figure = "nets_rerouted"
max = 1738
