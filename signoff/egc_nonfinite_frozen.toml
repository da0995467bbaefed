# Written by scripts/eco_frozen.py from the ECO's build (make eco-frozen VARIANT=derivative ECO=nonfinite).
# Do not edit: run it again after a change to the ECO.

[frozen]
start = "build/derivative/flow/final/latest/egc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO: the old cones of the changed registers come out, and the new clock gate joins the tree with its branch and sinks"
except = [
  # Removed: base cells that the moved register inputs left without loads (93)
  "_51015_",
  "_51018_",
  "_51022_",
  "_51023_",
  "_51024_",
  "_51026_",
  "_51028_",
  "_51029_",
  "_51031_",
  "_51032_",
  "_51033_",
  "_51040_",
  "_51042_",
  "_51088_",
  "_51089_",
  "_51090_",
  "_51132_",
  "_51144_",
  "_51159_",
  "_51160_",
  "_51162_",
  "_51163_",
  "_51164_",
  "_51165_",
  "_51166_",
  "_51167_",
  "_51171_",
  "_51172_",
  "_51176_",
  "_51180_",
  "_51181_",
  "_51182_",
  "_51184_",
  "_51185_",
  "_51186_",
  "_51188_",
  "_51191_",
  "_51192_",
  "_51193_",
  "_51196_",
  "_51199_",
  "_51200_",
  "_51205_",
  "_51206_",
  "_51211_",
  "_51212_",
  "_51217_",
  "_51218_",
  "_51222_",
  "_51223_",
  "_51224_",
  "_51228_",
  "_51229_",
  "_51233_",
  "_51237_",
  "_51241_",
  "_51245_",
  "_51249_",
  "_51250_",
  "_51254_",
  "_51258_",
  "_51259_",
  "_51263_",
  "_51264_",
  "_51268_",
  "_51269_",
  "_51273_",
  "_51277_",
  "_51281_",
  "_51285_",
  "_51286_",
  "_51290_",
  "_51294_",
  "_51295_",
  "_51299_",
  "_51303_",
  "_51304_",
  "_51305_",
  "_51306_",
  "_51307_",
  "_51308_",
  "_51312_",
  "_51316_",
  "_51320_",
  "_51321_",
  "_51325_",
  "rebuffer288",
  "rebuffer289",
  "rebuffer290",
  "rebuffer291",
  "rebuffer663",
  "rebuffer664",
  "rebuffer665",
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
max = 858

[[goal]]
figure = "nets_rerouted"
max = 1790
