models/ICGx1_ASAP7_75t_L.sv
rtl/egc_clock_gate.sv
rtl/egc_lane_add.sv
rtl/egc_pipe.sv
rtl/egc_acc.sv
tests/unit/egc_reduce_tb.sv
