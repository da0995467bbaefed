// Mutant 1 against the frozen sort: the merge count relation and the batch stages it rests on
module proof1 (input logic clk);

  // The miter's other inputs stay open and are free in every cycle
  sort_miter u_miter (.clk (clk));

  // Batch of each parity along its way from the ingress to the end of its merge
  logic       close_in_flight;
  logic [1:0] runs_free;
  logic [1:0] opened;
  logic [1:0] open_batch;
  logic [1:0] closing;
  logic [1:0] pending;
  logic [1:0] landed;
  logic [1:0] merging;
  logic [1:0] in_use;

  assign close_in_flight = (u_miter.u_ingress.hold_valid && u_miter.u_ingress.hold_close) || u_miter.u_ingress.close;
  assign runs_free = u_miter.u_frozen.runs_free;
  assign landed = u_miter.u_frozen.landed;
  assign in_use = open_batch | closing | pending | landed | merging;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      opened[p] = u_miter.u_ingress.open_pulse && u_miter.u_ingress.open_parity == 1'(p);
      open_batch[p] = u_miter.u_ingress.batch_open && u_miter.u_ingress.batch_parity == 1'(p);
      closing[p] = close_in_flight && u_miter.u_frozen.former_parity == 1'(p);
      pending[p] = u_miter.u_frozen.close_pending && u_miter.u_frozen.closing_parity == 1'(p);
      merging[p] = u_miter.u_frozen.merge_state != 3'd0 && u_miter.u_frozen.merge_parity == 1'(p);
    end
  end

  // Parities ready for a new batch
  logic [1:0] free;

  assign free = runs_free & ~opened & ~in_use;

  // First beat that the ingress takes now and that opens a batch in the next cycle
  logic opens_next;

  assign opens_next = u_miter.u_ingress.in_ready && u_miter.u_ingress.stage_beat_next == 2'd0
                      && !u_miter.u_ingress.batch_open_next;

  // Relation between the copies
  always_comb begin
    merge_count_when_merging: assert (u_miter.u_frozen.merge_state == 3'd0
                                      || u_miter.u_mutant.merge_count == u_miter.u_frozen.merge_count);
  end

  // The miter resets in its first cycle, so the invariants hold from the first clock edge on
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (u_miter.rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    reset_first: assert (reset_seen || !u_miter.started);
    if (reset_seen) begin
      // Ingress pipeline
      open_lookup_open_batch: assert (u_miter.u_ingress.stage_beat == 2'd0 || u_miter.u_ingress.batch_open);
      open_parities: assert (!u_miter.u_ingress.batch_open
                             || u_miter.u_ingress.next_parity != u_miter.u_ingress.batch_parity);
      open_pulse_after_opening: assert (!u_miter.u_ingress.open_pulse
                                        || (u_miter.u_ingress.batch_open && u_miter.u_ingress.stage_beat == 2'd1
                                            && u_miter.u_ingress.batch_parity == u_miter.u_ingress.open_parity));
      // A held beat is written in the next cycle, and the beat behind it is its successor
      hold_in_phase: assert (!u_miter.u_ingress.hold_valid
                             || (u_miter.u_ingress.hold_entry.beat[0] == u_miter.phase
                                 && u_miter.u_ingress.stage_beat == u_miter.u_ingress.hold_entry.beat + 2'd1));
      hold_close_fourth: assert (!(u_miter.u_ingress.hold_valid && u_miter.u_ingress.hold_close)
                                 || (u_miter.u_ingress.hold_entry.beat == 2'd3 && !u_miter.u_ingress.close
                                     && !u_miter.u_ingress.batch_open));
      // A close can meet an open batch only when the next one opened behind a held fourth beat
      close_open_batch: assert (!(u_miter.u_ingress.close && u_miter.u_ingress.batch_open)
                                || u_miter.u_ingress.open_pulse);

      // The former's parity counts the closes it has seen, the ingress's next parity the openings
      former_parity_count: assert (u_miter.u_frozen.former_parity
                                   == (u_miter.u_ingress.next_parity ^ u_miter.u_ingress.batch_open
                                       ^ close_in_flight));

      // Each parity is in one stage at a time
      stages_one_hot: assert ((open_batch & (closing | pending | landed | merging)) == 2'b00
                              && (closing & (pending | landed | merging)) == 2'b00
                              && (pending & (landed | merging)) == 2'b00
                              && (landed & merging) == 2'b00);
      // A parity whose runs half is free holds no batch, apart from one opened in the last cycle
      free_runs_unused: assert ((runs_free & ~opened & in_use) == 2'b00);
      opened_open: assert ((opened & ~open_batch) == 2'b00);

      // The ingress opens a batch only on a parity that was free a cycle before
      opening_free: assert (!u_miter.u_ingress.opening || free[u_miter.u_ingress.next_parity]);
      ready_free: assert (!opens_next || free[u_miter.u_ingress.next_parity]);

      // The merge count is the batch count of the merging parity, which no close changes during the merge
      merge_count_batch: assert (u_miter.u_frozen.merge_state == 3'd0
                                 || u_miter.u_frozen.merge_count
                                    == u_miter.u_frozen.batch_count[u_miter.u_frozen.merge_parity]);
    end
  end

endmodule
