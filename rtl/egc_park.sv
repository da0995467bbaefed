// Parking store: two pairs of 256x128 SRAMs with a busy map per pair. The ingress
// claims the lowest free slot of a pair and writes a lookup's beats at word {slot, beat[1]}
// of SRAM {pair, beat[0]}, and the gather reads them back on the other phase. Read data
// leaves from a register two cycles after the request, and a read of beat 3 frees the slot.
module egc_park (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  output logic [1:0]   park_free,
  output logic [6:0]   park_free_slot0,
  output logic [6:0]   park_free_slot1,
  input  logic         park_claim,
  input  logic         park_claim_pair,
  input  logic [6:0]   park_claim_slot,

  input  logic         park_write_valid,
  input  logic         park_write_pair,
  input  logic [6:0]   park_write_slot,
  input  logic [1:0]   park_write_beat,
  input  logic [127:0] park_write_data,

  input  logic         park_read_valid,
  input  logic         park_read_pair,
  input  logic [6:0]   park_read_slot,
  input  logic [1:0]   park_read_beat,
  output logic [127:0] park_read_data,

  output logic         busy
);

  // Busy maps
  logic [127:0] map0;
  logic [127:0] map1;
  logic         free_beat3;

  assign free_beat3 = park_read_valid & (park_read_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      map0 <= '0;
      map1 <= '0;
    end else begin
      if (park_claim & !park_claim_pair) begin
        map0[park_claim_slot] <= 1'b1;
      end
      if (park_claim & park_claim_pair) begin
        map1[park_claim_slot] <= 1'b1;
      end
      if (free_beat3 & !park_read_pair) begin
        map0[park_read_slot] <= 1'b0;
      end
      if (free_beat3 & park_read_pair) begin
        map1[park_read_slot] <= 1'b0;
      end
    end
  end

  // Lowest free slot
  logic       found0;
  logic       found1;
  logic [6:0] lowest0;
  logic [6:0] lowest1;

  always_comb begin
    found0 = 1'b0;
    found1 = 1'b0;
    lowest0 = '0;
    lowest1 = '0;
    for (int i = 127; i >= 0; i--) begin
      if (!map0[i]) begin
        found0 = 1'b1;
        lowest0 = 7'(i);
      end
      if (!map1[i]) begin
        found1 = 1'b1;
        lowest1 = 7'(i);
      end
    end
  end

  // The encoder result is registered, so it trails a claim by two cycles. The ingress
  // claims at most once per four beats, which keeps it from offering a slot twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      park_free <= '0;
      park_free_slot0 <= '0;
      park_free_slot1 <= '0;
    end else begin
      park_free <= {found1, found0};
      park_free_slot0 <= lowest0;
      park_free_slot1 <= lowest1;
    end
  end

  assign busy = (|map0) | (|map1);

  // SRAM ports
  logic [3:0]   write_select;
  logic [3:0]   read_select;
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic [127:0] macro_data [4];

  assign write_address = {park_write_slot, park_write_beat[1]};
  assign read_address = {park_read_slot, park_read_beat[1]};

  for (genvar m = 0; m < 4; m++) begin : g_sram
    logic       use_write;
    logic [7:0] address;

    assign write_select[m] = park_write_valid & ({park_write_pair, park_write_beat[0]} == 2'(m));
    assign read_select[m] = park_read_valid & ({park_read_pair, park_read_beat[0]} == 2'(m));
    assign use_write = write_select[m];
    assign address = use_write ? write_address : read_address;

    egc_sram_park u_sram (
      .clk        (clk),
      .enable     (write_select[m] | read_select[m]),
      .write      (use_write),
      .address    (address),
      .write_data (park_write_data),
      .read_data  (macro_data[m])
    );
  end

  // Read data register
  logic       read_pending;
  logic [1:0] read_macro;
  logic       data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_macro <= '0;
    end else begin
      read_pending <= park_read_valid;
      read_macro <= {park_read_pair, park_read_beat[0]};
    end
  end

  egc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_pending),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // Loaded only after a read, so the data holds until the next read returns
  always_ff @(posedge data_clk) begin
    park_read_data <= macro_data[read_macro];
  end

  // Port checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      park_port_conflict: assert ((write_select & read_select) == 4'b0);
      park_claim_busy0: assert (!(park_claim & !park_claim_pair & map0[park_claim_slot]));
      park_claim_busy1: assert (!(park_claim & park_claim_pair & map1[park_claim_slot]));
    end
  end

endmodule
