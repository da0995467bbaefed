// Unit testbench of the ingress, parking and gather, with behavioural sort, accumulator and egress
`timescale 1ps / 1ps

module egc_front_tb;

  localparam int LANES = egc_config_pkg::LANES;
  localparam int MAX_LOOKUPS = 4096;
  localparam int MAX_BATCHES = 256;
  localparam int BYPASS_DEPTH = 8;

  // Clock, reset and phase
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic phase;
  int   cycle = 0;

  always #470 clk = !clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Design under test
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [31:0]  in_index = '0;
  logic [7:0]   in_slot = '0;
  logic         in_enable = 1'b1;
  logic [7:0]   batch_size = 8'd128;
  logic         flush = 1'b0;
  logic         batch_open;
  logic         lookup_done;
  logic         batch_closed;
  logic [1:0]   runs_free = 2'b11;
  logic         open_pulse;
  logic         open_parity;
  logic         key_valid;
  logic [63:0]  key;
  logic         close;
  logic [7:0]   close_count;
  logic [1:0]   park_free;
  logic [6:0]   park_free_slot0;
  logic [6:0]   park_free_slot1;
  logic         park_claim;
  logic         park_claim_pair;
  logic [6:0]   park_claim_slot;
  logic         park_write_valid;
  logic         park_write_pair;
  logic [6:0]   park_write_slot;
  logic [1:0]   park_write_beat;
  logic [127:0] park_write_data;
  logic         park_read_valid;
  logic         park_read_pair;
  logic [6:0]   park_read_slot;
  logic [1:0]   park_read_beat;
  logic [127:0] park_read_data;
  logic         ingress_busy;
  logic         park_busy;

  logic         sorted_valid = 1'b0;
  logic [7:0]   sorted_count = '0;
  logic         sorted_parity = 1'b0;
  logic         sorted_ready;
  logic         gather_list_read_valid;
  logic [5:0]   gather_list_read_address;
  logic         gather_list_read_ready;
  logic         gather_list_data_valid = 1'b0;
  logic [255:0] list_read_data = '0;
  logic         gather_release;
  logic         egress_batch_valid;
  logic [7:0]   egress_batch_count;
  logic         egress_batch_parity;
  logic         egress_batch_ready = 1'b1;
  logic [1:0]   slot_ready = 2'b11;
  logic         bypass_credit = 1'b1;
  logic         bypass_reserve;
  logic         row_freed = 1'b0;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_index;
  logic         beat_slot;
  logic         beat_first;
  logic         beat_last;
  logic         beat_bypass;
  logic [6:0]   beat_row;
  logic         gather_busy;
  logic         grant_enable = 1'b1;

  assign gather_list_read_ready = gather_list_read_valid & phase & grant_enable;

  egc_ingress u_ingress (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .phase            (phase),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_index         (in_index),
    .in_slot          (in_slot),
    .in_enable        (in_enable),
    .batch_size       (batch_size),
    .flush            (flush),
    .batch_open       (batch_open),
    .lookup_done      (lookup_done),
    .batch_closed     (batch_closed),
    .runs_free        (runs_free),
    .open_pulse       (open_pulse),
    .open_parity      (open_parity),
    .key_valid        (key_valid),
    .key              (key),
    .close            (close),
    .close_count      (close_count),
    .park_free        (park_free),
    .park_free_slot0  (park_free_slot0),
    .park_free_slot1  (park_free_slot1),
    .park_claim       (park_claim),
    .park_claim_pair  (park_claim_pair),
    .park_claim_slot  (park_claim_slot),
    .park_write_valid (park_write_valid),
    .park_write_pair  (park_write_pair),
    .park_write_slot  (park_write_slot),
    .park_write_beat  (park_write_beat),
    .park_write_data  (park_write_data),
    .busy             (ingress_busy)
  );

  egc_park u_park (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .park_free        (park_free),
    .park_free_slot0  (park_free_slot0),
    .park_free_slot1  (park_free_slot1),
    .park_claim       (park_claim),
    .park_claim_pair  (park_claim_pair),
    .park_claim_slot  (park_claim_slot),
    .park_write_valid (park_write_valid),
    .park_write_pair  (park_write_pair),
    .park_write_slot  (park_write_slot),
    .park_write_beat  (park_write_beat),
    .park_write_data  (park_write_data),
    .park_read_valid  (park_read_valid),
    .park_read_pair   (park_read_pair),
    .park_read_slot   (park_read_slot),
    .park_read_beat   (park_read_beat),
    .park_read_data   (park_read_data),
    .busy             (park_busy)
  );

  egc_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (1'b0),
    .phase                    (phase),
    .sorted_valid             (sorted_valid),
    .sorted_count             (sorted_count),
    .sorted_parity            (sorted_parity),
    .sorted_ready             (sorted_ready),
    .gather_list_read_valid   (gather_list_read_valid),
    .gather_list_read_address (gather_list_read_address),
    .gather_list_read_ready   (gather_list_read_ready),
    .gather_list_data_valid   (gather_list_data_valid),
    .list_read_data           (list_read_data),
    .gather_release           (gather_release),
    .egress_batch_valid       (egress_batch_valid),
    .egress_batch_count       (egress_batch_count),
    .egress_batch_parity      (egress_batch_parity),
    .egress_batch_ready       (egress_batch_ready),
    .park_read_valid          (park_read_valid),
    .park_read_pair           (park_read_pair),
    .park_read_slot           (park_read_slot),
    .park_read_beat           (park_read_beat),
    .park_read_data           (park_read_data),
    .slot_ready               (slot_ready),
    .bypass_credit            (bypass_credit),
    .bypass_reserve           (bypass_reserve),
    .row_freed                (row_freed),
    .beat_valid               (beat_valid),
    .beat_data                (beat_data),
    .beat_index               (beat_index),
    .beat_slot                (beat_slot),
    .beat_first               (beat_first),
    .beat_last                (beat_last),
    .beat_bypass              (beat_bypass),
    .beat_row                 (beat_row),
    .busy                     (gather_busy)
  );

  // Error count
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Reference model of lookups and batches
  logic [31:0]  lookup_index [MAX_LOOKUPS];
  logic [7:0]   lookup_slot [MAX_LOOKUPS];
  logic [127:0] lookup_data [MAX_LOOKUPS][4];
  int           lookup_batch [MAX_LOOKUPS];
  int           lookup_arrival [MAX_LOOKUPS];
  int           batch_start [MAX_BATCHES];
  int           batch_count [MAX_BATCHES];
  int           batch_limit [MAX_BATCHES];
  int           lookups_sent = 0;
  int           batches_opened = 0;
  int           batches_closed = 0;
  bit           model_open = 0;
  bit           model_flush_pending = 0;
  int           pin_beat = 0;
  int           current_lookup = 0;
  bit           fast_mode = 1;

  typedef struct {
    logic [127:0] data;
    int           beat;
    int           slot;
    bit           first;
    bit           last;
    bit           bypass;
    int           row;
    int           batch;
  } beat_t;

  beat_t expected_beats[$];
  int    model_row = 0;
  bit    model_slot = 0;

  function automatic logic [47:0] sort_key(input int id);
    return {lookup_index[id], lookup_slot[id], 7'(lookup_arrival[id])};
  endfunction

  // Closing a batch appends its beats in key order to the expected beat stream
  task automatic close_model_batch();
    int ids[$];
    int batch;
    batch = batches_closed;
    model_open = 0;
    model_flush_pending = 0;
    for (int i = 0; i < batch_count[batch]; i++) begin
      int id;
      int position;
      id = batch_start[batch] + i;
      position = ids.size();
      while (position > 0 && sort_key(ids[position-1]) > sort_key(id)) begin
        position--;
      end
      ids.insert(position, id);
    end
    for (int i = 0; i < ids.size(); i++) begin
      bit first;
      bit last;
      bit single;
      first = (i == 0) || (lookup_index[ids[i]] != lookup_index[ids[i-1]]);
      last = (i == ids.size() - 1) || (lookup_index[ids[i]] != lookup_index[ids[i+1]]);
      single = first && last;
      if (first && !single) begin
        model_slot = !model_slot;
      end
      for (int b = 0; b < 4; b++) begin
        beat_t expected;
        expected.data = lookup_data[ids[i]][b];
        expected.beat = b;
        expected.slot = single ? -1 : int'(!model_slot);
        expected.first = first && !single;
        expected.last = last && !single;
        expected.bypass = single;
        expected.row = model_row;
        expected.batch = batch;
        expected_beats.push_back(expected);
      end
      if (last) begin
        model_row = (model_row + 1) % 128;
      end
    end
    batches_closed++;
  endtask

  // Pin model: the beat accepted at an edge counts before a flush of the same cycle
  always @(posedge clk) begin
    if (!rst) begin
      if (in_valid && in_ready) begin
        if (pin_beat == 0) begin
          if (!model_open) begin
            model_open = 1;
            batch_start[batches_opened] = lookups_sent;
            batch_count[batches_opened] = 0;
            batch_limit[batches_opened] = batch_size;
            batches_opened++;
          end
          current_lookup = lookups_sent;
          lookups_sent++;
          lookup_index[current_lookup] = in_index;
          lookup_slot[current_lookup] = in_slot;
          lookup_batch[current_lookup] = batches_opened - 1;
          lookup_arrival[current_lookup] = batch_count[batches_opened - 1];
        end
        lookup_data[current_lookup][pin_beat] = in_data;
        pin_beat = (pin_beat + 1) % 4;
        if (pin_beat == 0) begin
          batch_count[batches_opened - 1]++;
          if (batch_count[batches_opened - 1] == batch_limit[batches_opened - 1] || model_flush_pending) begin
            close_model_batch();
          end
        end
      end
      if (flush && model_open) begin
        if (pin_beat != 0) begin
          model_flush_pending = 1;
        end else begin
          close_model_batch();
        end
      end
      if (in_ready && !in_enable) begin
        fail("in_ready high while in_enable is low");
      end
    end else if (in_ready) begin
      fail("in_ready high in reset");
    end
  end

  // Parking shadow and phase rules
  bit           shadow_busy [2][128];
  logic [127:0] shadow_data [2][128][4];

  always @(posedge clk) begin
    if (!rst) begin
      if (park_claim) begin
        checks++;
        if (shadow_busy[park_claim_pair][park_claim_slot]) begin
          fail($sformatf("slot %0d of pair %0d claimed before it was read", park_claim_slot, park_claim_pair));
        end
        shadow_busy[park_claim_pair][park_claim_slot] = 1;
      end
      if (park_write_valid) begin
        if (phase != park_write_beat[0]) begin
          fail("parking write outside the writer phase");
        end
        if (!shadow_busy[park_write_pair][park_write_slot]) begin
          fail("parking write to an unclaimed slot");
        end
        shadow_data[park_write_pair][park_write_slot][park_write_beat] = park_write_data;
      end
      if (park_read_valid) begin
        if (phase == park_read_beat[0]) begin
          fail("parking read outside the reader phase");
        end
        if (!shadow_busy[park_read_pair][park_read_slot]) begin
          fail("parking read of a free slot");
        end
        if (park_read_beat == 2'd3) begin
          shadow_busy[park_read_pair][park_read_slot] = 0;
        end
      end
    end
  end

  // Keys and closes from the ingress
  int           keys_seen = 0;
  int           closes_seen = 0;
  logic [63:0]  batch_keys [MAX_BATCHES][$];
  int           opens_seen = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (open_pulse) begin
        checks++;
        if (open_parity != opens_seen[0]) begin
          fail("batch parity does not alternate");
        end
        if (!runs_free[open_parity]) begin
          fail("batch opened while its runs half was taken");
        end
        opens_seen++;
      end
      if (key_valid) begin
        int id;
        int pair;
        int park;
        id = keys_seen;
        checks++;
        pair = lookup_batch[id] % 2;
        park = int'(key[15:9]);
        if (id >= lookups_sent) begin
          fail("key without a lookup");
        end else if (key[63] != 1'b0 || key[62:31] != lookup_index[id] || key[30:23] != lookup_slot[id]
                     || int'(key[22:16]) != lookup_arrival[id] || key[8:0] != 9'd0) begin
          fail($sformatf("key %0d fields differ: %h", id, key));
        end else if (lookup_batch[id] != closes_seen) begin
          fail($sformatf("key %0d of batch %0d arrived before batch %0d closed", id, lookup_batch[id], closes_seen));
        end else begin
          for (int b = 0; b < 4; b++) begin
            if (shadow_data[pair][park][b] !== lookup_data[id][b]) begin
              fail($sformatf("key %0d sent before beat %0d was parked", id, b));
            end
          end
        end
        batch_keys[lookup_batch[id]].push_back(key);
        keys_seen++;
      end
      if (close) begin
        checks++;
        if (closes_seen >= batches_closed) begin
          fail("close of a batch that is still open");
        end else if (int'(close_count) != batch_count[closes_seen]) begin
          fail($sformatf("batch %0d closed with %0d lookups, expected %0d", closes_seen, close_count,
                         batch_count[closes_seen]));
        end else if (batch_keys[closes_seen].size() != batch_count[closes_seen]) begin
          fail("close before the batch's last key");
        end
        closes_seen++;
      end
    end
  end

  // Sort stand-in
  logic [255:0] list_memory [64];
  int           sorted_batches = 0;
  int           releases_seen = 0;
  int           sort_wait = -1;
  int           descriptors[$];
  int           list_pending_address = -1;
  int           list_pending_delay = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (gather_release) begin
        releases_seen++;
      end
      if (open_pulse) begin
        runs_free[open_parity] <= 1'b0;
      end

      // A batch sorts after its close, and only once the list two batches back is released
      if (sorted_batches < closes_seen && releases_seen >= sorted_batches - 1) begin
        if (sort_wait < 0) begin
          sort_wait = fast_mode ? 12 : $urandom_range(4, 400);
        end else if (sort_wait == 0) begin
          logic [63:0] keys[$];
          int          half;
          keys = batch_keys[sorted_batches];
          half = sorted_batches % 2;
          for (int i = 1; i < keys.size(); i++) begin
            for (int j = i; j > 0 && keys[j-1][63:16] > keys[j][63:16]; j--) begin
              logic [63:0] swap;
              swap = keys[j];
              keys[j] = keys[j-1];
              keys[j-1] = swap;
            end
          end
          for (int w = 0; w < 32; w++) begin
            for (int j = 0; j < 4; j++) begin
              list_memory[half * 32 + w][64*j +: 64] = (w * 4 + j < keys.size()) ? keys[w*4+j] : '1;
            end
          end
          runs_free[half] <= 1'b1;
          descriptors.push_back(sorted_batches);
          sorted_batches++;
          sort_wait = -1;
        end else begin
          sort_wait--;
        end
      end

      if (sorted_valid && sorted_ready) begin
        void'(descriptors.pop_front());
      end
      sorted_valid <= descriptors.size() > 0;
      if (descriptors.size() > 0) begin
        sorted_count <= 8'(batch_count[descriptors[0]]);
        sorted_parity <= descriptors[0][0];
      end

      // List port, data two cycles after the grant
      gather_list_data_valid <= 1'b0;
      list_read_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (list_pending_address >= 0) begin
        gather_list_data_valid <= 1'b1;
        list_read_data <= list_memory[list_pending_address];
        list_pending_address = -1;
      end
      if (gather_list_read_valid && gather_list_read_ready) begin
        list_pending_address = gather_list_read_address;
      end
      grant_enable <= fast_mode ? 1'b1 : ($urandom_range(0, 3) != 0);
    end
  end

  // Egress descriptor stand-in
  int egress_batches = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (egress_batch_valid && egress_batch_ready) begin
        checks++;
        if (int'(egress_batch_count) != batch_count[egress_batches] || egress_batch_parity != egress_batches[0]) begin
          fail("egress descriptor differs");
        end
        egress_batches++;
      end
      egress_batch_ready <= fast_mode ? 1'b1 : ($urandom_range(0, 15) == 0);
    end
  end

  // Issue snapshots: the credits seen by the gather in the cycle before a beat 0 read
  typedef struct {
    logic [1:0] slot_ready;
    logic       bypass_credit;
  } snapshot_t;

  snapshot_t  snapshots[$];
  logic [1:0] slot_ready_seen = 2'b11;
  logic       bypass_credit_seen = 1'b1;

  always @(posedge clk) begin
    if (!rst) begin
      if (park_read_valid && park_read_beat == 2'd0) begin
        snapshot_t snapshot;
        snapshot.slot_ready = slot_ready_seen;
        snapshot.bypass_credit = bypass_credit_seen;
        snapshots.push_back(snapshot);
      end
      slot_ready_seen = slot_ready;
      bypass_credit_seen = bypass_credit;
    end
  end

  // Accumulator, bypass and ring stand-ins
  int drain_start [2] = '{-1, -1};
  int bypass_reserved = 0;
  int bypass_held = 0;
  int rows_held = 0;
  int row_done_cycle [128];
  int row_read = 0;
  int row_hold = 0;
  int row_gap = 0;
  bit ring_stopped = 0;

  initial begin
    for (int r = 0; r < 128; r++) begin
      row_done_cycle[r] = -1;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      row_freed <= 1'b0;
      if (beat_valid && beat_index == 2'd0 && (beat_first || beat_bypass)) begin
        rows_held++;
        if (rows_held > 128) begin
          fail("more than 128 ring rows in use");
        end
      end
      if (beat_valid && beat_first && beat_index == 2'd0) begin
        slot_ready[beat_slot] <= 1'b0;
        drain_start[beat_slot] = -1;
      end
      if (beat_valid && beat_last && beat_index == 2'd3) begin
        drain_start[beat_slot] = cycle + 4 + ((fast_mode || $urandom_range(0, 3) != 0) ? 0 : $urandom_range(1, 600));
        row_done_cycle[beat_row] = cycle + 12;
      end
      for (int s = 0; s < 2; s++) begin
        if (drain_start[s] >= 0 && cycle >= drain_start[s]) begin
          slot_ready[s] <= 1'b1;
          drain_start[s] = -1;
        end
      end

      if (bypass_reserve) begin
        bypass_reserved += 4;
      end
      if (beat_valid && beat_bypass) begin
        bypass_held++;
        if (bypass_held > BYPASS_DEPTH) begin
          fail("bypass beats beyond the credit");
        end
        if (beat_index == 2'd3) begin
          row_done_cycle[beat_row] = cycle + 2;
        end
      end
      if (bypass_held > 0 && (fast_mode || $urandom_range(0, 7) == 0)) begin
        bypass_held--;
        bypass_reserved--;
      end
      bypass_credit <= bypass_reserved + 4 <= BYPASS_DEPTH;

      // Rows leave in order, four cycles each, with long holds in stall mode
      if (row_hold > 0) begin
        row_hold--;
      end else if (!fast_mode && $urandom_range(0, 499) == 0) begin
        row_hold = $urandom_range(200, 2000);
      end
      if (row_gap > 0) begin
        row_gap--;
      end else if (row_hold == 0 && !ring_stopped && row_done_cycle[row_read] >= 0 && cycle >= row_done_cycle[row_read]) begin
        row_freed <= 1'b1;
        row_done_cycle[row_read] = -1;
        row_read = (row_read + 1) % 128;
        rows_held--;
        row_gap = 3;
      end
    end
  end

  // Beat bus check
  int beats_seen = 0;
  int previous_beat_cycle = -10;
  int batch_first_beat [MAX_BATCHES];
  int batch_last_beat [MAX_BATCHES];

  always @(posedge clk) begin
    if (!rst && beat_valid) begin
      checks++;
      if (LANES == 2 && previous_beat_cycle == cycle - 1) begin
        fail("beats in consecutive cycles at LANES = 2");
      end
      previous_beat_cycle = cycle;
      if (expected_beats.size() == 0) begin
        fail("beat without an expected lookup");
      end else begin
        beat_t expected;
        expected = expected_beats.pop_front();
        if (beat_data !== expected.data || int'(beat_index) != expected.beat || beat_first != expected.first
            || beat_last != expected.last || beat_bypass != expected.bypass || int'(beat_row) != expected.row
            || (!expected.bypass && int'(beat_slot) != expected.slot)) begin
          fail($sformatf("beat %0d differs: index %0d first %0d last %0d bypass %0d row %0d slot %0d, expected %0d %0d %0d %0d %0d %0d",
                         beats_seen, beat_index, beat_first, beat_last, beat_bypass, beat_row, beat_slot,
                         expected.beat, expected.first, expected.last, expected.bypass, expected.row, expected.slot));
        end
        if (expected.beat == 0) begin
          if (batch_first_beat[expected.batch] < 0) begin
            batch_first_beat[expected.batch] = cycle;
          end
        end
        batch_last_beat[expected.batch] = cycle;
      end
      if (beat_index == 2'd0) begin
        if (snapshots.size() == 0) begin
          fail("beat 0 without a read");
        end else begin
          snapshot_t snapshot;
          snapshot = snapshots.pop_front();
          if (beat_first && !snapshot.slot_ready[beat_slot]) begin
            fail("long segment issued into a slot that was not ready");
          end
          if (beat_bypass && !snapshot.bypass_credit) begin
            fail("single lookup issued without bypass credit");
          end
        end
      end
      beats_seen++;
    end
  end

  initial begin
    for (int b = 0; b < MAX_BATCHES; b++) begin
      batch_first_beat[b] = -1;
      batch_last_beat[b] = -1;
    end
  end

  // Coverage of the rarer paths
  int cover_close_alone = 0;
  int cover_close_tail = 0;
  int cover_flush_pending = 0;
  int cover_first_held = 0;
  int cover_slot_wait = 0;
  int cover_row_wait = 0;
  int cover_bypass_wait = 0;
  int max_rows_held = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (u_ingress.close_at_once) cover_close_alone++;
      if (u_ingress.close_at_once && u_ingress.write_fourth) cover_close_tail++;
      if (u_ingress.flush_q && u_ingress.flush_pending_next && !u_ingress.flush_pending) cover_flush_pending++;
      if (in_valid && !in_ready && in_enable) cover_first_held++;
      if (u_gather.head_ready && u_gather.head_first && !u_gather.head_single && !slot_ready[u_gather.next_slot])
        cover_slot_wait++;
      if (u_gather.head_ready && u_gather.head_first && u_gather.rows_free == 0) cover_row_wait++;
      if (u_gather.head_ready && u_gather.head_single && !bypass_credit) cover_bypass_wait++;
      if (rows_held > max_rows_held) max_rows_held = rows_held;
    end
  end

  // Stimulus
  int next_value = 1;
  int stage_failures = 0;
  int stages_run = 0;

  // Pins change 1 ps after an edge, so the edge samples them cleanly
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic send_lookup(input logic [31:0] index, input int gap);
    bit accepted;
    for (int b = 0; b < 4; b++) begin
      if (gap > 0 && $urandom_range(0, 3) == 0) begin
        in_valid = 1'b0;
        repeat ($urandom_range(1, gap)) tick();
      end
      in_valid = 1'b1;
      in_data = {32'(next_value), $urandom, $urandom, $urandom};
      next_value++;
      in_index = (b == 0) ? index : $urandom;
      in_slot = (b == 0) ? 8'($urandom_range(0, 3)) : 8'($urandom);
      do begin
        @(posedge clk);
        accepted = in_ready;
        #1;
      end while (!accepted);
    end
    in_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    in_valid = 1'b0;
    repeat (cycles) tick();
  endtask

  task automatic pulse_flush();
    flush = 1'b1;
    tick();
    flush = 1'b0;
  endtask

  task automatic set_batch_size(input int size);
    idle(2);
    batch_size = 8'(size);
    idle(2);
  endtask

  // Patterns: 0 mixed, 1 pairs, 2 distinct, 3 all equal
  function automatic logic [31:0] pattern_index(input int pattern, input int position, input int base);
    case (pattern)
      0: return 32'(base + $urandom_range(0, 40));
      1: return 32'(base + ((position * 37) % 128) / 2);
      2: return 32'(base + 1000 - position * 3);
      default: return 32'(base);
    endcase
  endfunction

  task automatic send_batch(input int pattern, input int count, input int gap);
    int base;
    base = $urandom_range(0, 1000000);
    for (int i = 0; i < count; i++) begin
      send_lookup(pattern_index(pattern, i, base), gap);
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    idle(1);
    while ((expected_beats.size() != 0 || ingress_busy || park_busy || gather_busy || rows_held != 0
            || closes_seen != batches_closed) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("did not drain: %0d beats left, busy %0d %0d %0d, rows %0d, sent %0d keyed %0d, stage beat %0d, model beat %0d",
                     expected_beats.size(), ingress_busy, park_busy, gather_busy, rows_held, lookups_sent, keys_seen,
                     u_ingress.stage_beat, pin_beat));
    end
  endtask

  task automatic finish_stage(input string name);
    stages_run++;
    if (errors != 0) begin
      stage_failures++;
      $display("stage %s FAIL (%0d errors)", name, errors);
    end else begin
      $display("stage %s pass (%0d lookups, %0d batches, %0d beats so far)", name, lookups_sent,
               batches_closed, beats_seen);
    end
    errors = 0;
  endtask

  // Full batches at full rate must leave as 512 beats without a gap at LANES = 4
  task automatic check_rate(input int first_batch, input int last_batch);
    int span;
    for (int b = first_batch; b <= last_batch; b++) begin
      span = batch_last_beat[b] - batch_first_beat[b];
      $display("  batch %0d: %0d lookups, beats over %0d cycles, next batch %0d cycles later", b, batch_count[b],
               span + 1, (b < last_batch) ? batch_first_beat[b+1] - batch_first_beat[b] : 0);
      if (batch_count[b] == 128 && span + 1 != 512 * 4 / LANES - (LANES == 2 ? 1 : 0)) begin
        fail($sformatf("batch %0d took %0d cycles on the beat bus", b, span + 1));
      end
      if (b > first_batch && b < last_batch && batch_first_beat[b+1] - batch_first_beat[b] > 512 * 4 / LANES + 16) begin
        fail($sformatf("batch %0d period %0d cycles", b, batch_first_beat[b+1] - batch_first_beat[b]));
      end
    end
  endtask

  int first_rate_batch;

  initial begin
    if (!$value$plusargs("seed=%d", next_value)) begin
      next_value = 1;
    end
    void'($urandom(next_value));

    repeat (8) tick();
    rst = 1'b0;
    repeat (4) tick();

    // Full batches back to back at full rate
    fast_mode = 1;
    first_rate_batch = batches_opened;
    send_batch(0, 128, 0);
    send_batch(1, 128, 0);
    send_batch(2, 128, 0);
    send_batch(3, 128, 0);
    send_batch(1, 128, 0);
    send_batch(0, 128, 0);
    drain(5000);
    check_rate(first_rate_batch, batches_closed - 1);
    finish_stage("full_rate");

    // Batch sizes 1, 16 and 127 with gaps and flushes
    set_batch_size(1);
    send_batch(0, 3, 3);
    set_batch_size(16);
    send_batch(0, 32, 2);
    send_batch(1, 5, 2);
    idle(6);
    pulse_flush();
    idle(3);
    pulse_flush();
    set_batch_size(127);
    send_batch(0, 129, 1);
    fork
      send_lookup(32'd77, 0);
      begin
        repeat (2) tick();
        pulse_flush();
      end
    join
    send_batch(3, 4, 0);
    idle(40);
    set_batch_size(128);
    send_batch(0, 200, 1);
    batch_size = 8'd16;
    send_batch(0, 20, 1);
    batch_size = 8'd128;
    idle(3);
    pulse_flush();
    drain(20000);
    finish_stage("short_flush");

    // Long stalls from the sort, accumulator, bypass, ring and egress
    fast_mode = 0;
    send_batch(0, 128, 2);
    send_batch(1, 128, 0);
    set_batch_size(16);
    send_batch(2, 48, 3);
    set_batch_size(128);
    send_batch(3, 128, 0);
    send_batch(0, 90, 1);
    pulse_flush();
    drain(200000);
    finish_stage("stalls");

    // Flushes at random moments against running traffic
    fork
      begin
        set_batch_size(16);
        send_batch(0, 100, 2);
        set_batch_size(128);
        send_batch(1, 60, 1);
      end
      begin
        repeat (60) begin
          repeat ($urandom_range(1, 40)) tick();
          pulse_flush();
        end
      end
    join
    idle(2);
    pulse_flush();
    drain(200000);
    finish_stage("random_flush");

    // Flushes one cycle after a fourth beat, while that beat may still wait for its phase
    repeat (60) begin
      send_lookup(32'($urandom_range(0, 9)), 1);
      if ($urandom_range(0, 1) == 0) begin
        idle($urandom_range(0, 2));
      end
      pulse_flush();
    end
    drain(20000);
    finish_stage("flush_edges");

    // Ring held until the gather runs out of rows
    fast_mode = 1;
    ring_stopped = 1;
    fork
      begin
        send_batch(2, 128, 0);
        send_batch(2, 128, 0);
      end
      begin
        repeat (3000) tick();
        ring_stopped = 0;
      end
    join
    drain(20000);
    if (max_rows_held != 128) begin
      fail($sformatf("ring held at most %0d rows", max_rows_held));
    end
    finish_stage("ring_full");

    // Back at full rate after the stalls
    fast_mode = 1;
    first_rate_batch = batches_opened;
    send_batch(1, 128, 0);
    send_batch(2, 128, 0);
    send_batch(0, 128, 0);
    drain(5000);
    check_rate(first_rate_batch, batches_closed - 1);
    finish_stage("full_rate_2");

    $display("cover: flush closing at once %0d (with the last key %0d), flush waiting for a fourth beat %0d",
             cover_close_alone, cover_close_tail, cover_flush_pending);
    $display("cover: first beat held %0d, slot wait %0d, ring row wait %0d, bypass wait %0d, most rows held %0d",
             cover_first_held, cover_slot_wait, cover_row_wait, cover_bypass_wait, max_rows_held);
    $display("front: %0d lookups, %0d batches, %0d beats, %0d checks", lookups_sent, batches_closed, beats_seen, checks);
    $display("%0d passed, %0d failed", stages_run - stage_failures, stage_failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("ERROR watchdog expired");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
