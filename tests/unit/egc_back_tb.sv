// Unit testbench of the egress, the register block and the register port
`timescale 1ps/1ps

module egc_back_tb;

  localparam int LANES = egc_config_pkg::LANES;
  localparam int CORE_PERIOD = 941;
  localparam int CFG_PERIOD = 4000;
  localparam int MAX_ROWS = 4096;
  localparam int MAX_BATCHES = 32;
  localparam int QUEUE_SIZE = 1024;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_BATCH_SIZE = 16'h0008;
  localparam logic [15:0] ADDRESS_FLUSH = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0010;
  localparam logic [15:0] ADDRESS_LOOKUPS = 16'h0014;
  localparam logic [15:0] ADDRESS_ROWS = 16'h0018;
  localparam logic [15:0] ADDRESS_BATCHES = 16'h001C;
  localparam logic [15:0] ADDRESS_LANES = 16'h0020;

  // Result counting
  int checks = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // Clocks
  // The cfg clock starts at an odd offset, and 941 ps against 4 ns walks through every alignment.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #470 core_clk = 1'b1;
      #471 core_clk = 1'b0;
    end
  end

  initial begin
    #1313;
    forever begin
      #2000 cfg_clk = ~cfg_clk;
    end
  end

  // Resets and phase, as in the top
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_rst_synced_n;
  logic cfg_rst_synced_n;
  logic core_reset;
  logic cfg_reset;
  logic phase;

  egc_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_synced_n)
  );

  egc_sync u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_synced_n)
  );

  assign core_reset = ~core_rst_synced_n;
  assign cfg_reset = ~cfg_rst_synced_n;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Units under test
  logic         scan_en = 1'b0;
  logic         drain_valid = 1'b0;
  logic         drain_pipe = 1'b0;
  logic [1:0]   drain_beat = '0;
  logic [6:0]   drain_row = '0;
  logic [127:0] drain_bank0 = '0;
  logic [127:0] drain_bank1 = '0;
  logic         beat_valid = 1'b0;
  logic         beat_bypass = 1'b0;
  logic [127:0] beat_data = '0;
  logic [1:0]   beat_index = '0;
  logic [6:0]   beat_row = '0;
  logic         bypass_reserve = 1'b0;
  logic         bypass_credit;
  logic         row_freed;
  logic         egress_batch_valid = 1'b0;
  logic [7:0]   egress_batch_count = '0;
  logic         egress_batch_parity = 1'b0;
  logic         egress_batch_ready;
  logic         egress_list_read_valid;
  logic [5:0]   egress_list_read_address;
  logic         egress_list_read_ready = 1'b0;
  logic         egress_list_data_valid = 1'b0;
  logic [255:0] list_read_data = '0;
  logic         egress_release;
  logic         out_enable;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic [31:0]  out_index;
  logic [1:0]   out_beat;
  logic         out_batch_end;
  logic         row_sent;
  logic         egress_busy;

  logic         request;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_data;
  logic         acknowledge;
  logic [31:0]  read_data;
  logic         flush;
  logic         in_enable;
  logic [7:0]   batch_size;
  logic         lookup_done = 1'b0;
  logic         batch_closed = 1'b0;
  logic         bench_batch_open = 1'b0;
  logic         bench_busy = 1'b0;

  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  egc_egress u_egress (
    .clk                      (core_clk),
    .rst                      (core_reset),
    .scan_en                  (scan_en),
    .phase                    (phase),
    .drain_valid              (drain_valid),
    .drain_pipe               (drain_pipe),
    .drain_beat               (drain_beat),
    .drain_row                (drain_row),
    .drain_bank0              (drain_bank0),
    .drain_bank1              (drain_bank1),
    .beat_valid               (beat_valid),
    .beat_bypass              (beat_bypass),
    .beat_data                (beat_data),
    .beat_index               (beat_index),
    .beat_row                 (beat_row),
    .bypass_reserve           (bypass_reserve),
    .bypass_credit            (bypass_credit),
    .row_freed                (row_freed),
    .egress_batch_valid       (egress_batch_valid),
    .egress_batch_count       (egress_batch_count),
    .egress_batch_parity      (egress_batch_parity),
    .egress_batch_ready       (egress_batch_ready),
    .egress_list_read_valid   (egress_list_read_valid),
    .egress_list_read_address (egress_list_read_address),
    .egress_list_read_ready   (egress_list_read_ready),
    .egress_list_data_valid   (egress_list_data_valid),
    .list_read_data           (list_read_data),
    .egress_release           (egress_release),
    .out_enable               (out_enable),
    .out_valid                (out_valid),
    .out_ready                (out_ready),
    .out_data                 (out_data),
    .out_index                (out_index),
    .out_beat                 (out_beat),
    .out_batch_end            (out_batch_end),
    .row_sent                 (row_sent),
    .busy                     (egress_busy)
  );

  egc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (core_clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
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
    .lookup_done    (lookup_done),
    .row_sent       (row_sent),
    .batch_closed   (batch_closed),
    .batch_open     (bench_batch_open),
    .busy           (egress_busy | bench_busy)
  );

  egc_cfg u_cfg (
    .clk            (cfg_clk),
    .rst            (cfg_reset),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data)
  );

  // Value generators
  function automatic logic [15:0] random_bf16();
    int pick;
    logic [15:0] value;
    pick = $urandom_range(99);
    value = 16'($urandom);
    if (pick < 55) begin
      value[14:7] = 8'($urandom_range(250, 3));
    end else if (pick < 62) begin
      value[14:0] = 15'd0;
    end else if (pick < 74) begin
      value[14:7] = 8'h00;
      if (value[6:0] == 7'd0) begin
        value[0] = 1'b1;
      end
    end else if (pick < 80) begin
      value[14:0] = 15'h7F80;
    end else if (pick < 92) begin
      value[14:7] = 8'hFF;
      if (value[6:0] == 7'd0) begin
        value[6] = 1'b1;
      end
    end else begin
      value[14:0] = 15'h7F7F;
    end
    return value;
  endfunction

  // Accumulator entries are never subnormal, because the adders flush
  function automatic logic [31:0] random_fp32();
    int pick;
    logic [31:0] value;
    pick = $urandom_range(99);
    value = $urandom;
    if (value[30:23] == 8'h00) begin
      value[30:23] = 8'h01;
    end
    if (pick < 40) begin
      value[30:23] = 8'($urandom_range(250, 3));
    end else if (pick < 50) begin
      value[15:0] = 16'h8000;
    end else if (pick < 56) begin
      value[15:0] = 16'h7FFF;
    end else if (pick < 60) begin
      value[15:0] = 16'h8001;
    end else if (pick < 66) begin
      value[30:0] = 31'h7F7F8000 | 31'($urandom_range(1));
    end else if (pick < 72) begin
      value[30:0] = 31'h7F800000;
    end else if (pick < 78) begin
      value[30:23] = 8'hFF;
      if (value[22:0] == 23'd0) begin
        value[0] = 1'b1;
      end
    end else if (pick < 82) begin
      value[30:0] = 31'h7F800001;
    end else if (pick < 88) begin
      value[30:0] = 31'd0;
    end else if (pick < 94) begin
      value[30:16] = 15'h3F7F;
      value[15:0] = 16'hFFFF;
    end
    return value;
  endfunction

  // Reference conversions, from the number format rules
  function automatic logic [15:0] expect_round(logic [31:0] value);
    logic [15:0] truncated;
    logic [15:0] remainder;
    if (value[30:23] == 8'hFF && value[22:0] != 23'd0) begin
      return 16'h7FC0;
    end
    truncated = value[31:16];
    remainder = value[15:0];
    if (remainder > 16'h8000) begin
      return truncated + 16'd1;
    end
    if (remainder < 16'h8000) begin
      return truncated;
    end
    return truncated[0] ? truncated + 16'd1 : truncated;
  endfunction

  function automatic logic [15:0] expect_clean(logic [15:0] value);
    if ((value & 16'h7F80) == 16'h0000) begin
      return value & 16'h8000;
    end
    if ((value & 16'h7FFF) > 16'h7F80) begin
      return 16'h7FC0;
    end
    return value;
  endfunction

  // Traffic of one run
  typedef enum int {
    STYLE_MIXED,
    STYLE_DISTINCT,
    STYLE_PAIRS,
    STYLE_ALTERNATE,
    STYLE_SHORT,
    STYLE_LONG
  } style_t;

  int           run_rows;
  int           run_batches;
  logic [31:0]  row_index [MAX_ROWS];
  bit           row_last [MAX_ROWS];
  bit           row_single [MAX_ROWS];
  int           row_lookups [MAX_ROWS];
  logic [127:0] row_input [MAX_ROWS][4];
  logic [127:0] row_entry [MAX_ROWS][8];
  logic [127:0] row_expect [MAX_ROWS][4];
  int           batch_count [MAX_BATCHES];
  int           batch_first_row [MAX_BATCHES];
  int           batch_row_count [MAX_BATCHES];
  logic [31:0]  batch_key_index [MAX_BATCHES][128];

  function automatic int segment_length(style_t style, int left);
    int length;
    case (style)
      STYLE_DISTINCT: length = 1;
      STYLE_PAIRS: length = 2;
      STYLE_LONG: length = $urandom_range(40, 2);
      default: begin
        if ($urandom_range(99) < 50) begin
          length = 1;
        end else if ($urandom_range(99) < 85) begin
          length = $urandom_range(8, 2);
        end else begin
          length = $urandom_range(30, 9);
        end
      end
    endcase
    return (length > left) ? left : length;
  endfunction

  function automatic int pick_count(style_t style, int batch);
    int sizes [8] = '{1, 2, 3, 4, 16, 64, 127, 5};
    if (style == STYLE_SHORT) begin
      return sizes[batch % 8];
    end
    if ($urandom_range(99) < 60) begin
      return 128;
    end
    return $urandom_range(128, 1);
  endfunction

  task automatic generate_run(style_t style, int batches);
    int row;
    int position;
    int length;
    logic [31:0] index;
    row = 0;
    for (int batch = 0; batch < batches; batch++) begin
      batch_count[batch] = pick_count(style, batch);
      batch_first_row[batch] = row;
      position = 0;
      index = (batch % 5 == 0) ? 32'd0 : 32'($urandom_range(32'h7FFFFFFF));
      while (position < batch_count[batch]) begin
        if (style == STYLE_ALTERNATE) begin
          length = (row % 2 == 0) ? 2 : 1;
          length = (length > batch_count[batch] - position) ? batch_count[batch] - position : length;
        end else begin
          length = segment_length(style, batch_count[batch] - position);
        end
        if (position + length == batch_count[batch] && batch % 5 == 0) begin
          index = 32'hFFFFFFFF;
        end
        row_index[row] = index;
        row_single[row] = length == 1;
        row_lookups[row] = length;
        row_last[row] = position + length == batch_count[batch];
        for (int key = position; key < position + length; key++) begin
          batch_key_index[batch][key] = index;
        end
        for (int beat = 0; beat < 4; beat++) begin
          for (int element = 0; element < 8; element++) begin
            row_input[row][beat][16*element +: 16] = random_bf16();
            row_expect[row][beat][16*element +: 16] = expect_clean(row_input[row][beat][16*element +: 16]);
          end
        end
        if (!row_single[row]) begin
          for (int entry = 0; entry < 8; entry++) begin
            for (int element = 0; element < 4; element++) begin
              row_entry[row][entry][32*element +: 32] = random_fp32();
            end
          end
          for (int beat = 0; beat < 4; beat++) begin
            for (int element = 0; element < 4; element++) begin
              row_expect[row][beat][16*element +: 16] = expect_round(row_entry[row][2*beat][32*element +: 32]);
              row_expect[row][beat][64 + 16*element +: 16] = expect_round(row_entry[row][2*beat + 1][32*element +: 32]);
            end
          end
        end
        position += length;
        index += 32'($urandom_range(1 << $urandom_range(24), 1));
        row++;
      end
      batch_row_count[batch] = row - batch_first_row[batch];
    end
    run_rows = row;
    run_batches = batches;
  endtask

  // Core-side stand-ins for the gather, the accumulator file and the sort
  int cycle = 0;
  int rows_free = 128;
  int ring_next = 0;
  int parity_next = 0;
  int releases_seen = 0;
  int reserve_cycle = -1;
  int lookup_period = 4;
  int beat_spacing = 1;
  int grant_percent = 80;
  int gap_percent = 0;
  int credit_stalls = 0;
  int rows_free_low = 128;
  bit traffic_abort = 1'b0;
  bit slot_free [2] = '{1'b1, 1'b1};
  int next_slot = 0;
  int next_lookup_cycle = 0;
  int run_parity_base = 0;
  logic [255:0] list_memory [64];

  int           beat_head = 0;
  int           beat_tail = 0;
  int           beat_time [QUEUE_SIZE];
  bit           beat_is_bypass [QUEUE_SIZE];
  logic [127:0] beat_value [QUEUE_SIZE];
  logic [1:0]   beat_number [QUEUE_SIZE];
  logic [6:0]   beat_ring_row [QUEUE_SIZE];
  int           beat_drain_row [QUEUE_SIZE];
  int           beat_drain_slot [QUEUE_SIZE];

  int           drain_head = 0;
  int           drain_tail = 0;
  int           drain_start [QUEUE_SIZE];
  int           drain_source [QUEUE_SIZE];
  logic [6:0]   drain_ring_row [QUEUE_SIZE];
  int           drain_slot [QUEUE_SIZE];
  bit           drain_active = 1'b0;
  int           drain_step = 0;

  bit           grant_stage1 = 1'b0;
  bit           grant_stage2 = 1'b0;
  logic [255:0] list_stage1;
  logic [255:0] list_stage2;

  bit counter_pulses = 1'b0;
  int lookups_expected = 0;
  int batches_expected = 0;
  int rows_expected = 0;
  int flush_pulses = 0;
  bit flush_previous = 1'b0;

  function automatic logic [255:0] list_word(int batch, int word);
    logic [255:0] value;
    for (int key = 0; key < 4; key++) begin
      int position;
      position = 4*word + key;
      if (position < batch_count[batch]) begin
        value[64*key +: 64] = {1'b0, batch_key_index[batch][position], 8'($urandom), 7'(position), 7'($urandom), 9'd0};
      end else begin
        value[64*key +: 64] = '1;
      end
    end
    return value;
  endfunction

  function automatic void reset_models();
    rows_free = 128;
    ring_next = 0;
    parity_next = 0;
    reserve_cycle = -1;
    beat_head = beat_tail;
    drain_head = drain_tail;
    drain_active = 1'b0;
    slot_free[0] = 1'b1;
    slot_free[1] = 1'b1;
    next_slot = 0;
    grant_stage1 = 1'b0;
    grant_stage2 = 1'b0;
    lookups_expected = 0;
    batches_expected = 0;
    rows_expected = 0;
  endfunction

  always @(posedge core_clk) begin
    #1;
    cycle++;

    if (core_reset) begin
      reset_models();
    end else begin
      if (row_freed) begin
        rows_free++;
        check(rows_free <= 128, "row_freed beyond the ring size");
      end
      if (egress_release) begin
        // The released list may be overwritten at once by a later batch
        for (int word = 0; word < 32; word++) begin
          list_memory[{1'(run_parity_base + releases_seen), 5'(word)}] = {8{$urandom}};
        end
        releases_seen++;
      end
      if (row_sent) begin
        rows_expected++;
      end
    end

    // Beat bus
    if (beat_head != beat_tail && beat_time[beat_head % QUEUE_SIZE] <= cycle) begin
      int slot;
      slot = beat_head % QUEUE_SIZE;
      beat_valid = 1'b1;
      beat_bypass = beat_is_bypass[slot];
      beat_data = beat_value[slot];
      beat_index = beat_number[slot];
      beat_row = beat_ring_row[slot];
      if (beat_drain_row[slot] >= 0) begin
        drain_start[drain_tail % QUEUE_SIZE] = cycle + 4;
        drain_source[drain_tail % QUEUE_SIZE] = beat_drain_row[slot];
        drain_ring_row[drain_tail % QUEUE_SIZE] = beat_ring_row[slot];
        drain_slot[drain_tail % QUEUE_SIZE] = beat_drain_slot[slot];
        drain_tail++;
      end
      beat_head++;
    end else begin
      beat_valid = 1'b0;
      beat_bypass = 1'($urandom);
      beat_data = {4{$urandom}};
      beat_index = 2'($urandom);
      beat_row = 7'($urandom);
    end

    // Drain port
    if (!drain_active && drain_head != drain_tail && drain_start[drain_head % QUEUE_SIZE] <= cycle) begin
      drain_active = 1'b1;
      drain_step = 0;
      slot_free[drain_slot[drain_head % QUEUE_SIZE]] = 1'b1;
    end
    drain_bank0 = {4{$urandom}};
    drain_bank1 = {4{$urandom}};
    if (drain_active) begin
      int slot;
      slot = drain_head % QUEUE_SIZE;
      drain_valid = 1'b1;
      drain_pipe = 1'(drain_step % 2);
      drain_beat = 2'(drain_step / 2);
      drain_row = drain_ring_row[slot];
      if (drain_pipe) begin
        drain_bank1 = row_entry[drain_source[slot]][drain_step];
      end else begin
        drain_bank0 = row_entry[drain_source[slot]][drain_step];
      end
      drain_step++;
      if (drain_step == 8) begin
        drain_active = 1'b0;
        drain_head++;
      end
    end else begin
      drain_valid = 1'b0;
      drain_pipe = 1'($urandom);
      drain_beat = 2'($urandom);
      drain_row = 7'($urandom);
    end

    bypass_reserve = cycle == reserve_cycle;

    // List read port, granted in odd cycles after the gather
    egress_list_data_valid = grant_stage2;
    list_read_data = grant_stage2 ? list_stage2 : {8{$urandom}};
    grant_stage2 = grant_stage1;
    list_stage2 = list_stage1;
    egress_list_read_ready = egress_list_read_valid & phase & ($urandom_range(99) < grant_percent);
    grant_stage1 = egress_list_read_ready;
    list_stage1 = list_memory[egress_list_read_address];

    // Counter events
    lookup_done = counter_pulses & ($urandom_range(99) < 25);
    batch_closed = counter_pulses & ($urandom_range(99) < 4);
    if (!core_reset) begin
      lookups_expected += int'(lookup_done);
      batches_expected += int'(batch_closed);
    end

    check(!(flush && flush_previous), "flush pulse longer than one cycle");
    flush_previous = flush;
    if (flush) begin
      flush_pulses++;
    end
  end

  task automatic gather_wait();
    @(posedge core_clk);
    #2;
  endtask

  task automatic push_beat(int when, bit bypass, logic [127:0] value, int beat, int ring, int drain_row_source, int slot);
    int entry;
    entry = beat_tail % QUEUE_SIZE;
    beat_time[entry] = when;
    beat_is_bypass[entry] = bypass;
    beat_value[entry] = value;
    beat_number[entry] = 2'(beat);
    beat_ring_row[entry] = 7'(ring);
    beat_drain_row[entry] = drain_row_source;
    beat_drain_slot[entry] = slot;
    beat_tail++;
  endtask

  task automatic wait_lookup_start(bit need_credit, bit need_row, int slot);
    while (!traffic_abort) begin
      if (cycle >= next_lookup_cycle && !phase && (!need_row || rows_free > 0)
          && (slot < 0 || slot_free[slot]) && $urandom_range(99) >= gap_percent) begin
        if (!need_credit || bypass_credit) begin
          break;
        end
        credit_stalls++;
      end
      gather_wait();
    end
  endtask

  task automatic issue_row(int row);
    int ring;
    ring = ring_next;
    if (row_single[row]) begin
      wait_lookup_start(1'b1, 1'b1, -1);
      if (traffic_abort) begin
        return;
      end
      rows_free--;
      rows_free_low = (rows_free < rows_free_low) ? rows_free : rows_free_low;
      ring_next = (ring_next + 1) % 128;
      reserve_cycle = cycle + 1;
      for (int beat = 0; beat < 4; beat++) begin
        push_beat(cycle + 4 + beat*beat_spacing, 1'b1, row_input[row][beat], beat, ring, -1, 0);
      end
      next_lookup_cycle = cycle + lookup_period;
    end else begin
      int slot;
      slot = next_slot;
      wait_lookup_start(1'b0, 1'b1, slot);
      if (traffic_abort) begin
        return;
      end
      rows_free--;
      rows_free_low = (rows_free < rows_free_low) ? rows_free : rows_free_low;
      ring_next = (ring_next + 1) % 128;
      slot_free[slot] = 1'b0;
      next_slot = 1 - next_slot;
      for (int lookup = 0; lookup < row_lookups[row]; lookup++) begin
        if (lookup > 0) begin
          wait_lookup_start(1'b0, 1'b0, -1);
          if (traffic_abort) begin
            return;
          end
        end
        for (int beat = 0; beat < 4; beat++) begin
          bit last;
          last = lookup == row_lookups[row] - 1 && beat == 3;
          push_beat(cycle + 4 + beat*beat_spacing, 1'b0, {4{$urandom}}, beat, ring, last ? row : -1, slot);
        end
        next_lookup_cycle = cycle + lookup_period;
      end
    end
  endtask

  task automatic send_descriptor(int batch);
    egress_batch_valid = 1'b1;
    egress_batch_count = 8'(batch_count[batch]);
    egress_batch_parity = 1'(run_parity_base + batch);
    while (!egress_batch_ready && !traffic_abort) begin
      gather_wait();
    end
    gather_wait();
    egress_batch_valid = 1'b0;
    egress_batch_count = 8'($urandom);
    egress_batch_parity = 1'($urandom);
  endtask

  bit gather_done = 1'b0;

  task automatic run_gather(bit late_descriptor);
    gather_done = 1'b0;
    for (int batch = 0; batch < run_batches && !traffic_abort; batch++) begin
      int descriptor_point;
      while (releases_seen < batch - 1 && !traffic_abort) begin
        gather_wait();
      end
      for (int word = 0; word < 32; word++) begin
        list_memory[{1'(run_parity_base + batch), 5'(word)}] = list_word(batch, word);
      end
      if (late_descriptor) begin
        descriptor_point = batch_row_count[batch] > 2 ? batch_row_count[batch] - 2 : batch_row_count[batch];
      end else begin
        descriptor_point = $urandom_range(batch_row_count[batch]);
      end
      for (int row = 0; row < batch_row_count[batch] && !traffic_abort; row++) begin
        if (row == descriptor_point) begin
          send_descriptor(batch);
        end
        issue_row(batch_first_row[batch] + row);
      end
      if (descriptor_point == batch_row_count[batch] && !traffic_abort) begin
        send_descriptor(batch);
      end
    end
    gather_done = 1'b1;
  endtask

  // Output side: out_ready patterns and row checking
  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_STALLS,
    READY_LOW
  } ready_t;

  ready_t ready_mode = READY_HIGH;
  int     ready_run = 0;
  bit     ready_level = 1'b1;
  int     out_row = 0;
  int     out_beat_expected = 0;
  int     first_transfer = -1;
  int     last_transfer = -1;
  int     transfers = 0;
  bit     previous_valid = 1'b0;
  bit     previous_ready = 1'b0;
  bit     previous_enable = 1'b0;
  bit     previous_core_reset = 1'b1;
  logic [127:0] previous_data;
  logic [31:0]  previous_index;
  logic [1:0]   previous_beat;
  bit           previous_end;

  // Checks start once the power-up reset has reached both domains
  bit monitors_on = 1'b0;

  always @(posedge core_clk) begin
    #1;
    if (monitors_on && previous_core_reset && out_valid) begin
      fail("out_valid high after a core reset cycle");
    end
    if (monitors_on && out_valid && !previous_enable) begin
      fail("out_valid high while out_enable was low");
    end
    if (previous_valid && !previous_ready && previous_enable && !previous_core_reset) begin
      if (!out_valid || out_data != previous_data || out_index != previous_index || out_beat != previous_beat
          || out_batch_end != previous_end) begin
        fail("output changed while waiting for out_ready");
      end
    end

    case (ready_mode)
      READY_HIGH: ready_level = 1'b1;
      READY_LOW: ready_level = 1'b0;
      READY_RANDOM: ready_level = 1'($urandom_range(1));
      default: begin
        if (ready_run <= 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? $urandom_range(600, 1) : $urandom_range(3000, 1);
        end
        ready_run--;
      end
    endcase
    out_ready = ready_level;

    if (monitors_on && out_valid && out_ready) begin
      checks++;
      if (out_row >= run_rows) begin
        fail($sformatf("extra output beat, index %h", out_index));
      end else begin
        if (out_beat != 2'(out_beat_expected) || out_data != row_expect[out_row][out_beat_expected]
            || out_index != row_index[out_row]
            || out_batch_end != (out_beat_expected == 3 && row_last[out_row])) begin
          fail($sformatf("row %0d beat %0d: got index %h beat %0d end %0d data %h, want index %h end %0d data %h",
                         out_row, out_beat_expected, out_index, out_beat, out_batch_end, out_data,
                         row_index[out_row], out_beat_expected == 3 && row_last[out_row],
                         row_expect[out_row][out_beat_expected]));
        end
      end
      if (first_transfer < 0) begin
        first_transfer = cycle;
      end
      last_transfer = cycle;
      transfers++;
      out_beat_expected++;
      if (out_beat_expected == 4) begin
        out_beat_expected = 0;
        out_row++;
      end
    end

    previous_valid = out_valid;
    previous_ready = out_ready;
    previous_enable = out_enable;
    previous_core_reset = core_reset;
    previous_data = out_data;
    previous_index = out_index;
    previous_beat = out_beat;
    previous_end = out_batch_end;
  end

  // Reset rules seen at the units
  bit previous_cfg_reset = 1'b1;
  bit previous_cfg_req = 1'b0;
  bit previous_cfg_ack = 1'b0;
  logic [31:0] previous_cfg_rdata;
  bit previous_core_reset_regs = 1'b1;

  always @(posedge core_clk) begin
    #1;
    if (monitors_on && previous_core_reset_regs && acknowledge) begin
      fail("core acknowledge high after a core reset cycle");
    end
    previous_core_reset_regs = core_reset;
  end

  always @(posedge cfg_clk) begin
    #1;
    if (monitors_on && previous_cfg_reset && cfg_ack) begin
      fail("cfg_ack high after a cfg reset cycle");
    end
    if (monitors_on && cfg_ack && !previous_cfg_ack && !previous_cfg_req) begin
      fail("cfg_ack rose without cfg_req");
    end
    if (!cfg_ack && previous_cfg_ack && previous_cfg_req && !previous_cfg_reset) begin
      fail("cfg_ack fell while cfg_req was high");
    end
    if (cfg_ack && previous_cfg_ack && cfg_rdata != previous_cfg_rdata) begin
      fail("cfg_rdata changed while cfg_ack was high");
    end
    previous_cfg_reset = cfg_reset;
    previous_cfg_req = cfg_req;
    previous_cfg_ack = cfg_ack;
    previous_cfg_rdata = cfg_rdata;
  end

  // Register port requester, reset by the cfg reset like the port
  bit          access_acked;
  logic [31:0] access_rdata;
  time         access_ack_time;

  task automatic cfg_access(bit write, logic [15:0] address, logic [31:0] data);
    int waited;
    access_acked = 1'b0;
    access_rdata = 'x;
    @(posedge cfg_clk);
    #1;
    while (cfg_reset) begin
      @(posedge cfg_clk);
      #1;
    end
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    while (1) begin
      @(posedge cfg_clk);
      #1;
      if (cfg_reset) begin
        cfg_req = 1'b0;
        return;
      end
      if (cfg_ack) begin
        access_acked = 1'b1;
        access_rdata = cfg_rdata;
        access_ack_time = $time;
        break;
      end
      waited++;
      if (waited == 400) begin
        fail($sformatf("register access to %h not acknowledged", address));
        cfg_req = 1'b0;
        return;
      end
    end
    repeat ($urandom_range(2)) begin
      @(posedge cfg_clk);
      #1;
    end
    cfg_req = 1'b0;
    cfg_we = 1'($urandom);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
    waited = 0;
    while (cfg_ack && !cfg_reset) begin
      @(posedge cfg_clk);
      #1;
      waited++;
      if (waited == 400) begin
        fail("cfg_ack stuck high");
        return;
      end
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    cfg_access(1'b1, address, data);
    check(access_acked, $sformatf("write to %h not completed", address));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] value);
    cfg_access(1'b0, address, 32'($urandom));
    check(access_acked && access_rdata == value,
          $sformatf("read of %h gave %h, want %h", address, access_rdata, value));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #2;
  endtask

  // Register map
  logic [15:0] unmapped [10] = '{16'h0024, 16'h0028, 16'h0040, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC,
                                 16'h0002, 16'h0005, 16'h000E};

  task automatic expect_defaults_kept(logic [1:0] control, logic [7:0] size);
    expect_register(ADDRESS_ID, 32'h45474301);
    expect_register(ADDRESS_CONTROL, {30'd0, control});
    expect_register(ADDRESS_BATCH_SIZE, {24'd0, size});
    expect_register(ADDRESS_FLUSH, 32'd0);
    expect_register(ADDRESS_LANES, 32'(LANES));
  endtask

  task automatic test_registers();
    int pulses_before;
    logic [31:0] low;
    logic [31:0] high;

    expect_register(ADDRESS_ID, 32'h45474301);
    expect_register(ADDRESS_CONTROL, 32'd3);
    expect_register(ADDRESS_BATCH_SIZE, 32'd128);
    expect_register(ADDRESS_FLUSH, 32'd0);
    expect_register(ADDRESS_STATUS, 32'd0);
    expect_register(ADDRESS_LOOKUPS, 32'd0);
    expect_register(ADDRESS_ROWS, 32'd0);
    expect_register(ADDRESS_BATCHES, 32'd0);
    expect_register(ADDRESS_LANES, 32'(LANES));
    check(in_enable && out_enable && batch_size == 8'd128, "reset values at the unit outputs");
    foreach (unmapped[position]) begin
      expect_register(unmapped[position], 32'd0);
    end

    // Status inputs
    bench_batch_open = 1'b1;
    expect_register(ADDRESS_STATUS, 32'd1);
    bench_busy = 1'b1;
    expect_register(ADDRESS_STATUS, 32'd3);
    bench_batch_open = 1'b0;
    expect_register(ADDRESS_STATUS, 32'd2);
    bench_busy = 1'b0;
    expect_register(ADDRESS_STATUS, 32'd0);

    // Control
    write_register(ADDRESS_CONTROL, 32'd0);
    check(!in_enable && !out_enable, "CONTROL 0 at the unit outputs");
    expect_register(ADDRESS_CONTROL, 32'd0);
    write_register(ADDRESS_CONTROL, 32'hFFFFFFFE);
    check(!in_enable && out_enable, "CONTROL 2 at the unit outputs");
    expect_register(ADDRESS_CONTROL, 32'd2);
    write_register(ADDRESS_CONTROL, 32'd1);
    check(in_enable && !out_enable, "CONTROL 1 at the unit outputs");
    expect_register(ADDRESS_CONTROL, 32'd1);
    write_register(ADDRESS_CONTROL, 32'd3);
    expect_register(ADDRESS_CONTROL, 32'd3);

    // Batch size, with the ignored values
    write_register(ADDRESS_BATCH_SIZE, 32'd16);
    expect_register(ADDRESS_BATCH_SIZE, 32'd16);
    check(batch_size == 8'd16, "batch_size output after a write of 16");
    write_register(ADDRESS_BATCH_SIZE, 32'd0);
    expect_register(ADDRESS_BATCH_SIZE, 32'd16);
    write_register(ADDRESS_BATCH_SIZE, 32'd200);
    expect_register(ADDRESS_BATCH_SIZE, 32'd16);
    write_register(ADDRESS_BATCH_SIZE, 32'd129);
    expect_register(ADDRESS_BATCH_SIZE, 32'd16);
    write_register(ADDRESS_BATCH_SIZE, 32'h00000101);
    expect_register(ADDRESS_BATCH_SIZE, 32'd16);
    write_register(ADDRESS_BATCH_SIZE, 32'd1);
    expect_register(ADDRESS_BATCH_SIZE, 32'd1);
    write_register(ADDRESS_BATCH_SIZE, 32'd128);
    expect_register(ADDRESS_BATCH_SIZE, 32'd128);
    write_register(ADDRESS_BATCH_SIZE, 32'd127);
    expect_register(ADDRESS_BATCH_SIZE, 32'd127);
    check(batch_size == 8'd127, "batch_size output after a write of 127");

    // Flush pulses
    pulses_before = flush_pulses;
    write_register(ADDRESS_FLUSH, 32'd1);
    wait_core(4);
    check(flush_pulses == pulses_before + 1, "one flush pulse for FLUSH = 1");
    write_register(ADDRESS_FLUSH, 32'd0);
    write_register(ADDRESS_FLUSH, 32'hFFFFFFFE);
    wait_core(4);
    check(flush_pulses == pulses_before + 1, "no flush pulse with bit 0 clear");
    write_register(ADDRESS_FLUSH, 32'h00000003);
    wait_core(4);
    check(flush_pulses == pulses_before + 2, "one flush pulse for FLUSH = 3");
    expect_register(ADDRESS_FLUSH, 32'd0);

    // Writes to read-only and unmapped addresses
    pulses_before = flush_pulses;
    write_register(ADDRESS_ID, 32'h12345678);
    write_register(ADDRESS_STATUS, 32'hFFFFFFFF);
    write_register(ADDRESS_LOOKUPS, 32'h00000055);
    write_register(ADDRESS_ROWS, 32'h00000055);
    write_register(ADDRESS_BATCHES, 32'h00000055);
    write_register(ADDRESS_LANES, 32'h00000002);
    foreach (unmapped[position]) begin
      write_register(unmapped[position], 32'hFFFFFFFF);
    end
    expect_defaults_kept(2'd3, 8'd127);
    expect_register(ADDRESS_STATUS, 32'd0);
    expect_register(ADDRESS_LOOKUPS, 32'd0);
    expect_register(ADDRESS_ROWS, 32'd0);
    expect_register(ADDRESS_BATCHES, 32'd0);
    check(flush_pulses == pulses_before, "no flush pulse from other addresses");
    foreach (unmapped[position]) begin
      expect_register(unmapped[position], 32'd0);
    end

    // Counters, exact when still and bounded while counting
    counter_pulses = 1'b1;
    wait_core(300);
    counter_pulses = 1'b0;
    wait_core(4);
    expect_register(ADDRESS_LOOKUPS, 32'(lookups_expected));
    expect_register(ADDRESS_BATCHES, 32'(batches_expected));
    counter_pulses = 1'b1;
    repeat (8) begin
      low = 32'(lookups_expected);
      cfg_access(1'b0, ADDRESS_LOOKUPS, 32'd0);
      high = 32'(lookups_expected);
      check(access_acked && access_rdata >= low && access_rdata <= high, "LOOKUPS read while counting");
    end
    counter_pulses = 1'b0;
    wait_core(4);
    expect_register(ADDRESS_LOOKUPS, 32'(lookups_expected));
    write_register(ADDRESS_BATCH_SIZE, 32'd128);
  endtask

  // Egress runs
  int rows_sent_total = 0;

  task automatic run_traffic(style_t style, int batches, ready_t ready, bit late_descriptor, string name);
    int start_cycle;
    int limit;
    generate_run(style, batches);
    out_row = 0;
    out_beat_expected = 0;
    first_transfer = -1;
    last_transfer = -1;
    transfers = 0;
    releases_seen = 0;
    credit_stalls = 0;
    rows_free_low = 128;
    run_parity_base = parity_next;
    ready_mode = ready;
    start_cycle = cycle;
    gather_done = 1'b0;
    fork
      run_gather(late_descriptor);
    join_none
    limit = 200000;
    while ((out_row < run_rows || !gather_done || egress_busy || releases_seen < run_batches) && limit > 0) begin
      wait_core(1);
      limit--;
    end
    parity_next = (parity_next + run_batches) % 2;
    check(limit > 0, $sformatf("%s: run did not finish, %0d of %0d rows out", name, out_row, run_rows));
    check(out_row == run_rows && out_beat_expected == 0, $sformatf("%s: rows out %0d of %0d", name, out_row, run_rows));
    check(releases_seen == run_batches, $sformatf("%s: %0d releases for %0d batches", name, releases_seen, run_batches));
    check(rows_free == 128, $sformatf("%s: %0d ring rows free at the end", name, rows_free));
    wait_core(4);
    check(rows_expected == rows_sent_total + run_rows, $sformatf("%s: row_sent pulses", name));
    rows_sent_total += run_rows;
    $display("RUN %s batches %0d rows %0d beats %0d cycles %0d span %0d credit_stalls %0d rows_free_low %0d",
             name, run_batches, run_rows, transfers, cycle - start_cycle, last_transfer - first_transfer + 1,
             credit_stalls, rows_free_low);
  endtask

  // Full rate from a filled ring
  // The list scan takes a cycle a key, so this uses segments of one and two lookups
  task automatic test_full_rate(style_t style, string name);
    int span;
    generate_run(style, 1);
    while (run_rows < 60) begin
      generate_run(style, 1);
    end
    out_row = 0;
    out_beat_expected = 0;
    first_transfer = -1;
    transfers = 0;
    releases_seen = 0;
    run_parity_base = parity_next;
    ready_mode = READY_LOW;
    gather_done = 1'b0;
    fork
      run_gather(1'b0);
    join_none
    while (!gather_done || drain_active || drain_head != drain_tail || beat_head != beat_tail) begin
      wait_core(1);
    end
    wait_core(50);
    ready_mode = READY_HIGH;
    while (out_row < run_rows || releases_seen < 1 || egress_busy) begin
      wait_core(1);
    end
    parity_next = (parity_next + 1) % 2;
    span = last_transfer - first_transfer + 1;
    check(span == transfers && transfers == 4*run_rows,
          $sformatf("full rate: %0d beats took %0d cycles", transfers, span));
    wait_core(4);
    rows_sent_total += run_rows;
    $display("RUN %s rows %0d beats %0d in %0d cycles", name, run_rows, transfers, span);
  endtask

  // out_enable stops the port without losing a beat
  task automatic test_out_enable();
    generate_run(STYLE_MIXED, 2);
    out_row = 0;
    out_beat_expected = 0;
    transfers = 0;
    releases_seen = 0;
    run_parity_base = parity_next;
    ready_mode = READY_RANDOM;
    gather_done = 1'b0;
    fork
      run_gather(1'b0);
    join_none
    wait_core(400);
    write_register(ADDRESS_CONTROL, 32'd1);
    wait_core(2);
    begin
      int beats_before;
      beats_before = transfers;
      wait_core(500);
      check(transfers == beats_before, "beats left while out_enable was 0");
    end
    write_register(ADDRESS_CONTROL, 32'd3);
    while (out_row < run_rows || !gather_done || egress_busy || releases_seen < run_batches) begin
      wait_core(1);
    end
    parity_next = (parity_next + run_batches) % 2;
    wait_core(4);
    rows_sent_total += run_rows;
    check(rows_expected == rows_sent_total, "row_sent pulses with out_enable toggled");
    $display("RUN out-enable rows %0d", run_rows);
  endtask

  // Resets against a register transfer
  typedef enum int {
    RESET_CORE,
    RESET_CFG,
    RESET_BOTH
  } reset_t;

  bit  seen_new_value;
  bit  seen_odd_value;
  bit  watch_batch_size = 1'b0;
  time core_reset_rise;

  always @(posedge core_clk) begin
    #1;
    if (watch_batch_size) begin
      if (batch_size == 8'd85 && !core_reset) begin
        seen_new_value = 1'b1;
      end
      if (batch_size != 8'd42 && batch_size != 8'd85 && batch_size != 8'd128) begin
        seen_odd_value = 1'b1;
      end
    end
  end

  task automatic pulse_resets(reset_t kind, bit same_length);
    int core_length;
    int cfg_length;
    core_length = 8*CORE_PERIOD;
    cfg_length = 8*CFG_PERIOD;
    if (kind == RESET_BOTH && same_length) begin
      core_length = cfg_length;
    end
    if (kind != RESET_CFG) begin
      core_rst_n = 1'b0;
    end
    if (kind != RESET_CORE) begin
      cfg_rst_n = 1'b0;
    end
    if (kind == RESET_CORE) begin
      #(core_length);
      core_rst_n = 1'b1;
    end else if (kind == RESET_CFG) begin
      #(cfg_length);
      cfg_rst_n = 1'b1;
    end else begin
      #(core_length);
      core_rst_n = 1'b1;
      #(cfg_length - core_length);
      cfg_rst_n = 1'b1;
    end
  endtask

  int reset_trials = 0;
  int outcome_counts [3][4];

  task automatic reset_trial(reset_t kind, bit write, int offset, bit same_length);
    time base;
    bit acked;
    logic [31:0] rdata;
    logic [31:0] final_value;
    bit performed;

    write_register(ADDRESS_BATCH_SIZE, 32'd42);
    expect_register(ADDRESS_BATCH_SIZE, 32'd42);
    seen_new_value = 1'b0;
    seen_odd_value = 1'b0;
    watch_batch_size = 1'b1;

    @(posedge cfg_clk);
    base = $time + 12*CFG_PERIOD;
    fork
      begin
        #(base - $time);
        if (write) begin
          cfg_access(1'b1, ADDRESS_BATCH_SIZE, 32'd85);
        end else begin
          cfg_access(1'b0, ADDRESS_BATCH_SIZE, 32'd0);
        end
      end
      begin
        #(longint'(base) + longint'(offset) - longint'($time));
        pulse_resets(kind, same_length);
      end
    join
    acked = access_acked;
    rdata = access_rdata;

    // First access after the reset ends, then the outcome
    while (cfg_reset || core_reset) begin
      @(posedge cfg_clk);
    end
    cfg_access(1'b0, ADDRESS_BATCH_SIZE, 32'd0);
    final_value = access_rdata;
    check(access_acked, "first access after a reset not completed");
    watch_batch_size = 1'b0;
    check(!seen_odd_value, "batch size took a value no access wrote");
    reset_trials++;

    if (write) begin
      performed = final_value == 32'd85 || seen_new_value;
      case (kind)
        RESET_CORE: begin
          check(acked, $sformatf("core reset at %0d ps: write not acknowledged", offset));
          check(final_value == 32'd85 || (final_value == 32'd128 && seen_new_value),
                $sformatf("core reset at %0d ps: write outcome %0d", offset, final_value));
        end
        RESET_CFG: begin
          check(final_value == 32'd42 || final_value == 32'd85,
                $sformatf("cfg reset at %0d ps: write outcome %0d", offset, final_value));
          check(!acked || final_value == 32'd85, $sformatf("cfg reset at %0d ps: acknowledged but not written", offset));
        end
        default: begin
          check(final_value == 32'd85 || final_value == 32'd128,
                $sformatf("both resets at %0d ps: write outcome %0d", offset, final_value));
          check(!acked || performed, $sformatf("both resets at %0d ps: acknowledged but not written", offset));
        end
      endcase
      outcome_counts[kind][{acked, performed}]++;
    end else begin
      case (kind)
        RESET_CORE: begin
          check(acked && (rdata == 32'd42 || rdata == 32'd128),
                $sformatf("core reset at %0d ps: read acked %0d value %h", offset, acked, rdata));
        end
        RESET_CFG: begin
          check(!acked || rdata == 32'd42, $sformatf("cfg reset at %0d ps: read value %h", offset, rdata));
        end
        default: begin
          check(!acked || rdata == 32'd42 || rdata == 32'd128,
                $sformatf("both resets at %0d ps: read value %h", offset, rdata));
        end
      endcase
    end
  endtask

  task automatic test_resets();
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -12*CFG_PERIOD; offset <= 14*CFG_PERIOD; offset += 613) begin
        reset_trial(reset_t'(kind), offset % 2 == 0, offset, (offset / 613) % 4 == 3);
      end
    end
  endtask

  // Core reset in mid-traffic, then clean traffic
  task automatic test_core_reset_traffic();
    generate_run(STYLE_MIXED, 3);
    out_row = 0;
    out_beat_expected = 0;
    releases_seen = 0;
    run_parity_base = parity_next;
    ready_mode = READY_RANDOM;
    traffic_abort = 1'b0;
    gather_done = 1'b0;
    fork
      run_gather(1'b0);
    join_none
    wait_core($urandom_range(900, 300));
    traffic_abort = 1'b1;
    pulse_resets(RESET_CORE, 1'b0);
    while (!gather_done || core_reset) begin
      wait_core(1);
    end
    traffic_abort = 1'b0;
    // Discard the rows cut by the reset
    run_rows = 0;
    wait_core(40);
    check(!egress_busy && !out_valid, "egress idle after a core reset");
    expect_register(ADDRESS_ROWS, 32'd0);
    expect_register(ADDRESS_CONTROL, 32'd3);
    rows_sent_total = 0;
    rows_expected = 0;
    parity_next = 0;
    run_traffic(STYLE_MIXED, 3, READY_STALLS, 1'b0, "after-reset");
  endtask

  // Sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // A random start state breaks the units' own assertions until the first reset is applied
    $assertoff;
    for (int word = 0; word < 64; word++) begin
      list_memory[word] = {8{$urandom}};
    end

    #(3*CFG_PERIOD);
    $asserton;
    monitors_on = 1'b1;
    #(17*CFG_PERIOD);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(4*CFG_PERIOD);

    test_registers();

    run_traffic(STYLE_MIXED, 6, READY_RANDOM, 1'b0, "mixed");
    run_traffic(STYLE_ALTERNATE, 3, READY_HIGH, 1'b0, "alternate");
    run_traffic(STYLE_DISTINCT, 4, READY_HIGH, 1'b1, "distinct");
    run_traffic(STYLE_PAIRS, 4, READY_HIGH, 1'b1, "pairs");
    run_traffic(STYLE_MIXED, 4, READY_HIGH, 1'b1, "mixed-fast");
    run_traffic(STYLE_LONG, 3, READY_RANDOM, 1'b0, "long");
    run_traffic(STYLE_MIXED, 5, READY_STALLS, 1'b0, "stalls");
    run_traffic(STYLE_DISTINCT, 4, READY_STALLS, 1'b0, "ring-full");
    check(rows_free_low == 0, "the ring never filled under back-pressure");
    run_traffic(STYLE_SHORT, 16, READY_STALLS, 1'b0, "short");
    lookup_period = 8;
    beat_spacing = 2;
    gap_percent = 20;
    grant_percent = 40;
    run_traffic(STYLE_MIXED, 3, READY_RANDOM, 1'b0, "slow");
    lookup_period = 4;
    beat_spacing = 1;
    gap_percent = 0;
    grant_percent = 80;
    test_full_rate(STYLE_DISTINCT, "full-rate-distinct");
    test_full_rate(STYLE_ALTERNATE, "full-rate-alternate");
    test_out_enable();
    expect_register(ADDRESS_ROWS, 32'(rows_sent_total));

    test_resets();
    for (int kind = 0; kind < 3; kind++) begin
      $display("RESETS kind %0d write outcomes: not acked/not done %0d, not acked/done %0d, acked/done %0d",
               kind, outcome_counts[kind][0], outcome_counts[kind][1], outcome_counts[kind][3]);
    end
    check(outcome_counts[RESET_CFG][0] > 0 && outcome_counts[RESET_CFG][1] > 0 && outcome_counts[RESET_CORE][3] > 0,
          "the reset sweep reached both outcomes");

    test_core_reset_traffic();
    pulse_resets(RESET_BOTH, 1'b0);
    test_registers();

    $display("SUMMARY reset trials %0d, checks %0d", reset_trials, checks);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "egc_back_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd3_000_000_000);
    fail("watchdog");
    $fatal(1, "egc_back_tb watchdog");
  end

endmodule

