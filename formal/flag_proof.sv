// STATUS bit 2 of release 1.4 on top of the counter checks
module flag_proof (input logic clk);

  regs_proof u_counters (.clk (clk));

  // Set, clear and read in cycle P
  logic set;
  logic clear;
  logic status_read;

  assign set = u_counters.row_nonfinite;
  assign clear = u_counters.u_regs.access & u_counters.access_write & (u_counters.access_address == 16'h0010)
               & u_counters.access_data[2];
  assign status_read = u_counters.u_regs.access & !u_counters.access_write & (u_counters.access_address == 16'h0010);

  // Values before the edge
  logic       seen = 1'b0;
  logic       reset_before;
  logic       set_before;
  logic       clear_before;
  logic       read_before;
  logic       flag_before;
  logic [1:0] status_before;

  always_ff @(posedge clk) begin
    seen <= 1'b1;
    reset_before <= u_counters.rst;
    set_before <= set;
    clear_before <= clear;
    read_before <= status_read;
    flag_before <= u_counters.u_regs.nonfinite_seen;
    status_before <= {u_counters.busy, u_counters.batch_open};
  end

  // Flag rules
  logic flag;

  assign flag = u_counters.u_regs.nonfinite_seen;

  always_comb begin
    if (seen) begin
      flag_cleared: assert (!reset_before || !flag);
      flag_set: assert (reset_before || !set_before || flag);
      flag_clear: assert (reset_before || set_before || !clear_before || !flag);
      flag_held: assert (reset_before || set_before || clear_before || flag == flag_before);
      status_loaded: assert (!read_before || u_counters.u_regs.read_data == {29'd0, flag_before, status_before});
    end
    set_over_clear: cover (seen && !reset_before && set_before && clear_before);
    clear_alone: cover (seen && !reset_before && !set_before && clear_before && flag_before);
    read_while_set: cover (seen && read_before && flag_before);
  end

endmodule
