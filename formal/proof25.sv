// Mutant 25: the dropped terms of the sort's busy never decide STATUS, because parking is busy while they hold
module proof25 (input logic clk);

  busy_harness u_harness (.clk (clk));

  // Dropped and kept terms of the sort's busy
  logic dropped;
  logic kept;
  logic others;

  assign dropped = (u_harness.u_sort.collect_count != 2'd0) | u_harness.u_sort.send | u_harness.u_sort.net_busy
                 | u_harness.u_sort.run_pending | u_harness.u_sort.close_pending;
  assign kept = (u_harness.u_sort.landed != 2'b00) | (u_harness.u_sort.merge_state != 3'd0)
              | (u_harness.u_sort.list_busy != 2'b00) | (u_harness.u_sort.sorted_pending != 2'b00);
  assign others = u_harness.ingress_busy | u_harness.park_busy | u_harness.gather_busy;

  // Batch of each parity along its way from the ingress to the end of its merge
  logic       close_in_flight;
  logic       held_close;
  logic [1:0] opened;
  logic [1:0] open_batch;
  logic [1:0] closing;
  logic [1:0] pending;
  logic [1:0] landed;
  logic [1:0] merging;
  logic [1:0] in_use;
  logic [1:0] free;

  assign held_close = u_harness.u_ingress.hold_valid && u_harness.u_ingress.hold_close;
  assign close_in_flight = held_close || u_harness.u_ingress.close;
  assign landed = u_harness.u_sort.landed;
  assign in_use = open_batch | closing | pending | landed | merging;
  assign free = u_harness.u_sort.runs_free & ~opened & ~in_use;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      opened[p] = u_harness.u_ingress.open_pulse && u_harness.u_ingress.open_parity == 1'(p);
      open_batch[p] = u_harness.u_ingress.batch_open && u_harness.u_ingress.batch_parity == 1'(p);
      closing[p] = close_in_flight && u_harness.u_sort.former_parity == 1'(p);
      pending[p] = u_harness.u_sort.close_pending && u_harness.u_sort.closing_parity == 1'(p);
      merging[p] = u_harness.u_sort.merge_state != 3'd0 && u_harness.u_sort.merge_parity == 1'(p);
    end
  end

  logic opens_next;

  assign opens_next = u_harness.u_ingress.in_ready && u_harness.u_ingress.stage_beat_next == 2'd0
                      && !u_harness.u_ingress.batch_open_next;

  // Parking slots in use, per pair
  function automatic logic [9:0] ones(input logic [127:0] map);
    logic [63:0][1:0] level1;
    logic [31:0][2:0] level2;
    logic [15:0][3:0] level3;
    logic [7:0][4:0]  level4;
    logic [3:0][5:0]  level5;
    logic [1:0][6:0]  level6;
    for (int i = 0; i < 64; i++) level1[i] = 2'(map[2*i]) + 2'(map[2*i+1]);
    for (int i = 0; i < 32; i++) level2[i] = 3'(level1[2*i]) + 3'(level1[2*i+1]);
    for (int i = 0; i < 16; i++) level3[i] = 4'(level2[2*i]) + 4'(level2[2*i+1]);
    for (int i = 0; i < 8; i++) level4[i] = 5'(level3[2*i]) + 5'(level3[2*i+1]);
    for (int i = 0; i < 4; i++) level5[i] = 6'(level4[2*i]) + 6'(level4[2*i+1]);
    for (int i = 0; i < 2; i++) level6[i] = 7'(level5[2*i]) + 7'(level5[2*i+1]);
    return 10'(level6[0]) + 10'(level6[1]);
  endfunction

  logic [1:0][9:0] slots_used;

  assign slots_used[0] = ones(u_harness.u_park.map0);
  assign slots_used[1] = ones(u_harness.u_park.map1);

  // Lookups of each pair that hold a slot, counted by stage. Each stage takes the count of the stage before, a
  // claim adds one and only a read of beat 3 takes one away.
  logic [1:0][9:0] open_lookups;
  logic [1:0][9:0] closing_lookups;
  logic [1:0][9:0] sort_lookups;
  logic [1:0][9:0] list_lookups;
  logic [1:0][9:0] queue_lookups;
  logic [1:0][9:0] engine_lookups;
  logic [1:0][9:0] lookups;
  logic [7:0]      queue_valid;
  logic [2:0]      queue_offset [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      queue_offset[i] = 3'(i) - u_harness.u_gather.read_pointer;
      queue_valid[i] = {1'b0, queue_offset[i]} < u_harness.u_gather.queue_count;
    end
    for (int p = 0; p < 2; p++) begin
      open_lookups[p] = open_batch[p] ? 10'(u_harness.u_ingress.batch_count)
                                        + 10'(u_harness.u_ingress.stage_beat != 2'd0) : 10'd0;
      closing_lookups[p] = '0;
      if (u_harness.u_ingress.close && u_harness.u_sort.former_parity == 1'(p)) begin
        closing_lookups[p] = 10'(u_harness.u_ingress.close_count);
      end else if (held_close && u_harness.u_sort.former_parity == 1'(p)) begin
        closing_lookups[p] = 10'(u_harness.u_ingress.batch_count);
      end
      sort_lookups[p] = ((pending[p] || landed[p]) ? 10'(u_harness.u_sort.batch_count[p]) : 10'd0)
                      + (merging[p] ? 10'(u_harness.u_sort.merge_count) : 10'd0)
                      + (u_harness.u_sort.sorted_pending[p] ? 10'(u_harness.u_sort.sorted_counts[p]) : 10'd0);
      list_lookups[p] = (u_harness.u_gather.list_active && u_harness.u_gather.list_parity == 1'(p))
                        ? 10'(u_harness.u_gather.list_count) - 10'({u_harness.u_gather.arrive_word, 2'b00}) : 10'd0;
      queue_lookups[p] = '0;
      for (int i = 0; i < 8; i++) begin
        queue_lookups[p] += 10'(queue_valid[i] && u_harness.u_gather.queue_pair[i] == 1'(p));
      end
      engine_lookups[p] = 10'(u_harness.u_gather.active && u_harness.u_gather.look_pair == 1'(p));
      lookups[p] = open_lookups[p] + closing_lookups[p] + sort_lookups[p] + list_lookups[p] + queue_lookups[p]
                 + engine_lookups[p];
    end
  end

  // Pair of a first beat that the ingress takes now
  logic next_pair;

  assign next_pair = u_harness.u_ingress.batch_open_next ? u_harness.u_ingress.batch_parity_next
                                                         : u_harness.u_ingress.next_parity_next;

  logic [1:0] found;

  assign found = {u_harness.u_park.found1, u_harness.u_park.found0};

  // The harness resets in its first cycle, so the invariants hold from the first clock edge on
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (u_harness.rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    reset_first: assert (reset_seen || !u_harness.started);
    reset_at_start: assert (u_harness.started || u_harness.rst);
    if (reset_seen) begin
      // Port result: STATUS reads the same with the five terms dropped
      status_busy_equal: assert (!dropped || kept || others);

      // Parking holds at least the slots of the lookups in flight, and the former's batch has one
      slots_cover_lookups0: assert (slots_used[0] >= lookups[0]);
      slots_cover_lookups1: assert (slots_used[1] >= lookups[1]);
      former_batch_parked: assert (!dropped || lookups[0] != 10'd0 || lookups[1] != 10'd0);

      // Claims. The slot offered for a pair is free unless a claim took it in the last cycle, which leaves
      // stage_beat at 1, and the ingress takes a first beat only for a pair with a free slot.
      offer_free: assert (!(u_harness.u_park.park_free[0] && u_harness.u_ingress.stage_beat != 2'd1)
                          || (found[0] && !u_harness.u_park.map0[u_harness.u_park.park_free_slot0]));
      offer_free1: assert (!(u_harness.u_park.park_free[1] && u_harness.u_ingress.stage_beat != 2'd1)
                           || (found[1] && !u_harness.u_park.map1[u_harness.u_park.park_free_slot1]));
      claim_free: assert (!u_harness.u_ingress.stage_first || u_harness.u_park.park_free[u_harness.u_ingress.stage_parity]);
      ready_found: assert (!(u_harness.u_ingress.in_ready && u_harness.u_ingress.stage_beat_next == 2'd0)
                           || found[next_pair]);

      // Register block
      batch_size_range: assert (u_harness.u_regs.batch_size != 8'd0 && u_harness.u_regs.batch_size <= 8'd128);

      // Ingress
      open_lookup_open_batch: assert (u_harness.u_ingress.stage_beat == 2'd0 || u_harness.u_ingress.batch_open);
      open_parities: assert (!u_harness.u_ingress.batch_open
                             || u_harness.u_ingress.next_parity != u_harness.u_ingress.batch_parity);
      open_pulse_after_opening: assert (!u_harness.u_ingress.open_pulse
                                        || (u_harness.u_ingress.batch_open && u_harness.u_ingress.stage_beat == 2'd1
                                            && u_harness.u_ingress.batch_parity == u_harness.u_ingress.open_parity));
      hold_in_phase: assert (!u_harness.u_ingress.hold_valid
                             || (u_harness.u_ingress.hold_entry.beat[0] == u_harness.phase
                                 && u_harness.u_ingress.stage_beat == u_harness.u_ingress.hold_entry.beat + 2'd1));
      hold_close_fourth: assert (!held_close
                                 || (u_harness.u_ingress.hold_entry.beat == 2'd3 && !u_harness.u_ingress.close
                                     && !u_harness.u_ingress.batch_open));
      held_beat_open_batch: assert (!u_harness.u_ingress.hold_valid || u_harness.u_ingress.hold_close
                                    || u_harness.u_ingress.batch_open);
      close_open_batch: assert (!(u_harness.u_ingress.close && u_harness.u_ingress.batch_open)
                                || u_harness.u_ingress.open_pulse);
      batch_limit_range: assert (!u_harness.u_ingress.batch_open
                                 || (u_harness.u_ingress.batch_limit <= 8'd128
                                     && u_harness.u_ingress.batch_count < u_harness.u_ingress.batch_limit));
      ingress_count_range: assert (u_harness.u_ingress.batch_count <= 8'd128);
      open_batch_lookup: assert (!u_harness.u_ingress.batch_open || u_harness.u_ingress.batch_count != 8'd0
                                 || u_harness.u_ingress.stage_beat != 2'd0);
      lookup_arrival_count: assert (!(u_harness.u_ingress.batch_open && u_harness.u_ingress.stage_beat != 2'd0)
                                    || u_harness.u_ingress.lookup_arrival == u_harness.u_ingress.batch_count[6:0]);
      held_close_count: assert (!held_close
                                || {1'b0, u_harness.u_ingress.hold_entry.arrival} + 8'd1
                                   == u_harness.u_ingress.batch_count);
      close_count_range: assert (!u_harness.u_ingress.close
                                 || (u_harness.u_ingress.close_count != 8'd0
                                     && u_harness.u_ingress.close_count <= 8'd128));

      // The former's parity counts the closes it has seen, the ingress's next parity the openings
      former_parity_count: assert (u_harness.u_sort.former_parity
                                   == (u_harness.u_ingress.next_parity ^ u_harness.u_ingress.batch_open
                                       ^ close_in_flight));

      // Keys in the former belong to a batch that is still open or closing in the ingress and holds a lookup
      former_keys_batch: assert (!((u_harness.u_sort.collect_count != 2'd0) || u_harness.u_ingress.key_valid)
                                 || u_harness.u_ingress.close
                                 || (held_close && u_harness.u_ingress.batch_count != 8'd0)
                                 || (u_harness.u_ingress.batch_open && u_harness.u_ingress.batch_count != 8'd0));
      former_busy_batch: assert (!(u_harness.u_sort.send || u_harness.u_sort.net_busy || u_harness.u_sort.run_pending)
                                 || u_harness.u_sort.close_pending || u_harness.u_ingress.close
                                 || (held_close && u_harness.u_ingress.batch_count != 8'd0)
                                 || (u_harness.u_ingress.batch_open && u_harness.u_ingress.batch_count != 8'd0));

      // Each parity is in one stage at a time
      stages_one_hot: assert ((open_batch & (closing | pending | landed | merging)) == 2'b00
                              && (closing & (pending | landed | merging)) == 2'b00
                              && (pending & (landed | merging)) == 2'b00
                              && (landed & merging) == 2'b00);
      free_runs_unused: assert ((u_harness.u_sort.runs_free & ~opened & in_use) == 2'b00);
      opened_open: assert ((opened & ~open_batch) == 2'b00);
      opening_free: assert (!u_harness.u_ingress.opening || free[u_harness.u_ingress.next_parity]);
      ready_free: assert (!opens_next || free[u_harness.u_ingress.next_parity]);

      // Sort counts
      pending_count: assert (!u_harness.u_sort.close_pending
                             || (u_harness.u_sort.batch_count[u_harness.u_sort.closing_parity] != 8'd0
                                 && u_harness.u_sort.batch_count[u_harness.u_sort.closing_parity] <= 8'd128));
      landed_count0: assert (!landed[0] || (u_harness.u_sort.batch_count[0] != 8'd0
                                             && u_harness.u_sort.batch_count[0] <= 8'd128));
      landed_count1: assert (!landed[1] || (u_harness.u_sort.batch_count[1] != 8'd0
                                             && u_harness.u_sort.batch_count[1] <= 8'd128));
      merge_count_batch: assert (u_harness.u_sort.merge_state == 3'd0
                                 || u_harness.u_sort.merge_count
                                    == u_harness.u_sort.batch_count[u_harness.u_sort.merge_parity]);
      merge_count_range: assert (u_harness.u_sort.merge_state == 3'd0
                                 || (u_harness.u_sort.merge_count != 8'd0 && u_harness.u_sort.merge_count <= 8'd128));
      sorted_count_range0: assert (!u_harness.u_sort.sorted_pending[0]
                                   || (u_harness.u_sort.sorted_counts[0] != 8'd0
                                       && u_harness.u_sort.sorted_counts[0] <= 8'd128));
      sorted_count_range1: assert (!u_harness.u_sort.sorted_pending[1]
                                   || (u_harness.u_sort.sorted_counts[1] != 8'd0
                                       && u_harness.u_sort.sorted_counts[1] <= 8'd128));

      // Gather list reads
      words_in_flight: assert (2'(u_harness.u_gather.in_flight)
                               == 2'(u_harness.u_sort.gather_granted) + 2'(u_harness.u_sort.gather_list_data_valid));
      list_count_range: assert (!u_harness.u_gather.list_active
                                || (u_harness.u_gather.list_count != 8'd0 && u_harness.u_gather.list_count <= 8'd128
                                    && u_harness.u_gather.list_words
                                       == 6'((u_harness.u_gather.list_count + 8'd3) >> 2)));
      list_words_counted: assert (!u_harness.u_gather.list_active
                                  || (u_harness.u_gather.arrive_word + 6'(u_harness.u_gather.in_flight)
                                      + 6'(u_harness.u_gather.gather_list_read_valid)
                                      == u_harness.u_gather.request_word
                                      && u_harness.u_gather.request_word <= u_harness.u_gather.list_words
                                      && u_harness.u_gather.arrive_word < u_harness.u_gather.list_words));
      list_idle: assert (u_harness.u_gather.list_active
                         || (u_harness.u_gather.in_flight == 2'd0 && !u_harness.u_gather.gather_list_read_valid));

      // Gather queue and engine
      queue_pointers: assert (u_harness.u_gather.write_pointer
                              == u_harness.u_gather.read_pointer + u_harness.u_gather.queue_count[2:0]);
      queue_room: assert (6'(u_harness.u_gather.queue_count)
                          + 6'({u_harness.u_gather.in_flight, 2'b00})
                          + 6'({u_harness.u_gather.gather_list_read_valid, 2'b00}) <= 6'd8);
      engine_step: assert (!u_harness.u_gather.active || u_harness.u_gather.step <= 3'd3);
    end
  end

endmodule
