// The mutant 25 job at LANES = 2, where the gather's engine takes 16 / LANES steps a lookup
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

  // Stages of each parity's list, from its merge until both readers release it
  logic [1:0] list_held;
  logic [1:0] list_stages;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      list_held[p] = (u_harness.u_gather.list_active && u_harness.u_gather.list_parity == 1'(p))
                     || (u_harness.u_gather.gather_release && u_harness.u_sort.gather_release_parity == 1'(p));
    end
  end

  assign list_stages = merging | u_harness.u_sort.sorted_pending | list_held | u_harness.u_sort.gather_done;

  logic opens_next;

  assign opens_next = u_harness.u_ingress.in_ready && u_harness.u_ingress.stage_beat_next == 2'd0
                      && !u_harness.u_ingress.batch_open_next;

  // Parking slots in use, per pair, kept by ghost counters: one for each group of 8 slots, which the assertions
  // tie to the group's map bits, one for each quarter of 32 slots, tied to the sum of its four groups, and a
  // total, tied to the sum of the quarters. Each counter follows the claims and frees in the slots it covers, so
  // that every step of the proof compares a few small counts. A popcount of all 128 bits at once gave the
  // solver no answer in 50 minutes.
  logic [1:0][127:0]     map;
  logic [1:0][15:0][3:0] group_used;
  logic [1:0][15:0][3:0] group_set;
  logic [1:0][15:0][3:0] group_cleared;
  logic [1:0][3:0][5:0]  quad_used;
  logic [1:0][3:0][5:0]  quad_sum;
  logic [1:0][3:0][5:0]  quad_set;
  logic [1:0][3:0][5:0]  quad_cleared;
  logic [1:0][9:0]       slots_used;
  logic [1:0][9:0]       slots_sum;
  logic [1:0]            claim_pair;
  logic [1:0]            free_pair;
  logic                  free_beat3;
  logic [1:0]            slot_set;
  logic [1:0]            slot_cleared;

  assign map[0] = u_harness.u_park.map0;
  assign map[1] = u_harness.u_park.map1;
  assign free_beat3 = u_harness.park_read_valid && u_harness.park_read_beat == 2'd3;

  function automatic logic [3:0] ones8(input logic [7:0] bits);
    ones8 = '0;
    for (int i = 0; i < 8; i++) ones8 += 4'(bits[i]);
  endfunction

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      claim_pair[p] = u_harness.park_claim && u_harness.park_claim_pair == 1'(p);
      free_pair[p] = free_beat3 && u_harness.park_read_pair == 1'(p);
      // Change of the count: a claimed slot that was free and is not freed in the same cycle adds one, a freed
      // slot that was in use takes one away (the map lets a free of the same slot win over a claim)
      slot_set[p] = claim_pair[p] && !map[p][u_harness.park_claim_slot]
                    && !(free_pair[p] && u_harness.park_read_slot == u_harness.park_claim_slot);
      slot_cleared[p] = free_pair[p] && map[p][u_harness.park_read_slot];
      for (int g = 0; g < 16; g++) begin
        group_set[p][g] = 4'(slot_set[p] && u_harness.park_claim_slot[6:3] == 4'(g));
        group_cleared[p][g] = 4'(slot_cleared[p] && u_harness.park_read_slot[6:3] == 4'(g));
      end
      slots_sum[p] = '0;
      for (int q = 0; q < 4; q++) begin
        quad_set[p][q] = 6'(slot_set[p] && u_harness.park_claim_slot[6:5] == 2'(q));
        quad_cleared[p][q] = 6'(slot_cleared[p] && u_harness.park_read_slot[6:5] == 2'(q));
        quad_sum[p][q] = 6'(group_used[p][4*q]) + 6'(group_used[p][4*q+1]) + 6'(group_used[p][4*q+2])
                       + 6'(group_used[p][4*q+3]);
        slots_sum[p] += 10'(quad_used[p][q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (u_harness.u_park.rst) begin
        group_used[p] <= '0;
        quad_used[p] <= '0;
        slots_used[p] <= '0;
      end else begin
        for (int g = 0; g < 16; g++) begin
          group_used[p][g] <= group_used[p][g] + group_set[p][g] - group_cleared[p][g];
        end
        for (int q = 0; q < 4; q++) begin
          quad_used[p][q] <= quad_used[p][q] + quad_set[p][q] - quad_cleared[p][q];
        end
        slots_used[p] <= slots_used[p] + 10'(slot_set[p]) - 10'(slot_cleared[p]);
      end
    end
  end

  // Ghost count of lookups that hold a slot: a claim adds one and a read of beat 3 takes one away
  logic [1:0][9:0] lookups_held;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (u_harness.u_park.rst) begin
        lookups_held[p] <= '0;
      end else begin
        lookups_held[p] <= lookups_held[p] + 10'(claim_pair[p]) - 10'(free_pair[p]);
      end
    end
  end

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

  // Cycles since the last batch close reached the sort (up to 7), the phase of that cycle, and the parking
  // writes from that cycle on (up to 7). A lookup writes its four beats in order, one a cycle, each in the
  // phase of its beat number. The next close therefore comes four cycles after a close at the earliest, and that
  // soon only after a close in phase 0, which gives the run former time to drain.
  logic [2:0] since_close;
  logic       close_phase;
  logic [2:0] writes_since;
  logic [2:0] since_key;
  logic [2:0] writes_since_key;
  logic [1:0] head_beat;

  // Gap counters, entry 0 for closes and entry 1 for keys
  logic [1:0]      gap_event;
  logic [1:0][2:0] gap_cycles;
  logic [1:0][2:0] gap_writes;

  assign gap_event = {u_harness.key_valid, u_harness.close};

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (u_harness.rst) begin
        gap_cycles[e] <= 3'd7;
        gap_writes[e] <= 3'd7;
      end else if (gap_event[e]) begin
        gap_cycles[e] <= 3'd1;
        gap_writes[e] <= 3'(u_harness.park_write_valid);
      end else begin
        if (gap_cycles[e] != 3'd7) begin
          gap_cycles[e] <= gap_cycles[e] + 3'd1;
        end
        if (gap_writes[e] != 3'd7) begin
          gap_writes[e] <= gap_writes[e] + 3'(u_harness.park_write_valid);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (u_harness.rst) begin
      close_phase <= 1'b0;
    end else if (u_harness.close) begin
      close_phase <= u_harness.phase;
    end
  end

  assign since_close = gap_cycles[0];
  assign writes_since = gap_writes[0];
  assign since_key = gap_cycles[1];
  assign writes_since_key = gap_writes[1];

  assign head_beat = u_harness.u_ingress.hold_valid ? u_harness.u_ingress.hold_entry.beat
                                                    : u_harness.u_ingress.stage_beat;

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

      // The former's batch holds a slot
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

      // Keys and closes reach the sort at least four cycles apart
      key_spacing: assert (!(u_harness.u_ingress.key_valid || u_harness.u_ingress.close)
                           || u_harness.u_ingress.stage_beat[1] == 1'b0);
      // A group in the run former's pipeline left its collector empty
      former_group_sent: assert (!(u_harness.u_sort.send || u_harness.u_sort.u_net.stage_valid
                                   || u_harness.u_sort.u_net.out_valid)
                                 || u_harness.u_sort.collect_count == 2'd0);

      // Spacing of closes and keys: the parking writes since the last close or key bound how far the ingress
      // has come
      close_phase_now: assert (since_close == 3'd7 || u_harness.phase == (close_phase ^ since_close[0]));
      writes_per_cycle: assert (since_close == 3'd7 || writes_since <= since_close);
      writes_from_close: assert (!(writes_since == since_close && since_close != 3'd0 && since_close != 3'd7)
                                 || close_phase == 1'b0);
      writes_of_lookup: assert (3'(head_beat) <= writes_since);
      open_batch_writes: assert (!(u_harness.u_ingress.batch_open && u_harness.u_ingress.batch_count != 8'd0)
                                 || writes_since >= 3'd4
                                 || (u_harness.u_ingress.hold_valid && u_harness.u_ingress.hold_entry.beat == 2'd3
                                     && writes_since == 3'd3));
      close_writes: assert (!u_harness.close || writes_since >= 3'd4);
      key_writes: assert (!u_harness.u_ingress.key_valid || writes_since >= 3'd4 || u_harness.close);
      close_spacing: assert (!u_harness.close || since_close >= 3'd5
                             || (since_close == 3'd4 && close_phase == 1'b0));
      key_writes_per_cycle: assert (since_key == 3'd7 || writes_since_key <= since_key);
      key_writes_of_lookup: assert (3'(head_beat) <= writes_since_key);
      key_spacing_writes: assert (!u_harness.key_valid || writes_since_key >= 3'd4);
      keys_spaced: assert (!u_harness.key_valid || since_key >= 3'd4);
      // A group in the former's pipeline stands as many cycles behind the key or close that sent it as its stage
      former_send_event: assert (!u_harness.u_sort.send || since_key == 3'd1 || since_close == 3'd1);
      former_network_event: assert (!u_harness.u_sort.u_net.stage_valid || since_key == 3'd2 || since_close == 3'd2);
      former_run_event: assert (!u_harness.u_sort.run_pending || since_key == 3'd4 || since_close == 3'd4);
      former_output_event: assert (!u_harness.u_sort.u_net.out_valid || since_key == 3'd3 || since_close == 3'd3);

      // The former drains within five cycles of a close
      pending_since_close: assert (!u_harness.u_sort.close_pending || (since_close != 3'd0 && since_close <= 3'd5));
      pending_drained: assert (!(u_harness.u_sort.close_pending && since_close == 3'd5) || u_harness.u_sort.former_idle);
      pending_send: assert (!(u_harness.u_sort.close_pending && u_harness.u_sort.send) || since_close == 3'd1);
      pending_network: assert (!(u_harness.u_sort.close_pending && u_harness.u_sort.u_net.stage_valid)
                               || since_close == 3'd1 || since_close == 3'd2);
      pending_output: assert (!(u_harness.u_sort.close_pending && u_harness.u_sort.u_net.out_valid)
                              || (since_close != 3'd0 && since_close <= 3'd3));
      pending_run: assert (!(u_harness.u_sort.close_pending && u_harness.u_sort.run_pending)
                           || (since_close != 3'd0 && since_close <= 3'd3)
                           || (since_close == 3'd4 && close_phase == 1'b1));
      run_pending_phase: assert (!u_harness.u_sort.run_pending || u_harness.phase);
      collect_after_close: assert (since_close == 3'd0 || since_close > 3'd4 || u_harness.u_sort.collect_count == 2'd0);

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
      // Each parity's list is in one stage at a time, and busy until both readers release it
      list_stages_one_hot: assert ((merging & (u_harness.u_sort.sorted_pending | list_held
                                               | u_harness.u_sort.gather_done)) == 2'b00
                                   && (u_harness.u_sort.sorted_pending & (list_held
                                                                          | u_harness.u_sort.gather_done)) == 2'b00
                                   && (list_held & u_harness.u_sort.gather_done) == 2'b00);
      list_stages_busy: assert ((list_stages & ~u_harness.u_sort.list_busy) == 2'b00);
      release_idle: assert (!u_harness.u_gather.gather_release || !u_harness.u_gather.list_active);
      release_parity: assert (u_harness.u_sort.gather_release_parity
                              == (u_harness.u_sort.sorted_head
                                  ^ (u_harness.u_gather.list_active || u_harness.u_gather.gather_release)));
      list_release_parity: assert (!u_harness.u_gather.list_active
                                   || u_harness.u_gather.list_parity == u_harness.u_sort.gather_release_parity);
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
      engine_step: assert (!u_harness.u_gather.active || u_harness.u_gather.step <= 3'(16 / egc_config_pkg::LANES - 1));
    end
  end

  // Parking holds at least the slots of the lookups in flight, per pair
  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar g = 0; g < 16; g++) begin : g_group
      always_comb begin
        if (reset_seen) begin
          group_count: assert (group_used[p][g] == ones8(map[p][8*g +: 8]));
        end
      end
    end

    for (genvar q = 0; q < 4; q++) begin : g_quad
      always_comb begin
        if (reset_seen) begin
          quad_count: assert (quad_used[p][q] == quad_sum[p][q]);
        end
      end
    end

    always_comb begin
      if (reset_seen) begin
        slots_total: assert (slots_used[p] == slots_sum[p]);
        claim_unused: assert (!claim_pair[p] || !map[p][u_harness.park_claim_slot]);
        slots_range: assert (slots_used[p] <= 10'd128);
        slots_cover_held: assert (slots_used[p] >= lookups_held[p]);
        held_stages: assert (lookups_held[p] == lookups[p]);
      end
    end
  end

endmodule
