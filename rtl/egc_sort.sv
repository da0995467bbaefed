// The run former sorts every group of four keys and writes it as one word of runs SRAM 0, in the half of the batch parity.
// Merge passes of doubling run length then go back and forth between the two SRAMs in even cycles. Their number is always
// odd, so a sorted list ends in SRAM 1 and cannot be overwritten by the runs of the batch two later, which land in SRAM 0.
// In odd cycles SRAM 0 takes the run former's writes and SRAM 1 serves the list reads, and a half of SRAM 1 is reused only
// after both the gather and the egress have released its list.
module egc_sort (
  input  logic         clk,
  input  logic         rst,
  input  logic         phase,

  input  logic         key_valid,
  input  logic [63:0]  key,
  input  logic         close,
  input  logic [7:0]   close_count,
  input  logic         open_pulse,
  input  logic         open_parity,
  output logic [1:0]   runs_free,

  output logic         sorted_valid,
  output logic [7:0]   sorted_count,
  output logic         sorted_parity,
  input  logic         sorted_ready,

  input  logic         gather_list_read_valid,
  input  logic [5:0]   gather_list_read_address,
  output logic         gather_list_read_ready,
  output logic         gather_list_data_valid,
  input  logic         egress_list_read_valid,
  input  logic [5:0]   egress_list_read_address,
  output logic         egress_list_read_ready,
  output logic         egress_list_data_valid,
  output logic [255:0] list_read_data,

  input  logic         gather_release,
  input  logic         egress_release,
  output logic         busy
);

  function automatic logic key_less(input logic [54:0] left, input logic [54:0] right);
    return left[54:7] < right[54:7];
  endfunction

  // Key fields keep bits [63:9]. Bits [8:0] are zero for a key and one for a pad, so the pad bit rebuilds them.
  function automatic logic [255:0] pack(input logic [3:0][54:0] keys);
    logic [255:0] word;
    for (int j = 0; j < 4; j++) begin
      word[64*j+:64] = {keys[j], {9{keys[j][54]}}};
    end
    return word;
  endfunction

  function automatic logic [3:0][54:0] unpack(input logic [255:0] word);
    logic [3:0][54:0] keys;
    for (int j = 0; j < 4; j++) begin
      keys[j] = word[64*j+9+:55];
    end
    return keys;
  endfunction

  function automatic logic [5:0] clamp(input logic [6:0] value, input logic [5:0] limit);
    return (value > {1'b0, limit}) ? limit : value[5:0];
  endfunction

  logic [255:0] runs0_data;
  logic [255:0] runs1_data;

  // Run former
  logic [3:0][54:0] collect;
  logic [1:0]       collect_count;
  logic [2:0]       filled;
  logic             group_done;
  logic             former_parity;
  logic [4:0]       former_run;
  logic             send;
  logic [5:0]       send_address;

  assign filled = {1'b0, collect_count} + {2'b00, key_valid};
  assign group_done = (key_valid & (collect_count == 2'd3)) | (close & (filled != 3'd0));

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (key_valid && collect_count == 2'(slot)) begin
        collect[slot] <= key[63:9];
      end else if (close && filled != 3'd0 && 3'(slot) >= filled) begin
        collect[slot] <= '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_count <= 2'd0;
      former_parity <= 1'b0;
      former_run <= 5'd0;
      send <= 1'b0;
    end else begin
      send <= group_done;
      if (group_done) begin
        collect_count <= 2'd0;
        former_run <= former_run + 5'd1;
      end else if (key_valid) begin
        collect_count <= collect_count + 2'd1;
      end
      if (close) begin
        former_parity <= ~former_parity;
        former_run <= 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      send_address <= {former_parity, former_run};
    end
  end

  logic             net_valid;
  logic [3:0][54:0] net_keys;
  logic [5:0]       net_address;
  logic             net_busy;

  egc_sort_net4 #(
    .TAG (6)
  ) u_net (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (send),
    .in_keys   (collect),
    .in_tag    (send_address),
    .out_valid (net_valid),
    .out_keys  (net_keys),
    .out_tag   (net_address),
    .busy      (net_busy)
  );

  // The network holds its output until the next group, which comes at least three cycles later because keys arrive
  // at most one per lookup of four beats. The run is written in the first odd cycle.
  logic run_pending;
  logic run_write;

  assign run_write = (net_valid | run_pending) & phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_pending <= 1'b0;
    end else begin
      run_pending <= (net_valid | run_pending) & ~phase;
    end
  end

  // Batch close and landing
  logic            close_pending;
  logic            closing_parity;
  logic            former_idle;
  logic [1:0]      landed;
  logic [1:0][7:0] batch_count;
  logic            merge_start;
  logic            merge_parity;

  assign former_idle = ~send & ~net_busy & ~run_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_pending <= 1'b0;
      closing_parity <= 1'b0;
      landed <= 2'b00;
    end else begin
      if (merge_start) begin
        landed[merge_parity] <= 1'b0;
      end
      if (close_pending && former_idle) begin
        landed[closing_parity] <= 1'b1;
        close_pending <= 1'b0;
      end
      if (close) begin
        close_pending <= 1'b1;
        closing_parity <= former_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      batch_count[former_parity] <= close_count;
    end
  end

  // Releases
  logic [1:0] list_busy;
  logic [1:0] gather_done;
  logic [1:0] egress_done;
  logic       gather_release_parity;
  logic       egress_release_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_busy <= 2'b00;
      gather_done <= 2'b00;
      egress_done <= 2'b00;
      gather_release_parity <= 1'b0;
      egress_release_parity <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (gather_done[p] && egress_done[p]) begin
          list_busy[p] <= 1'b0;
          gather_done[p] <= 1'b0;
          egress_done[p] <= 1'b0;
        end
      end
      if (gather_release) begin
        gather_done[gather_release_parity] <= 1'b1;
        gather_release_parity <= ~gather_release_parity;
      end
      if (egress_release) begin
        egress_done[egress_release_parity] <= 1'b1;
        egress_release_parity <= ~egress_release_parity;
      end
      if (merge_start) begin
        list_busy[merge_parity] <= 1'b1;
      end
    end
  end

  // Pass control
  typedef enum logic [2:0] {
    MERGE_IDLE,
    MERGE_START_A,
    MERGE_START_B,
    MERGE_RUN,
    MERGE_DRAIN
  } merge_state_t;

  merge_state_t     merge_state;
  logic [7:0]       merge_count;
  logic [5:0]       words;
  logic [2:0]       level;
  logic             pass_odd;
  logic             pass_first_pair;
  logic             pair_first;
  logic [6:0]       pair_base;
  logic [5:0]       a_pointer;
  logic [5:0]       a_end;
  logic [5:0]       b_pointer;
  logic [5:0]       b_end;
  logic [4:0]       write_address;
  logic [3:0][54:0] head_a;
  logic [3:0][54:0] head_b;
  logic             load_a;
  logic             load_b;
  logic             merge_busy;
  logic             merge_write;

  logic [6:0] run_length;
  logic [6:0] next_base;
  logic [6:0] next_b_base;
  logic [6:0] a_step;
  logic [6:0] b_step;
  logic       a_live;
  logic       b_live;
  logic       a_refill;
  logic       b_refill;
  logic       a_read;
  logic       b_read;
  logic [4:0] a_read_address;
  logic [4:0] b_read_address;
  logic       pick_a;
  logic       selecting;
  logic       flushing;
  logic       pair_ends;
  logic       pass_last;
  logic       drained;
  logic [7:0] start_words;

  assign run_length = 7'd1 << level;
  assign next_base = pair_base + (run_length << 1);
  assign next_b_base = next_base + run_length;
  assign a_step = {1'b0, a_pointer} + 7'd1;
  assign b_step = {1'b0, b_pointer} + 7'd1;
  assign a_live = a_pointer != a_end;
  assign b_live = b_pointer != b_end;
  assign a_refill = a_step < {1'b0, a_end};
  assign b_refill = b_step < {1'b0, b_end};

  // An exhausted run uses its read slot to fetch the first word of the same run of the next pair
  assign a_read = a_refill | (next_base < {1'b0, words});
  assign b_read = b_refill | (next_b_base < {1'b0, words});
  assign a_read_address = a_refill ? a_step[4:0] : next_base[4:0];
  assign b_read_address = b_refill ? b_step[4:0] : next_b_base[4:0];

  assign pick_a = a_live & (~b_live | ~key_less(head_b[0], head_a[0]));
  assign selecting = (merge_state == MERGE_RUN) & ~phase & (a_live | b_live);
  assign flushing = (merge_state == MERGE_RUN) & ~phase & ~a_live & ~b_live;
  assign pair_ends = pick_a ? (~a_refill & ~b_live) : (~b_refill & ~a_live);
  // Stopping only after an odd pass adds a copy pass where needed. An even count would leave the list in SRAM 0, where
  // the batch two later writes its runs while this list may still be read.
  assign pass_last = ((run_length << 1) >= {1'b0, words}) & pass_odd;
  assign drained = ~merge_busy & ~merge_write;
  assign merge_start = (merge_state == MERGE_IDLE) & landed[merge_parity] & ~list_busy[merge_parity];
  assign start_words = (batch_count[merge_parity] + 8'd3) >> 2;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_state <= MERGE_IDLE;
      merge_parity <= 1'b0;
    end else begin
      case (merge_state)
        MERGE_IDLE: begin
          if (merge_start) begin
            merge_state <= MERGE_START_A;
          end
        end
        MERGE_START_A: begin
          if (!phase) begin
            merge_state <= b_live ? MERGE_START_B : MERGE_RUN;
          end
        end
        MERGE_START_B: begin
          if (!phase) begin
            merge_state <= MERGE_RUN;
          end
        end
        MERGE_RUN: begin
          if (flushing) begin
            merge_state <= MERGE_DRAIN;
          end
        end
        MERGE_DRAIN: begin
          if (drained) begin
            if (pass_last) begin
              merge_state <= MERGE_IDLE;
              merge_parity <= ~merge_parity;
            end else begin
              merge_state <= MERGE_START_A;
            end
          end
        end
        default: begin
          merge_state <= MERGE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_count <= 8'd0;
      words <= 6'd1;
      level <= 3'd0;
      pass_odd <= 1'b1;
      pass_first_pair <= 1'b1;
      pair_first <= 1'b1;
      pair_base <= 7'd0;
      a_pointer <= 6'd0;
      a_end <= 6'd0;
      b_pointer <= 6'd0;
      b_end <= 6'd0;
      write_address <= 5'd0;
    end else if (merge_start) begin
      merge_count <= batch_count[merge_parity];
      words <= start_words[5:0];
      level <= 3'd0;
      pass_odd <= 1'b1;
      pass_first_pair <= 1'b1;
      pair_first <= 1'b1;
      pair_base <= 7'd0;
      a_pointer <= 6'd0;
      a_end <= 6'd1;
      b_pointer <= 6'd1;
      b_end <= (start_words > 8'd1) ? 6'd2 : 6'd1;
      write_address <= 5'd0;
    end else if (merge_state == MERGE_DRAIN && drained && !pass_last) begin
      level <= level + 3'd1;
      pass_odd <= ~pass_odd;
      pass_first_pair <= 1'b1;
      pair_first <= 1'b1;
      pair_base <= 7'd0;
      a_pointer <= 6'd0;
      a_end <= clamp(run_length << 1, words);
      b_pointer <= clamp(run_length << 1, words);
      b_end <= clamp(run_length << 2, words);
      write_address <= 5'd0;
    end else begin
      if (selecting) begin
        pair_first <= 1'b0;
        if (pick_a) begin
          a_pointer <= a_step[5:0];
        end else begin
          b_pointer <= b_step[5:0];
        end
        if (pair_ends) begin
          pair_first <= 1'b1;
          pass_first_pair <= 1'b0;
          pair_base <= next_base;
          a_pointer <= clamp(next_base, words);
          a_end <= clamp(next_base + run_length, words);
          b_pointer <= clamp(next_b_base, words);
          b_end <= clamp(next_b_base + run_length, words);
        end
      end
      if (merge_write) begin
        write_address <= write_address + 5'd1;
      end
    end
  end

  // Merge reads
  logic       merge_read;
  logic [4:0] read_address;
  logic       read_to_a;

  always_comb begin
    merge_read = 1'b0;
    read_address = a_read_address;
    read_to_a = 1'b1;
    if (merge_state == MERGE_START_A && !phase) begin
      merge_read = 1'b1;
      read_address = a_pointer[4:0];
    end else if (merge_state == MERGE_START_B && !phase) begin
      merge_read = 1'b1;
      read_address = b_pointer[4:0];
      read_to_a = 1'b0;
    end else if (selecting) begin
      merge_read = pick_a ? a_read : b_read;
      read_address = pick_a ? a_read_address : b_read_address;
      read_to_a = pick_a;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_a <= 1'b0;
      load_b <= 1'b0;
    end else begin
      load_a <= merge_read & read_to_a;
      load_b <= merge_read & ~read_to_a;
    end
  end

  // Heads take the source SRAM output straight into a register
  logic [255:0] source_data;

  assign source_data = pass_odd ? runs0_data : runs1_data;

  always_ff @(posedge clk) begin
    if (load_a) begin
      head_a <= unpack(source_data);
    end
  end

  always_ff @(posedge clk) begin
    if (load_b) begin
      head_b <= unpack(source_data);
    end
  end

  // Merge step
  logic             step_first;
  logic             step_write;
  logic [3:0][54:0] step_word;
  logic [3:0][54:0] lower;
  logic             lower_valid;

  assign step_first = pair_first | flushing;
  assign step_write = flushing | ~(pair_first & pass_first_pair);
  assign step_word = pick_a ? head_a : head_b;

  egc_merge u_merge (
    .clk         (clk),
    .rst         (rst),
    .step_valid  (selecting | flushing),
    .step_first  (step_first),
    .step_write  (step_write),
    .step_word   (step_word),
    .lower       (lower),
    .lower_valid (lower_valid),
    .busy        (merge_busy)
  );

  // The lower word is ready in an odd cycle and written in the next, even one
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_write <= 1'b0;
    end else begin
      merge_write <= lower_valid;
    end
  end

  // Batch done
  logic merge_done;

  assign merge_done = (merge_state == MERGE_DRAIN) & drained & pass_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      runs_free <= 2'b11;
    end else begin
      if (open_pulse) begin
        runs_free[open_parity] <= 1'b0;
      end
      if (merge_done) begin
        runs_free[merge_parity] <= 1'b1;
      end
    end
  end

  // Descriptor queue, one entry a parity
  logic [1:0]      sorted_pending;
  logic [1:0][7:0] sorted_counts;
  logic            sorted_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      sorted_pending <= 2'b00;
      sorted_head <= 1'b0;
    end else begin
      if (sorted_valid && sorted_ready) begin
        sorted_pending[sorted_head] <= 1'b0;
        sorted_head <= ~sorted_head;
      end
      if (merge_done) begin
        sorted_pending[merge_parity] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_done) begin
      sorted_counts[merge_parity] <= merge_count;
    end
  end

  assign sorted_valid = sorted_pending[sorted_head];
  assign sorted_count = sorted_counts[sorted_head];
  assign sorted_parity = sorted_head;

  // List read ports, gather first
  logic       gather_grant;
  logic       egress_grant;
  logic [5:0] list_address;
  logic       gather_granted;
  logic       egress_granted;

  assign gather_list_read_ready = phase;
  assign egress_list_read_ready = phase & ~gather_list_read_valid;
  assign gather_grant = gather_list_read_valid & phase;
  assign egress_grant = egress_list_read_valid & phase & ~gather_list_read_valid;
  assign list_address = gather_list_read_valid ? gather_list_read_address : egress_list_read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_granted <= 1'b0;
      egress_granted <= 1'b0;
      gather_list_data_valid <= 1'b0;
      egress_list_data_valid <= 1'b0;
    end else begin
      gather_granted <= gather_grant;
      egress_granted <= egress_grant;
      gather_list_data_valid <= gather_granted;
      egress_list_data_valid <= egress_granted;
    end
  end

  logic [3:0][54:0] list_keys;

  always_ff @(posedge clk) begin
    if (gather_granted || egress_granted) begin
      list_keys <= unpack(runs1_data);
    end
  end

  assign list_read_data = pack(list_keys);

  // Runs SRAM 0 ports
  logic         runs0_enable;
  logic         runs0_write;
  logic [5:0]   runs0_address;
  logic [255:0] runs0_write_data;

  always_comb begin
    if (phase) begin
      runs0_enable = run_write;
      runs0_write = run_write;
      runs0_address = net_address;
      runs0_write_data = pack(net_keys);
    end else begin
      runs0_enable = pass_odd ? merge_read : merge_write;
      runs0_write = ~pass_odd & merge_write;
      runs0_address = {merge_parity, pass_odd ? read_address : write_address};
      runs0_write_data = pack(lower);
    end
  end

  egc_sram_runs u_runs0 (
    .clk        (clk),
    .enable     (runs0_enable),
    .write      (runs0_write),
    .address    (runs0_address),
    .write_data (runs0_write_data),
    .read_data  (runs0_data)
  );

  // Runs SRAM 1 ports
  logic       runs1_enable;
  logic       runs1_write;
  logic [5:0] runs1_address;

  always_comb begin
    if (phase) begin
      runs1_enable = gather_grant | egress_grant;
      runs1_write = 1'b0;
      runs1_address = list_address;
    end else begin
      runs1_enable = pass_odd ? merge_write : merge_read;
      runs1_write = pass_odd & merge_write;
      runs1_address = {merge_parity, pass_odd ? write_address : read_address};
    end
  end

  egc_sram_runs u_runs1 (
    .clk        (clk),
    .enable     (runs1_enable),
    .write      (runs1_write),
    .address    (runs1_address),
    .write_data (pack(lower)),
    .read_data  (runs1_data)
  );

  assign busy = (collect_count != 2'd0) | send | net_busy | run_pending | close_pending | (landed != 2'b00)
              | (merge_state != MERGE_IDLE) | (list_busy != 2'b00) | (sorted_pending != 2'b00);

endmodule
