// A mutant of the ingress against the frozen ingress. Both copies read the same register block, phase and inputs.
module ingress_miter (
  input logic         clk,
  input logic         rst_free,
  input logic         request_free,
  input logic         access_write_free,
  input logic [15:0]  access_address_free,
  input logic [31:0]  access_data_free,
  input logic         in_valid_free,
  input logic [127:0] in_data_free,
  input logic [31:0]  in_index_free,
  input logic [7:0]   in_slot_free,
  input logic [1:0]   runs_free_free,
  input logic [1:0]   park_free_free,
  input logic [6:0]   park_free_slot0_free,
  input logic [6:0]   park_free_slot1_free
);

  // Registered inputs
  logic         rst;
  logic         request;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_data;
  logic         in_valid;
  logic [127:0] in_data;
  logic [31:0]  in_index;
  logic [7:0]   in_slot;
  logic [1:0]   runs_free;
  logic [1:0]   park_free;
  logic [6:0]   park_free_slot0;
  logic [6:0]   park_free_slot1;
  logic         started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst <= rst_free | !started;
    request <= request_free;
    access_write <= access_write_free;
    access_address <= access_address_free;
    access_data <= access_data_free;
    in_valid <= in_valid_free;
    in_data <= in_data_free;
    in_index <= in_index_free;
    in_slot <= in_slot_free;
    runs_free <= runs_free_free;
    park_free <= park_free_free;
    park_free_slot0 <= park_free_slot0_free;
    park_free_slot1 <= park_free_slot1_free;
  end

  // Phase as the top drives it
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Outputs of the two copies
  typedef struct packed {
    logic         in_ready;
    logic         batch_open;
    logic         lookup_done;
    logic         batch_closed;
    logic         open_pulse;
    logic         open_parity;
    logic         key_valid;
    logic [63:0]  key;
    logic         close;
    logic [7:0]   close_count;
    logic         park_claim;
    logic         park_claim_pair;
    logic [6:0]   park_claim_slot;
    logic         park_write_valid;
    logic         park_write_pair;
    logic [6:0]   park_write_slot;
    logic [1:0]   park_write_beat;
    logic [127:0] park_write_data;
    logic         busy;
  } outputs_t;

  outputs_t frozen;
  outputs_t mutant;

  // Register block
  logic        acknowledge;
  logic [31:0] read_data;
  logic        flush;
  logic        in_enable;
  logic        out_enable;
  logic [7:0]  batch_size;

  egc_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .flush          (flush),
    .in_enable      (in_enable),
    .out_enable     (out_enable),
    .batch_size     (batch_size),
    .lookup_done    (frozen.lookup_done),
    .row_sent       (1'b0),
    .batch_closed   (frozen.batch_closed),
    .batch_open     (frozen.batch_open),
    .busy           (frozen.busy)
  );


  // Two copies
  egc_ingress u_frozen (
    .clk (clk), .rst (rst), .scan_en (1'b0), .phase (phase),
    .in_valid (in_valid), .in_ready (frozen.in_ready), .in_data (in_data), .in_index (in_index), .in_slot (in_slot),
    .in_enable (in_enable), .batch_size (batch_size), .flush (flush),
    .batch_open (frozen.batch_open), .lookup_done (frozen.lookup_done), .batch_closed (frozen.batch_closed),
    .runs_free (runs_free), .open_pulse (frozen.open_pulse), .open_parity (frozen.open_parity),
    .key_valid (frozen.key_valid), .key (frozen.key), .close (frozen.close), .close_count (frozen.close_count),
    .park_free (park_free), .park_free_slot0 (park_free_slot0), .park_free_slot1 (park_free_slot1),
    .park_claim (frozen.park_claim), .park_claim_pair (frozen.park_claim_pair), .park_claim_slot (frozen.park_claim_slot),
    .park_write_valid (frozen.park_write_valid), .park_write_pair (frozen.park_write_pair),
    .park_write_slot (frozen.park_write_slot), .park_write_beat (frozen.park_write_beat),
    .park_write_data (frozen.park_write_data), .busy (frozen.busy)
  );

  egc_ingress_mutant u_mutant (
    .clk (clk), .rst (rst), .scan_en (1'b0), .phase (phase),
    .in_valid (in_valid), .in_ready (mutant.in_ready), .in_data (in_data), .in_index (in_index), .in_slot (in_slot),
    .in_enable (in_enable), .batch_size (batch_size), .flush (flush),
    .batch_open (mutant.batch_open), .lookup_done (mutant.lookup_done), .batch_closed (mutant.batch_closed),
    .runs_free (runs_free), .open_pulse (mutant.open_pulse), .open_parity (mutant.open_parity),
    .key_valid (mutant.key_valid), .key (mutant.key), .close (mutant.close), .close_count (mutant.close_count),
    .park_free (park_free), .park_free_slot0 (park_free_slot0), .park_free_slot1 (park_free_slot1),
    .park_claim (mutant.park_claim), .park_claim_pair (mutant.park_claim_pair), .park_claim_slot (mutant.park_claim_slot),
    .park_write_valid (mutant.park_write_valid), .park_write_pair (mutant.park_write_pair),
    .park_write_slot (mutant.park_write_slot), .park_write_beat (mutant.park_write_beat),
    .park_write_data (mutant.park_write_data), .busy (mutant.busy)
  );

  // The sort reads close_count only in a cycle with close, so the count is compared there alone
  outputs_t frozen_seen;
  outputs_t mutant_seen;

  always_comb begin
    frozen_seen = frozen;
    mutant_seen = mutant;
    if (!frozen.close) begin
      frozen_seen.close_count = '0;
      mutant_seen.close_count = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      outputs_equal: assert (frozen_seen == mutant_seen);
    end
  end

endmodule
