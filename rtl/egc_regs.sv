// Register block on core_clk. The request flag from the cfg side is synchronized and each rising edge of it
// performs one access from the cfg side's holding registers. The read value is held for the cfg side, and the
// acknowledge flag stays high until the request falls. While the core is in reset no access is performed.
module egc_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        request,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic        flush,
  output logic        in_enable,
  output logic        out_enable,
  output logic [7:0]  batch_size,

  input  logic        lookup_done,
  input  logic        row_sent,
  input  logic        batch_closed,
  input  logic        batch_open,
  input  logic        busy
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_BATCH_SIZE = 16'h0008;
  localparam logic [15:0] ADDRESS_FLUSH = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0010;
  localparam logic [15:0] ADDRESS_LOOKUPS = 16'h0014;
  localparam logic [15:0] ADDRESS_ROWS = 16'h0018;
  localparam logic [15:0] ADDRESS_BATCHES = 16'h001C;
  localparam logic [15:0] ADDRESS_LANES = 16'h0020;

  // Request crossing
  logic request_synced;
  logic request_seen;
  logic access;

  egc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  assign access = request_synced & !request_seen & !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_synced;
      acknowledge <= access | (acknowledge & request_synced);
    end
  end

  // Write decode
  logic write_control;
  logic write_batch_size;
  logic write_flush;

  assign write_control = access & access_write & (access_address == ADDRESS_CONTROL);
  assign write_batch_size = access & access_write & (access_address == ADDRESS_BATCH_SIZE)
                          & (access_data != 32'd0) & (access_data <= 32'd128);
  assign write_flush = access & access_write & (access_address == ADDRESS_FLUSH) & access_data[0];

  // Control registers
  logic [1:0] control;

  always_ff @(posedge clk) begin
    if (rst) begin
      control <= 2'b11;
      batch_size <= 8'd128;
      flush <= 1'b0;
    end else begin
      if (write_control) begin
        control <= access_data[1:0];
      end
      if (write_batch_size) begin
        batch_size <= access_data[7:0];
      end
      flush <= write_flush;
    end
  end

  assign in_enable = control[0];
  assign out_enable = control[1];

  // Event counters
  logic [31:0] lookups;
  logic [31:0] rows;
  logic [31:0] batches;
  logic        lookups_clk;
  logic        rows_clk;
  logic        batches_clk;

  egc_clock_gate u_gate_lookups (
    .clk       (clk),
    .enable    (lookup_done),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (lookups_clk)
  );

  egc_clock_gate u_gate_rows (
    .clk       (clk),
    .enable    (row_sent),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (rows_clk)
  );

  egc_clock_gate u_gate_batches (
    .clk       (clk),
    .enable    (batch_closed),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (batches_clk)
  );

  always_ff @(posedge lookups_clk) begin
    if (rst) begin
      lookups <= '0;
    end else begin
      lookups <= lookups + 32'd1;
    end
  end

  always_ff @(posedge rows_clk) begin
    if (rst) begin
      rows <= '0;
    end else begin
      rows <= rows + 32'd1;
    end
  end

  always_ff @(posedge batches_clk) begin
    if (rst) begin
      batches <= '0;
    end else begin
      batches <= batches + 32'd1;
    end
  end

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      ADDRESS_ID:         read_value = 32'h45474301;
      ADDRESS_CONTROL:    read_value = {30'd0, control};
      ADDRESS_BATCH_SIZE: read_value = {24'd0, batch_size};
      ADDRESS_STATUS:     read_value = {30'd0, busy, batch_open};
      ADDRESS_LOOKUPS:    read_value = lookups;
      ADDRESS_ROWS:       read_value = rows;
      ADDRESS_BATCHES:    read_value = batches;
      ADDRESS_LANES:      read_value = 32'(LANES);
      default:            read_value = 32'd0;
    endcase
  end

  // Held read data
  // This register has no reset and its gate ignores rst, so a value the cfg side is still sampling after an
  // acknowledge cut short by a core reset stays stable.
  logic read_clk;

  egc_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (access),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= access_write ? 32'd0 : read_value;
  end

endmodule
