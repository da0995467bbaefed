// Unit testbench of the sort unit against a reference sort

module egc_sort_tb;

  localparam int BATCHES = 320;
  // A full batch must sort well inside the batch period of 512 cycles
  localparam int LATENCY_LIMIT = 400;
  localparam logic [63:0] PAD = '1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic phase = 1'b0;

  always #2 clk = ~clk;

  always @(posedge clk) begin
    phase <= rst ? 1'b0 : ~phase;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Unit under test
  logic         key_valid = 1'b0;
  logic [63:0]  key = '0;
  logic         close = 1'b0;
  logic [7:0]   close_count = '0;
  logic         open_pulse = 1'b0;
  logic         open_parity = 1'b0;
  logic [1:0]   runs_free;
  logic         sorted_valid;
  logic [7:0]   sorted_count;
  logic         sorted_parity;
  logic         sorted_ready = 1'b0;
  logic         gather_list_read_valid = 1'b0;
  logic [5:0]   gather_list_read_address = '0;
  logic         gather_list_read_ready;
  logic         gather_list_data_valid;
  logic         egress_list_read_valid = 1'b0;
  logic [5:0]   egress_list_read_address = '0;
  logic         egress_list_read_ready;
  logic         egress_list_data_valid;
  logic [255:0] list_read_data;
  logic         gather_release = 1'b0;
  logic         egress_release = 1'b0;
  logic         busy;

  egc_sort u_sort (.*);

  // Batch plan
  int          batch_total = 0;
  int          batch_size [BATCHES];
  logic [63:0] arrival_keys [BATCHES][128];
  logic [63:0] sorted_keys [BATCHES][128];
  bit          close_alone [BATCHES];
  int          key_spacing [BATCHES];
  int          ingress_gap [BATCHES];
  int          gather_release_delay [BATCHES];
  int          egress_read_delay [BATCHES];
  int          egress_release_delay [BATCHES];
  int          close_cycle [BATCHES];
  int          done_cycle [BATCHES];
  int          open_cycle [BATCHES];
  int          egress_start_cycle [BATCHES];
  bit          held [BATCHES];
  int          gather_words [BATCHES];
  int          egress_words [BATCHES];
  bit          size_seen [129];

  int errors = 0;
  int words_checked = 0;

  function automatic int short_delay();
    int roll;
    roll = $urandom_range(99);
    if (roll < 70) begin
      return $urandom_range(3);
    end else if (roll < 92) begin
      return $urandom_range(40, 4);
    end
    return $urandom_range(1500, 100);
  endfunction

  function automatic logic [31:0] pick_index(int mode, int arrival, int size);
    case (mode)
      0: return $urandom;
      1: return $urandom_range(7);
      2: return 32'h0000_1234;
      3: return ($urandom_range(1) != 0) ? 32'hFFFF_FFFF : 32'h0000_0000;
      4: return 32'(size - arrival);
      default: return 32'(arrival / 3);
    endcase
  endfunction

  function automatic logic [7:0] pick_slot(int mode);
    case (mode)
      0: return 8'($urandom);
      1: return 8'($urandom_range(1));
      default: return 8'hA5;
    endcase
  endfunction

  function automatic void plan(int size, int index_mode, int slot_mode, int gap, int spacing,
                               int gather_delay, int egress_delay, int release_delay, bit alone);
    int b;
    logic [63:0] value;
    int j;
    b = batch_total;
    batch_total++;
    batch_size[b] = size;
    size_seen[size] = 1'b1;
    close_alone[b] = alone;
    key_spacing[b] = spacing;
    ingress_gap[b] = gap;
    gather_release_delay[b] = gather_delay;
    egress_read_delay[b] = egress_delay;
    egress_release_delay[b] = release_delay;
    close_cycle[b] = -1;
    done_cycle[b] = -1;
    open_cycle[b] = -1;
    held[b] = 1'b0;
    gather_words[b] = 0;
    egress_words[b] = 0;
    for (int arrival = 0; arrival < size; arrival++) begin
      value = {1'b0, pick_index(index_mode, arrival, size), pick_slot(slot_mode), 7'(arrival),
               7'($urandom), 9'd0};
      arrival_keys[b][arrival] = value;

      // Arrival makes bits [63:16] unique, so sorting whole fields gives the key order
      j = arrival;
      while (j > 0 && sorted_keys[b][j-1] > value) begin
        sorted_keys[b][j] = sorted_keys[b][j-1];
        j--;
      end
      sorted_keys[b][j] = value;
    end
  endfunction

  function automatic void plan_random(int size);
    plan(size, $urandom_range(5), $urandom_range(2), ($urandom_range(3) == 0) ? $urandom_range(30) : 0,
         $urandom_range(8, 4), short_delay(), short_delay(), short_delay(), $urandom_range(3) == 0);
  endfunction

  function automatic void check_word(string port, int b, int w, logic [255:0] data);
    logic [63:0] expected;
    for (int j = 0; j < 4; j++) begin
      expected = (4 * w + j < batch_size[b]) ? sorted_keys[b][4*w+j] : PAD;
      if (data[64*j+:64] !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %s batch %0d size %0d word %0d key %0d: read %h, expected %h", port, b, batch_size[b],
                   w, j, data[64*j+:64], expected);
        end
      end
    end
    words_checked++;
  endfunction

  // Ingress side
  int opened [2][$];

  task automatic send_batch(int b);
    int size;
    size = batch_size[b];
    repeat (ingress_gap[b]) @(negedge clk);
    while (!runs_free[b%2]) @(negedge clk);
    open_pulse = 1'b1;
    open_parity = 1'(b % 2);
    opened[b%2].push_back(b);
    open_cycle[b] = cycle;
    @(negedge clk);
    open_pulse = 1'b0;
    repeat (3) @(negedge clk);
    for (int arrival = 0; arrival < size; arrival++) begin
      key_valid = 1'b1;
      key = arrival_keys[b][arrival];
      if (arrival == size - 1 && !close_alone[b]) begin
        close = 1'b1;
        close_count = 8'(size);
        close_cycle[b] = cycle;
      end
      @(negedge clk);
      key_valid = 1'b0;
      key = 'x;
      close = 1'b0;
      if (arrival != size - 1) begin
        repeat (key_spacing[b] - 1) @(negedge clk);
      end
    end
    if (close_alone[b]) begin
      repeat ($urandom_range(5)) @(negedge clk);
      close = 1'b1;
      close_count = 8'(size);
      close_cycle[b] = cycle;
      @(negedge clk);
      close = 1'b0;
    end
  endtask

  // Gather side
  int gather_expect [$];
  int egress_queue [$];
  int first_sorted_cycle = -1;

  always @(negedge clk) begin
    if (gather_list_data_valid) begin
      if (gather_expect.size() == 0) begin
        errors++;
        $display("ERROR gather data without a request");
      end else begin
        check_word("gather", gather_expect[0] / 64, gather_expect[0] % 64, list_read_data);
        gather_words[gather_expect[0] / 64]++;
        void'(gather_expect.pop_front());
      end
    end
  end

  task automatic gather_batch(int b);
    int words;
    int w;
    words = (batch_size[b] + 3) / 4;
    @(negedge clk);
    while (!sorted_valid) @(negedge clk);
    if (b == 0) begin
      first_sorted_cycle = cycle;
    end
    repeat ($urandom_range(3)) @(negedge clk);
    if (sorted_count !== 8'(batch_size[b]) || sorted_parity !== 1'(b % 2)) begin
      errors++;
      $display("ERROR descriptor of batch %0d: count %0d parity %0d", b, sorted_count, sorted_parity);
    end
    sorted_ready = 1'b1;
    @(negedge clk);
    sorted_ready = 1'b0;
    w = 0;
    while (w < words) begin
      gather_list_read_valid = 1'b1;
      gather_list_read_address = {1'(b % 2), 5'(w)};
      #1;
      if (gather_list_read_ready) begin
        gather_expect.push_back(64 * b + w);
        w++;
        if ($urandom_range(3) == 0) begin
          @(negedge clk);
          gather_list_read_valid = 1'b0;
          repeat ($urandom_range(5)) @(negedge clk);
          continue;
        end
      end
      @(negedge clk);
    end
    gather_list_read_valid = 1'b0;
    while (gather_words[b] < words) @(negedge clk);
    repeat (gather_release_delay[b]) @(negedge clk);
    gather_release = 1'b1;
    @(negedge clk);
    gather_release = 1'b0;
    egress_queue.push_back(b);
  endtask

  // Egress side
  int egress_expect [$];

  always @(negedge clk) begin
    if (egress_list_data_valid) begin
      if (egress_expect.size() == 0) begin
        errors++;
        $display("ERROR egress data without a request");
      end else begin
        check_word("egress", egress_expect[0] / 64, egress_expect[0] % 64, list_read_data);
        egress_words[egress_expect[0] / 64]++;
        void'(egress_expect.pop_front());
      end
    end
    if (gather_list_data_valid && egress_list_data_valid) begin
      errors++;
      $display("ERROR both list ports returned data in one cycle");
    end
  end

  task automatic egress_batch(int b);
    int words;
    int w;
    words = (batch_size[b] + 3) / 4;
    repeat (egress_read_delay[b]) @(negedge clk);
    egress_start_cycle[b] = cycle;
    w = 0;
    while (w < words) begin
      egress_list_read_valid = 1'b1;
      egress_list_read_address = {1'(b % 2), 5'(w)};
      #1;
      if (egress_list_read_ready) begin
        egress_expect.push_back(64 * b + w);
        w++;
        if ($urandom_range(2) == 0) begin
          @(negedge clk);
          egress_list_read_valid = 1'b0;
          repeat ($urandom_range(11)) @(negedge clk);
          continue;
        end
      end
      @(negedge clk);
    end
    egress_list_read_valid = 1'b0;
    while (egress_words[b] < words) @(negedge clk);
    repeat (egress_release_delay[b]) @(negedge clk);
    egress_release = 1'b1;
    @(negedge clk);
    egress_release = 1'b0;
  endtask

  // Batch done is seen as runs_free rising
  logic [1:0] previous_free = 2'b11;

  always @(negedge clk) begin
    previous_free <= runs_free;
    for (int p = 0; p < 2; p++) begin
      if (!rst && !previous_free[p] && runs_free[p]) begin
        if (opened[p].size() == 0 || close_cycle[opened[p][0]] < 0) begin
          errors++;
          $display("ERROR runs_free[%0d] set before its batch closed", p);
        end else begin
          done_cycle[opened[p][0]] = cycle;
          void'(opened[p].pop_front());
        end
      end
    end
  end

  // Gather and egress never see a port granted in an even cycle
  always @(negedge clk) begin
    if (!phase && (gather_list_read_ready || egress_list_read_ready)) begin
      errors++;
      $display("ERROR list port ready in an even cycle");
    end
  end

  int seed = 1;
  int order [128];
  int swap_with;
  int swap_value;
  int full_min;
  int full_max;
  int full_count;
  bit missing;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    // Full batch alone, for the latency
    plan(128, 0, 0, 0, 4, 0, 0, 0, 1'b0);

    // Every size once, in random order
    for (int i = 0; i < 128; i++) begin
      order[i] = i + 1;
    end
    for (int i = 127; i > 0; i--) begin
      swap_with = $urandom_range(i);
      swap_value = order[i];
      order[i] = order[swap_with];
      order[swap_with] = swap_value;
    end
    for (int i = 0; i < 128; i++) begin
      plan_random(order[i]);
    end

    // Short batches whose lists are held while later batches land in the same halves
    for (int round = 0; round < 2; round++) begin
      plan(64, 0, 1, 0, 4, 0, 3000, 0, 1'b0);
      held[batch_total-1] = 1'b1;
      plan(16, 1, 1, 0, 4, 0, 0, 2000, 1'b1);
      held[batch_total-1] = 1'b1;
      plan(4, 2, 0, 0, 4, 2500, 0, 0, 1'b0);
      held[batch_total-1] = 1'b1;
      plan(64, 5, 2, 0, 4, 0, 0, 0, 1'b0);
      plan(16, 4, 0, 0, 4, 0, 0, 0, 1'b0);
      plan(4, 0, 1, 0, 4, 0, 0, 0, 1'b1);
    end

    // More random traffic, biased to short batches and whole words
    for (int i = 0; i < 80; i++) begin
      case ($urandom_range(3))
        0: plan_random($urandom_range(12, 1));
        1: plan_random(4 * $urandom_range(32, 1));
        2: plan_random(128);
        default: plan_random($urandom_range(128, 1));
      endcase
    end

    missing = 1'b0;
    for (int size = 1; size <= 128; size++) begin
      missing |= !size_seen[size];
    end
    if (missing) begin
      errors++;
      $display("ERROR the plan misses a batch size");
    end

    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    if ($isunknown({busy, runs_free, sorted_valid, gather_list_read_ready, egress_list_read_ready,
                    gather_list_data_valid, egress_list_data_valid})) begin
      errors++;
      $display("ERROR control output unknown after reset");
    end
    if (busy !== 1'b0 || runs_free !== 2'b11) begin
      errors++;
      $display("ERROR reset state: busy %b runs_free %b", busy, runs_free);
    end

    fork
      begin
        for (int b = 0; b < batch_total; b++) begin
          send_batch(b);
        end
      end
      begin
        for (int b = 0; b < batch_total; b++) begin
          gather_batch(b);
        end
      end
      begin
        for (int b = 0; b < batch_total; b++) begin
          while (egress_queue.size() == 0) @(negedge clk);
          egress_batch(egress_queue.pop_front());
        end
      end
    join

    repeat (20) @(negedge clk);
    if (busy !== 1'b0 || runs_free !== 2'b11 || sorted_valid !== 1'b0) begin
      errors++;
      $display("ERROR not idle at the end: busy %b runs_free %b sorted_valid %b", busy, runs_free, sorted_valid);
    end

    // A held list must still be read after the batch two later has landed in the same half
    for (int b = 0; b < batch_total; b++) begin
      if (held[b] && !(open_cycle[b+2] >= 0 && open_cycle[b+2] < egress_start_cycle[b])) begin
        errors++;
        $display("ERROR held batch %0d was read before batch %0d opened", b, b + 2);
      end
    end

    // Latency of full batches
    full_min = 1 << 30;
    full_max = 0;
    full_count = 0;
    for (int b = 0; b < batch_total; b++) begin
      if (done_cycle[b] < 0) begin
        errors++;
        $display("ERROR batch %0d never finished sorting", b);
      end else if (batch_size[b] == 128) begin
        full_count++;
        full_min = (done_cycle[b] - close_cycle[b] < full_min) ? done_cycle[b] - close_cycle[b] : full_min;
        full_max = (done_cycle[b] - close_cycle[b] > full_max) ? done_cycle[b] - close_cycle[b] : full_max;
      end
    end
    $display("full batch alone: %0d cycles from close to sorted_valid", first_sorted_cycle - close_cycle[0]);
    $display("full batches: %0d, %0d to %0d cycles from close to sort done", full_count, full_min, full_max);
    if (first_sorted_cycle - close_cycle[0] > LATENCY_LIMIT) begin
      errors++;
      $display("ERROR full batch took more than %0d cycles", LATENCY_LIMIT);
    end

    $display("%0d batches, %0d words checked, %0d errors", batch_total, words_checked, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    repeat (3_000_000) @(posedge clk);
    $fatal(1, "FAIL: timeout at cycle %0d", cycle);
  end

endmodule
