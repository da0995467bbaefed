// Event counters of the register block, checked on every edge from any start state
module counter_check (
  input logic        clk,
  input logic        rst,
  input logic        pulse,
  input logic [31:0] count
);

  // Values before the edge
  logic        seen = 1'b0;
  logic        reset_before;
  logic        pulse_before;
  logic [31:0] count_before;

  always_ff @(posedge clk) begin
    seen <= 1'b1;
    reset_before <= rst;
    pulse_before <= pulse;
    count_before <= count;
  end

  always_comb begin
    if (seen) begin
      cleared: assert (!reset_before || count == 32'd0);
      counted: assert (reset_before || !pulse_before || count == count_before + 32'd1);
      held: assert (reset_before || pulse_before || count == count_before);
      wrapped: assert (reset_before || !pulse_before || count_before != 32'hFFFFFFFF || count == 32'd0);
    end
    wrap_reached: cover (seen && !reset_before && pulse_before && count_before == 32'hFFFFFFFF);
  end

endmodule

module regs_proof (input logic clk);

  // Free inputs
  // Scan enable opens every gate and would count each cycle, so it is held at 0 as in functional mode.
  logic        rst;
  logic        request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        lookup_done;
  logic        row_sent;
  logic        row_nonfinite;
  logic        batch_closed;
  logic        batch_open;
  logic        busy;

  egc_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .acknowledge    (),
    .read_data      (),
    .flush          (),
    .in_enable      (),
    .out_enable     (),
    .batch_size     (),
    .lookup_done    (lookup_done),
    .row_sent       (row_sent),
    .row_nonfinite  (row_nonfinite),
    .batch_closed   (batch_closed),
    .batch_open     (batch_open),
    .busy           (busy)
  );

  // Counters
  counter_check u_lookups (.clk (clk), .rst (rst), .pulse (lookup_done), .count (u_regs.lookups));
  counter_check u_rows (.clk (clk), .rst (rst), .pulse (row_sent), .count (u_regs.rows));
  counter_check u_batches (.clk (clk), .rst (rst), .pulse (batch_closed), .count (u_regs.batches));
  counter_check u_nonfinite (.clk (clk), .rst (rst), .pulse (row_nonfinite), .count (u_regs.nonfinite));

endmodule
