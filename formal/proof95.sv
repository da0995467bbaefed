// Mutant 95 against the frozen sort: the miter, the relations between the copies and the invariants they rest on
module proof95 (input logic clk);

  // The miter's other inputs stay open and are free in every cycle
  sort_miter u_miter (.clk (clk));

  // Ghost flags of the frozen copy, set where a merge register holds the word of a flush step
  logic word_flush;
  logic stage_flush;
  logic high_flush;
  logic stage_low_flush;

  // They load with the registers they shadow, in reset too, because those have no reset
  always_ff @(posedge clk) begin
    if (u_miter.u_frozen.u_merge.step_valid) begin
      word_flush <= u_miter.u_frozen.flushing;
    end
    if (u_miter.u_frozen.u_merge.word_valid) begin
      stage_flush <= word_flush;
      stage_low_flush <= high_flush;
    end
    if (u_miter.u_frozen.u_merge.stage_valid) begin
      high_flush <= stage_flush;
    end
  end

  // Whether H will hold a flush word once the steps in flight are through
  logic high_flush_ahead;

  assign high_flush_ahead = u_miter.u_frozen.u_merge.word_valid ? word_flush
                          : u_miter.u_frozen.u_merge.stage_valid ? stage_flush : high_flush;

  // Relations between the copies
  always_comb begin
    load_b_when_b_live: assert (!(u_miter.u_frozen.b_live || u_miter.u_frozen.next_b_base < {1'b0, u_miter.u_frozen.words})
                                || u_miter.u_frozen.load_b == u_miter.u_mutant.load_b);
    // H of run B holds its next word while B is live, and the first B word of the next pair once B is used up
    head_b_when_used: assert (!((u_miter.u_frozen.b_live || u_miter.u_frozen.next_b_base < {1'b0, u_miter.u_frozen.words})
                                && !u_miter.u_frozen.load_b && u_miter.u_frozen.merge_state == 3'd3)
                              || u_miter.u_frozen.head_b == u_miter.u_mutant.head_b);
    runs0_data_when_loaded: assert (!((u_miter.u_frozen.load_a || u_miter.u_frozen.load_b) && u_miter.u_frozen.pass_odd)
                                    || u_miter.u_frozen.runs0_data == u_miter.u_mutant.runs0_data);
    runs1_data_when_loaded: assert (!((u_miter.u_frozen.load_a || u_miter.u_frozen.load_b) && !u_miter.u_frozen.pass_odd
                                      || u_miter.u_frozen.gather_granted || u_miter.u_frozen.egress_granted)
                                    || u_miter.u_frozen.runs1_data == u_miter.u_mutant.runs1_data);
    word_unless_flush: assert (word_flush || u_miter.u_frozen.u_merge.word == u_miter.u_mutant.u_merge.word);
    stage_high_unless_flush: assert (stage_flush
                                     || {u_miter.u_frozen.u_merge.stage_high, u_miter.u_frozen.u_merge.stage_high_swap}
                                        == {u_miter.u_mutant.u_merge.stage_high, u_miter.u_mutant.u_merge.stage_high_swap});
    stage_low_unless_flush: assert (stage_low_flush
                                    || {u_miter.u_frozen.u_merge.stage_low, u_miter.u_frozen.u_merge.stage_low_swap}
                                       == {u_miter.u_mutant.u_merge.stage_low, u_miter.u_mutant.u_merge.stage_low_swap});
    high_unless_flush: assert (high_flush || u_miter.u_frozen.u_merge.high == u_miter.u_mutant.u_merge.high);
  end

  // Invariants of the frozen copy that the relations rest on
  logic       phase;
  logic [2:0] state;
  logic       word_valid;
  logic       stage_valid;

  assign phase = u_miter.phase;
  assign state = u_miter.u_frozen.merge_state;
  assign word_valid = u_miter.u_frozen.u_merge.word_valid;
  assign stage_valid = u_miter.u_frozen.u_merge.stage_valid;

  logic [5:0] words_or_one;

  assign words_or_one = (u_miter.u_frozen.words == 6'd0) ? 6'd1 : u_miter.u_frozen.words;

  logic [5:0] first_end;
  logic [5:0] second_end;

  assign first_end = u_miter.u_frozen.clamp(u_miter.u_frozen.run_length, u_miter.u_frozen.words);
  assign second_end = u_miter.u_frozen.clamp(u_miter.u_frozen.run_length << 1, u_miter.u_frozen.words);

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
      // Steps issue only in even cycles, so the slots of the merge pipeline alternate
      word_odd: assert (!word_valid || phase);
      stage_even: assert (!stage_valid || !phase);
      loads_odd: assert (!(u_miter.u_frozen.load_a || u_miter.u_frozen.load_b) || phase);
      // A pass that meets a flush word in H starts with a live run A and a first pair, so its first step
      // neither writes nor merges
      pass_start: assert (!(high_flush_ahead && (state == 3'd1 || state == 3'd2 || state == 3'd3))
                          || (u_miter.u_frozen.pair_first && u_miter.u_frozen.pass_first_pair && u_miter.u_frozen.a_live));
      flush_word_first: assert (!(word_valid && word_flush) || u_miter.u_frozen.u_merge.word_first);
      first_after_flush: assert (!(word_valid && high_flush)
                                 || (u_miter.u_frozen.u_merge.word_first && !u_miter.u_frozen.u_merge.word_write));
      no_write_after_flush: assert (!(stage_valid && stage_low_flush) || !u_miter.u_frozen.u_merge.stage_write);
      // Batch sizes of 1 to 128 from the register block
      batch_size_range: assert (u_miter.u_regs.batch_size != 8'd0 && u_miter.u_regs.batch_size <= 8'd128);
      open_lookup_open_batch: assert (u_miter.u_ingress.stage_beat == 2'd0 || u_miter.u_ingress.batch_open);
      batch_limit_range: assert (!u_miter.u_ingress.batch_open
                                 || (u_miter.u_ingress.batch_limit <= 8'd128
                                     && u_miter.u_ingress.batch_count < u_miter.u_ingress.batch_limit));
      ingress_count_range: assert (u_miter.u_ingress.batch_count <= 8'd128);
      close_count_range: assert (u_miter.u_ingress.close_count <= 8'd128);
      sort_count_range: assert (u_miter.u_frozen.batch_count[0] <= 8'd128 && u_miter.u_frozen.batch_count[1] <= 8'd128);
      // A pass after the first follows one that was not the last
      words_range: assert (state == 3'd0 || u_miter.u_frozen.words <= 6'd32);
      pass_parity: assert (state == 3'd0 || u_miter.u_frozen.pass_odd == !u_miter.u_frozen.level[0]);
      level_range: assert (state == 3'd0 || u_miter.u_frozen.level == 3'd0 || u_miter.u_frozen.pass_odd
                           || (7'd1 << u_miter.u_frozen.level) < {1'b0, u_miter.u_frozen.words});
      level_limit: assert (state == 3'd0 || u_miter.u_frozen.level <= 3'd4);
      // Run pointers never pass their ends, and pair bases stay where the pointer sums cannot wrap
      pointers_ordered: assert (state == 3'd0 || (u_miter.u_frozen.a_pointer <= u_miter.u_frozen.a_end
                                                  && u_miter.u_frozen.b_pointer <= u_miter.u_frozen.b_end));
      ends_in_batch: assert (state == 3'd0 || (u_miter.u_frozen.a_end <= words_or_one && u_miter.u_frozen.b_end <= words_or_one));
      live_pair_in_batch: assert (!((state == 3'd1 || state == 3'd2 || state == 3'd3)
                                    && (u_miter.u_frozen.a_live || u_miter.u_frozen.b_live))
                                  || u_miter.u_frozen.pair_base < {1'b0, words_or_one});
      pair_base_range: assert (state == 3'd0
                               || u_miter.u_frozen.pair_base <= {1'b0, u_miter.u_frozen.words} + (u_miter.u_frozen.run_length << 1));
      // A pass starts with its first pair: run A from 0 and run B after it, each one run length long
      pass_start_pointers: assert (!((state == 3'd1 || state == 3'd2) && u_miter.u_frozen.words != 6'd0)
                                   || (u_miter.u_frozen.pair_base == 7'd0 && u_miter.u_frozen.a_pointer == 6'd0
                                       && u_miter.u_frozen.a_end == first_end
                                       && u_miter.u_frozen.b_pointer == first_end
                                       && u_miter.u_frozen.b_end == second_end));
      // An empty batch is merged in one pass
      empty_one_pass: assert (!(state != 3'd0 && u_miter.u_frozen.words == 6'd0)
                              || (u_miter.u_frozen.level == 3'd0 && u_miter.u_frozen.pass_odd));
    end
  end

endmodule
