// Register port on cfg_clk. A sampled cfg_req starts an access when the port is idle: we, address and data go
// into holding registers and a level request crosses to the core. The synchronized acknowledge loads cfg_rdata
// from the core's held read data, raises cfg_ack and drops the request, and cfg_ack falls once cfg_req and the
// acknowledge are both low again.
module egc_cfg (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // Port sampling
  logic request_sampled;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_sampled <= 1'b0;
    end else begin
      request_sampled <= cfg_req;
    end
  end

  // Acknowledge crossing
  logic acknowledge_synced;
  logic start;
  logic answer;

  egc_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign start = !rst & request_sampled & !request & !cfg_ack & !acknowledge_synced;
  assign answer = request & acknowledge_synced;

  // Holding registers
  // These have no reset and their gate ignores rst, so a cfg reset never changes them while the core may
  // still be sampling them.
  logic hold_clk;

  egc_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (start),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_write <= cfg_we;
    access_address <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      request <= start | (request & !acknowledge_synced);
      cfg_ack <= answer | (cfg_ack & (request_sampled | acknowledge_synced));
    end
  end

  // Read data
  logic rdata_clk;

  egc_clock_gate u_gate_rdata (
    .clk       (clk),
    .enable    (answer),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

endmodule
