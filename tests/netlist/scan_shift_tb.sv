// Scan shift testbench of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_shift_config::*;

  localparam realtime SHIFT_PERIOD = 10.0;

  logic clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [7:0] pattern [0:CYCLES-1];

  logic [31:0] cfg_rdata;
  logic [127:0] out_data;
  logic [31:0] out_index;
  logic [1:0] out_beat;
  logic cfg_ack;
  logic in_ready;
  logic out_valid;
  logic out_batch_end;

  // Both domains shift on the same clock
  egc u_dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .cfg_clk       (clock),
    .cfg_rst_n     (1'b1),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (128'd0),
    .in_index      (32'd0),
    .in_slot       (8'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_data      (out_data),
    .out_index     (out_index),
    .out_beat      (out_beat),
    .out_batch_end (out_batch_end),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (16'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  // Sample and drive on the falling edge, away from the shift edge
  initial begin
    int trace;

    $readmemh(PATTERN_FILE, pattern);
    trace = $fopen(TRACE_FILE, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fdisplay(trace, "%0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(trace);
    $finish;
  end

endmodule
