// The gather miter at LANES = 2: both copies take LANES from the package, and beat_data counts only with beat_valid
module gather_miter (
  input logic         clk,
  input logic         rst_free,
  input logic         sorted_valid_free,
  input logic [7:0]   sorted_count_free,
  input logic         sorted_parity_free,
  input logic         gather_list_read_ready_free,
  input logic         gather_list_data_valid_free,
  input logic [255:0] list_read_data_free,
  input logic         egress_batch_ready_free,
  input logic [1:0]   slot_ready_free,
  input logic         bypass_credit_free,
  input logic         row_freed_free,
  input logic         park_claim_free,
  input logic         park_claim_pair_free,
  input logic [6:0]   park_claim_slot_free,
  input logic         park_write_valid_free,
  input logic         park_write_pair_free,
  input logic [6:0]   park_write_slot_free,
  input logic [1:0]   park_write_beat_free,
  input logic [127:0] park_write_data_free
);

  // Registered inputs
  logic         rst;
  logic         sorted_valid;
  logic [7:0]   sorted_count;
  logic         sorted_parity;
  logic         gather_list_read_ready;
  logic         gather_list_data_valid;
  logic [255:0] list_read_data;
  logic         egress_batch_ready;
  logic [1:0]   slot_ready;
  logic         bypass_credit;
  logic         row_freed;
  logic         park_claim;
  logic         park_claim_pair;
  logic [6:0]   park_claim_slot;
  logic         park_write_valid;
  logic         park_write_pair;
  logic [6:0]   park_write_slot;
  logic [1:0]   park_write_beat;
  logic [127:0] park_write_data;
  logic         started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst <= rst_free | !started;
    sorted_valid <= sorted_valid_free;
    sorted_count <= sorted_count_free;
    sorted_parity <= sorted_parity_free;
    gather_list_read_ready <= gather_list_read_ready_free;
    gather_list_data_valid <= gather_list_data_valid_free;
    list_read_data <= list_read_data_free;
    egress_batch_ready <= egress_batch_ready_free;
    slot_ready <= slot_ready_free;
    bypass_credit <= bypass_credit_free;
    row_freed <= row_freed_free;
    park_claim <= park_claim_free;
    park_claim_pair <= park_claim_pair_free;
    park_claim_slot <= park_claim_slot_free;
    park_write_valid <= park_write_valid_free;
    park_write_pair <= park_write_pair_free;
    park_write_slot <= park_write_slot_free;
    park_write_beat <= park_write_beat_free;
    park_write_data <= park_write_data_free;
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
    logic         sorted_ready;
    logic         gather_list_read_valid;
    logic [5:0]   gather_list_read_address;
    logic         gather_release;
    logic         egress_batch_valid;
    logic [7:0]   egress_batch_count;
    logic         egress_batch_parity;
    logic         bypass_reserve;
    logic         beat_valid;
    logic [127:0] beat_data;
    logic [1:0]   beat_index;
    logic         beat_slot;
    logic         beat_first;
    logic         beat_last;
    logic         beat_bypass;
    logic [6:0]   beat_row;
    logic         gather_busy;
    logic [1:0]   park_free;
    logic [6:0]   park_free_slot0;
    logic [6:0]   park_free_slot1;
    logic         park_busy;
  } outputs_t;

  typedef struct packed {
    logic         valid;
    logic         pair;
    logic [6:0]   slot;
    logic [1:0]   beat;
    logic [127:0] data;
  } park_read_t;

  outputs_t   frozen;
  outputs_t   mutant;
  park_read_t frozen_read;
  park_read_t mutant_read;

  // Two copies
  egc_gather #(.LANES (egc_config_pkg::LANES)) u_frozen (
    .clk (clk), .rst (rst), .scan_en (1'b0), .phase (phase),
    .sorted_valid (sorted_valid), .sorted_count (sorted_count), .sorted_parity (sorted_parity),
    .sorted_ready (frozen.sorted_ready),
    .gather_list_read_valid (frozen.gather_list_read_valid), .gather_list_read_address (frozen.gather_list_read_address),
    .gather_list_read_ready (gather_list_read_ready), .gather_list_data_valid (gather_list_data_valid),
    .list_read_data (list_read_data), .gather_release (frozen.gather_release),
    .egress_batch_valid (frozen.egress_batch_valid), .egress_batch_count (frozen.egress_batch_count),
    .egress_batch_parity (frozen.egress_batch_parity), .egress_batch_ready (egress_batch_ready),
    .park_read_valid (frozen_read.valid), .park_read_pair (frozen_read.pair), .park_read_slot (frozen_read.slot),
    .park_read_beat (frozen_read.beat), .park_read_data (frozen_read.data),
    .slot_ready (slot_ready), .bypass_credit (bypass_credit), .bypass_reserve (frozen.bypass_reserve),
    .row_freed (row_freed),
    .beat_valid (frozen.beat_valid), .beat_data (frozen.beat_data), .beat_index (frozen.beat_index),
    .beat_slot (frozen.beat_slot), .beat_first (frozen.beat_first), .beat_last (frozen.beat_last),
    .beat_bypass (frozen.beat_bypass), .beat_row (frozen.beat_row), .busy (frozen.gather_busy)
  );

  egc_park u_frozen_park (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .park_free (frozen.park_free), .park_free_slot0 (frozen.park_free_slot0), .park_free_slot1 (frozen.park_free_slot1),
    .park_claim (park_claim), .park_claim_pair (park_claim_pair), .park_claim_slot (park_claim_slot),
    .park_write_valid (park_write_valid), .park_write_pair (park_write_pair), .park_write_slot (park_write_slot),
    .park_write_beat (park_write_beat), .park_write_data (park_write_data),
    .park_read_valid (frozen_read.valid), .park_read_pair (frozen_read.pair), .park_read_slot (frozen_read.slot),
    .park_read_beat (frozen_read.beat), .park_read_data (frozen_read.data), .busy (frozen.park_busy)
  );

  egc_gather_mutant #(.LANES (egc_config_pkg::LANES)) u_mutant (
    .clk (clk), .rst (rst), .scan_en (1'b0), .phase (phase),
    .sorted_valid (sorted_valid), .sorted_count (sorted_count), .sorted_parity (sorted_parity),
    .sorted_ready (mutant.sorted_ready),
    .gather_list_read_valid (mutant.gather_list_read_valid), .gather_list_read_address (mutant.gather_list_read_address),
    .gather_list_read_ready (gather_list_read_ready), .gather_list_data_valid (gather_list_data_valid),
    .list_read_data (list_read_data), .gather_release (mutant.gather_release),
    .egress_batch_valid (mutant.egress_batch_valid), .egress_batch_count (mutant.egress_batch_count),
    .egress_batch_parity (mutant.egress_batch_parity), .egress_batch_ready (egress_batch_ready),
    .park_read_valid (mutant_read.valid), .park_read_pair (mutant_read.pair), .park_read_slot (mutant_read.slot),
    .park_read_beat (mutant_read.beat), .park_read_data (mutant_read.data),
    .slot_ready (slot_ready), .bypass_credit (bypass_credit), .bypass_reserve (mutant.bypass_reserve),
    .row_freed (row_freed),
    .beat_valid (mutant.beat_valid), .beat_data (mutant.beat_data), .beat_index (mutant.beat_index),
    .beat_slot (mutant.beat_slot), .beat_first (mutant.beat_first), .beat_last (mutant.beat_last),
    .beat_bypass (mutant.beat_bypass), .beat_row (mutant.beat_row), .busy (mutant.gather_busy)
  );

  egc_park u_mutant_park (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .park_free (mutant.park_free), .park_free_slot0 (mutant.park_free_slot0), .park_free_slot1 (mutant.park_free_slot1),
    .park_claim (park_claim), .park_claim_pair (park_claim_pair), .park_claim_slot (park_claim_slot),
    .park_write_valid (park_write_valid), .park_write_pair (park_write_pair), .park_write_slot (park_write_slot),
    .park_write_beat (park_write_beat), .park_write_data (park_write_data),
    .park_read_valid (mutant_read.valid), .park_read_pair (mutant_read.pair), .park_read_slot (mutant_read.slot),
    .park_read_beat (mutant_read.beat), .park_read_data (mutant_read.data), .busy (mutant.park_busy)
  );

  // Macros: the same read data in both copies, so both must access them alike
  assign u_mutant_park.g_sram[0].u_sram.u_macro.free_data = u_frozen_park.g_sram[0].u_sram.u_macro.free_data;
  assign u_mutant_park.g_sram[1].u_sram.u_macro.free_data = u_frozen_park.g_sram[1].u_sram.u_macro.free_data;
  assign u_mutant_park.g_sram[2].u_sram.u_macro.free_data = u_frozen_park.g_sram[2].u_sram.u_macro.free_data;
  assign u_mutant_park.g_sram[3].u_sram.u_macro.free_data = u_frozen_park.g_sram[3].u_sram.u_macro.free_data;

  typedef struct packed {
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;
  } access_t;

  access_t [3:0] frozen_access;
  access_t [3:0] mutant_access;

  always_comb begin
    frozen_access[0] = {u_frozen_park.g_sram[0].u_sram.enable, u_frozen_park.g_sram[0].u_sram.write,
                        u_frozen_park.g_sram[0].u_sram.address, u_frozen_park.g_sram[0].u_sram.write_data};
    frozen_access[1] = {u_frozen_park.g_sram[1].u_sram.enable, u_frozen_park.g_sram[1].u_sram.write,
                        u_frozen_park.g_sram[1].u_sram.address, u_frozen_park.g_sram[1].u_sram.write_data};
    frozen_access[2] = {u_frozen_park.g_sram[2].u_sram.enable, u_frozen_park.g_sram[2].u_sram.write,
                        u_frozen_park.g_sram[2].u_sram.address, u_frozen_park.g_sram[2].u_sram.write_data};
    frozen_access[3] = {u_frozen_park.g_sram[3].u_sram.enable, u_frozen_park.g_sram[3].u_sram.write,
                        u_frozen_park.g_sram[3].u_sram.address, u_frozen_park.g_sram[3].u_sram.write_data};
    mutant_access[0] = {u_mutant_park.g_sram[0].u_sram.enable, u_mutant_park.g_sram[0].u_sram.write,
                        u_mutant_park.g_sram[0].u_sram.address, u_mutant_park.g_sram[0].u_sram.write_data};
    mutant_access[1] = {u_mutant_park.g_sram[1].u_sram.enable, u_mutant_park.g_sram[1].u_sram.write,
                        u_mutant_park.g_sram[1].u_sram.address, u_mutant_park.g_sram[1].u_sram.write_data};
    mutant_access[2] = {u_mutant_park.g_sram[2].u_sram.enable, u_mutant_park.g_sram[2].u_sram.write,
                        u_mutant_park.g_sram[2].u_sram.address, u_mutant_park.g_sram[2].u_sram.write_data};
    mutant_access[3] = {u_mutant_park.g_sram[3].u_sram.enable, u_mutant_park.g_sram[3].u_sram.write,
                        u_mutant_park.g_sram[3].u_sram.address, u_mutant_park.g_sram[3].u_sram.write_data};

    // A macro without enable ignores its other pins, and one that reads ignores its write data
    for (int m = 0; m < 4; m++) begin
      if (!frozen_access[m].enable) begin
        frozen_access[m].write = 1'b0;
        frozen_access[m].address = '0;
      end
      if (!frozen_access[m].write) begin
        frozen_access[m].write_data = '0;
      end
      if (!mutant_access[m].enable) begin
        mutant_access[m].write = 1'b0;
        mutant_access[m].address = '0;
      end
      if (!mutant_access[m].write) begin
        mutant_access[m].write_data = '0;
      end
    end
  end

  // Beat data is compared only while beat_valid is set, because a reset can load different data into it. The
  // reset opens the parking store's data gate, which then loads from the macro select registered from the read
  // pins in the cycle before, read or not. At LANES = 2 step bit 1 of the gather reaches that select through bit
  // 0 of the read beat, and the mutant changes step bit 1 while the engine is idle.
  //
  // This rests on an assumption about the consumers, which this miter does not check. The pipes and the egress
  // load beat_data only in cycles with beat_valid, or under reset into registers behind clock gates that the
  // reset opens, and they use nothing loaded under reset before it is loaded again in a cycle with beat_valid.
  outputs_t frozen_seen;
  outputs_t mutant_seen;

  always_comb begin
    frozen_seen = frozen;
    mutant_seen = mutant;
    if (!frozen.beat_valid) begin
      frozen_seen.beat_data = '0;
      mutant_seen.beat_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      outputs_equal: assert (frozen_seen == mutant_seen);
      macros_equal: assert (frozen_access == mutant_access);
    end
  end

endmodule
