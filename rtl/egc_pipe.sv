// Reduction pipe PIPE adds elements 4*PIPE to 4*PIPE+3 of every pipe beat into entry {slot, beat} of its own bank.
// Stage R reads the entry, or takes -0.0 on a segment's first lookup, the lanes run A1 to A3, and the result is
// written back at the end of A3, three cycles after R, so the next visit to the entry four cycles later reads it.
// At LANES = 2 the beat's second half is captured in its own cycle and goes through R one cycle after the first half.
module egc_pipe #(
  parameter int LANES = 4,
  parameter int PIPE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [1:0]   beat_index,
  input  logic         beat_slot,
  input  logic         beat_first,
  input  logic         beat_bypass,
  output logic [2:0]   read_entry,
  input  logic [127:0] read_data,
  output logic [1:0]   write_enable,
  output logic [2:0]   write_entry,
  output logic [127:0] write_data
);

  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  logic                pipe_beat;
  logic                valid_r;
  logic [2:0]          entry_r;
  logic                first_r;
  logic                half_r;
  logic [16*LANES-1:0] gradient_r;

  assign pipe_beat = beat_valid && !beat_bypass;

  // Control pipeline
  logic       valid_a1;
  logic       valid_a2;
  logic       valid_a3;
  logic [2:0] entry_a1;
  logic [2:0] entry_a2;
  logic [2:0] entry_a3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a1 <= 1'b0;
      valid_a2 <= 1'b0;
      valid_a3 <= 1'b0;
      entry_a1 <= 3'd0;
      entry_a2 <= 3'd0;
      entry_a3 <= 3'd0;
    end else begin
      valid_a1 <= valid_r;
      valid_a2 <= valid_a1;
      valid_a3 <= valid_a2;
      entry_a1 <= entry_r;
      entry_a2 <= entry_a1;
      entry_a3 <= entry_a2;
    end
  end

  // Stage R sources
  if (LANES == 4) begin : g_full

    assign valid_r = pipe_beat;
    assign entry_r = {beat_slot, beat_index};
    assign first_r = beat_first;
    assign half_r = 1'b0;
    assign gradient_r = beat_data[64*PIPE +: 64];
    assign write_enable = {2{valid_a3}};

  end else begin : g_half

    logic        second_valid;
    logic        capture_clock;
    logic [2:0]  second_entry;
    logic        second_first;
    logic [31:0] second_gradient;

    // The beat bus is not held into the next cycle, so the second half is captured with the first
    egc_clock_gate u_gate_capture (
      .clk       (clk),
      .enable    (pipe_beat),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      second_entry <= {beat_slot, beat_index};
      second_first <= beat_first;
      second_gradient <= beat_data[64*PIPE+32 +: 32];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        second_valid <= 1'b0;
      end else begin
        second_valid <= pipe_beat;
      end
    end

    assign valid_r = pipe_beat || second_valid;
    assign entry_r = second_valid ? second_entry : {beat_slot, beat_index};
    assign first_r = second_valid ? second_first : beat_first;
    assign half_r = second_valid;
    assign gradient_r = second_valid ? second_gradient : beat_data[64*PIPE +: 32];

    // Half pipeline, one write enable per 64-bit half of the entry
    logic half_a1;
    logic half_a2;
    logic half_a3;

    always_ff @(posedge clk) begin
      if (rst) begin
        half_a1 <= 1'b0;
        half_a2 <= 1'b0;
        half_a3 <= 1'b0;
      end else begin
        half_a1 <= half_r;
        half_a2 <= half_a1;
        half_a3 <= half_a2;
      end
    end

    assign write_enable = {valid_a3 && half_a3, valid_a3 && !half_a3};

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(second_valid && beat_valid));
      end
    end

  end

  assign read_entry = entry_r;

  // Lanes
  logic [31:0] lane_sum [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [31:0] lane_operand;

    assign lane_operand = first_r ? NEGATIVE_ZERO : read_data[32*(LANES*half_r + lane) +: 32];

    egc_lane_add u_lane (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .valid_r  (valid_r),
      .valid_a1 (valid_a1),
      .valid_a2 (valid_a2),
      .sum_in   (lane_operand),
      .gradient (gradient_r[16*lane +: 16]),
      .sum_out  (lane_sum[lane])
    );

  end

  // Write-back at the end of A3
  assign write_entry = entry_a3;

  for (genvar element = 0; element < 4; element++) begin : g_write_data
    assign write_data[32*element +: 32] = lane_sum[element % LANES];
  end

endmodule
