// Self-checking top-level testbench of egc, driven by the case files in tests/cases
`timescale 1ns / 1ps

module egc_tb;

  localparam int MAX_LOOKUPS = 4096;
  localparam int MAX_ROWS = 4096;
  localparam int MAX_BATCHES = 1024;
  localparam int RESET_CYCLES = 8;
  localparam int STALL_LIMIT = 12000;
  localparam int REGISTER_TIMEOUT = 300;
  localparam int REPORTED_ERRORS = 20;
  localparam realtime DRIVE_DELAY = 0.1;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_BATCH_SIZE = 16'h0008;
  localparam logic [15:0] ADDRESS_FLUSH = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0010;
  localparam logic [15:0] ADDRESS_LOOKUPS = 16'h0014;
  localparam logic [15:0] ADDRESS_ROWS = 16'h0018;
  localparam logic [15:0] ADDRESS_BATCHES = 16'h001C;
  localparam logic [15:0] ADDRESS_LANES = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h4547_4301;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic [31:0] in_index = '0;
  logic [7:0] in_slot = '0;

  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic [31:0] out_index;
  logic [1:0] out_beat;
  logic out_batch_end;

  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  egc dut (.*);

  // Run settings
  string test_name = "workload";
  string case_folder = "tests/cases";
  real core_period_ns = 0.941;
  real cfg_period_ns = 4.0;
  real cfg_phase_ns = 1.3;
  int in_gap_percent = 0;
  int out_ready_percent = 100;
  int out_hold_cycles = 0;
  bit mid_lookup_flush = 1'b0;
  int lanes = 4;

  // Clocks
  initial begin : core_clock
    int period_ps;
    realtime low_time;
    realtime high_time;

    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    low_time = (period_ps / 2) / 1000.0;
    high_time = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_time) core_clk = 1'b1;
      #(high_time) core_clk = 1'b0;
    end
  end

  initial begin : cfg_clock
    cfg_phase_ns = 0.5 + $urandom_range(2999) / 1000.0;
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
      #(cfg_period_ns / 2.0);
    end
  end

  // Error reporting
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= REPORTED_ERRORS) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // A stuck port ends the run at once, because nothing after it can be checked
  task automatic stuck(string message);
    fail(message);
    $display("test %s stopped, %0d errors", test_name, error_count);
    $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // Case tables
  logic [575:0] lookup_table [MAX_LOOKUPS];
  logic [559:0] row_table [MAX_ROWS];
  logic [31:0] count_table [2];
  string case_name = "";
  int case_lookups = 0;
  int case_rows = 0;
  int case_batches = 0;
  int batch_lookups [MAX_BATCHES];
  bit batch_clean [MAX_BATCHES];

  // Bench view of the design state since the last core reset
  int lookups_accepted = 0;
  int rows_received = 0;
  int batches_closed = 0;
  int model_batch_size = 128;
  int batch_fill = 0;
  int open_batch_size = 0;
  bit flush_pending = 1'b0;

  // Output checking
  bit checking_rows = 1'b0;
  int row_number = 0;
  int beat_number = 0;
  longint batch_end_cycle [$];
  longint last_output_cycle = 0;

  // Protocol state
  longint core_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_quiet = 1'b0;
  bit core_started = 1'b0;
  int core_reset_count = 0;
  realtime core_fall_time = 0;

  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  bit cfg_quiet = 1'b0;
  bit cfg_started = 1'b0;
  bit cfg_resetting = 1'b0;

  bit in_ready_must_be_low = 1'b0;
  bit out_valid_must_be_low = 1'b0;
  bit out_hold_exempt = 1'b0;

  bit port_locked = 1'b0;
  realtime request_time = 0;
  bit request_is_read = 1'b0;

  int start_bits_high = 0;

  // Counter values of the last 16 cycles, for the window in which an access is performed
  int lookups_history [16];
  int rows_history [16];
  int window_lookups = 0;
  int window_rows = 0;
  realtime ack_time = 0;

  // Case loading
  function automatic void load_case(string name);
    string stem;
    int size;
    int fill;
    int batch;
    bit clean;
    bit flushed;

    stem = {case_folder, "/", name};
    case_name = name;
    count_table[0] = '0;
    count_table[1] = '0;
    $readmemh({stem, ".count.hex"}, count_table);
    $readmemh({stem, ".in.hex"}, lookup_table);
    $readmemh({stem, ".out.hex"}, row_table);
    case_lookups = int'(count_table[0]);
    case_rows = int'(count_table[1]);
    if (case_lookups < 1 || case_lookups > MAX_LOOKUPS
        || case_rows < 1 || case_rows > MAX_ROWS) begin
      fail($sformatf("case %s: unusable counts %h %h", name, count_table[0], count_table[1]));
      case_lookups = 0;
      case_rows = 0;
    end

    // Batches as the design must form them, for the throughput figures
    size = model_batch_size;
    fill = 0;
    batch = 0;
    clean = 1'b1;
    flushed = 1'b0;
    case_batches = 0;
    for (int i = 0; i < case_lookups; i++) begin
      logic [7:0] new_size;
      new_size = lookup_table[i][575:568];
      if (new_size != 0) begin
        clean = 1'b0;
        if (new_size <= 128) begin
          size = new_size;
        end
      end
      if (fill == 0) begin
        open_batch_size = size;
        clean = clean && !flushed;
      end
      fill++;
      flushed = lookup_table[i][560];
      if (fill == open_batch_size || flushed) begin
        if (batch < MAX_BATCHES) begin
          batch_lookups[batch] = fill;
          batch_clean[batch] = clean;
        end
        batch++;
        fill = 0;
        clean = 1'b1;
      end
    end
    case_batches = batch;
    open_batch_size = 0;
    if (fill != 0) begin
      fail($sformatf("case %s: its last batch is not closed", name));
    end
  endfunction

  // Core side monitor
  always @(posedge core_clk) begin : core_monitor
    bit quiet;

    core_cycle++;
    if (core_rst_n) begin
      core_high_edges++;
      if (core_high_edges > 3) begin
        core_low_edges = 0;
      end
      lookups_history[core_cycle % 16] = lookups_accepted;
      rows_history[core_cycle % 16] = rows_received;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end

    // Outputs are low from the 4th edge after the pin falls to the 3rd edge after it rises
    quiet = core_low_edges >= 5;
    if (quiet && !core_quiet) begin
      checking_rows = 1'b0;
      beat_number = 0;
      lookups_accepted = 0;
      rows_received = 0;
      batches_closed = 0;
      model_batch_size = 128;
      batch_fill = 0;
      flush_pending = 1'b0;
      in_ready_must_be_low = 1'b0;
      out_valid_must_be_low = 1'b0;
      out_hold_exempt = 1'b0;
    end
    if (!quiet && core_quiet) begin
      core_started = 1'b1;
    end
    core_quiet = quiet;

    if (core_quiet) begin
      held_valid = 1'b0;
      if (in_ready !== 1'b0) begin
        fail("in_ready is high while the core is in reset");
      end
      if (out_valid !== 1'b0) begin
        fail("out_valid is high while the core is in reset");
      end
    end else if (core_started) begin
      check_core_outputs();
    end
  end

  logic held_valid = 1'b0;
  logic [127:0] held_data;
  logic [31:0] held_index;
  logic [1:0] held_beat;
  logic held_batch_end;

  task automatic check_core_outputs();
    logic [559:0] expected;

    if (in_ready_must_be_low && in_ready) begin
      fail("in_ready is high while CONTROL.in_enable is 0");
    end
    if (out_valid_must_be_low && out_valid) begin
      fail("out_valid is high while CONTROL.out_enable is 0");
    end

    // A stalled beat must stay on the port unchanged until it is taken
    if (held_valid && !out_hold_exempt && core_rst_n) begin
      if (out_valid !== 1'b1) begin
        fail("out_valid fell before the beat was accepted");
      end else if (out_data !== held_data || out_index !== held_index || out_beat !== held_beat
                   || out_batch_end !== held_batch_end) begin
        fail("out_* changed while out_valid was high and out_ready low");
      end
    end
    held_valid = out_valid && !out_ready;
    held_data = out_data;
    held_index = out_index;
    held_beat = out_beat;
    held_batch_end = out_batch_end;

    if (out_valid === 1'b1 && out_ready) begin
      last_output_cycle = core_cycle;
      if (!checking_rows || row_number >= case_rows) begin
        fail($sformatf("unexpected output beat (index %h, beat %0d) after %0d rows of case %s", out_index, out_beat,
                       row_number, case_name));
      end else begin
        expected = row_table[row_number];
        if (out_beat !== beat_number[1:0]) begin
          fail($sformatf("case %s row %0d: out_beat %0d, expected %0d", case_name, row_number, out_beat, beat_number));
        end
        if (out_index !== expected[543:512]) begin
          fail($sformatf("case %s row %0d beat %0d: out_index %h, expected %h", case_name, row_number, beat_number,
                         out_index, expected[543:512]));
        end
        if (out_data !== expected[128*beat_number +: 128]) begin
          fail($sformatf("case %s row %0d beat %0d: out_data %h, expected %h", case_name, row_number, beat_number,
                         out_data, expected[128*beat_number +: 128]));
        end
        if (out_batch_end !== (beat_number == 3 && expected[552])) begin
          fail($sformatf("case %s row %0d beat %0d: out_batch_end %0d, expected %0d", case_name, row_number, beat_number,
                         out_batch_end, beat_number == 3 && expected[552]));
        end
        if (beat_number == 3 && expected[552]) begin
          batch_end_cycle.push_back(core_cycle);
        end
        if (beat_number == 3) begin
          beat_number = 0;
          row_number++;
          rows_received++;
        end else begin
          beat_number++;
        end
      end
    end
  endtask

  // Input side rule, held by the driver itself
  logic last_in_valid = 1'b0;
  logic last_in_ready = 1'b0;
  logic [127:0] last_in_data;

  int input_stall_cycles = 0;

  always @(posedge core_clk) begin : input_rule
    if (in_valid && in_ready !== 1'b1) begin
      input_stall_cycles++;
    end
    if (core_started && core_rst_n && last_in_valid && !last_in_ready && (!in_valid || in_data !== last_in_data)) begin
      fail("the bench dropped or changed an input beat before it was accepted");
    end
    last_in_valid = in_valid;
    last_in_ready = in_ready;
    last_in_data = in_data;
  end

  // Register port monitor
  logic last_req = 1'b0;
  logic last_ack = 1'b0;
  logic [31:0] last_rdata;

  always @(posedge cfg_clk) begin : cfg_monitor
    bit quiet;

    if (cfg_rst_n) begin
      cfg_high_edges++;
      if (cfg_high_edges > 3) begin
        cfg_low_edges = 0;
      end
    end else begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end
    quiet = cfg_low_edges >= 5;
    if (!quiet && cfg_quiet) begin
      cfg_started = 1'b1;
    end
    cfg_quiet = quiet;

    if (cfg_quiet) begin
      if (cfg_ack !== 1'b0) begin
        fail("cfg_ack is high while the register port is in reset");
      end
    end else if (cfg_started && cfg_rst_n && cfg_low_edges == 0) begin
      if (cfg_ack === 1'b1 && !last_ack) begin
        if (!last_req) begin
          fail("cfg_ack rose while cfg_req was low");
        end
        if ((!core_rst_n || core_quiet) && request_time > core_fall_time) begin
          fail("cfg_ack rose for a request made while the core was in reset");
        end
      end
      if (cfg_ack === 1'b0 && last_ack && last_req) begin
        fail("cfg_ack fell before cfg_req fell");
      end
      // Read data is loaded only as cfg_ack rises and holds between transfers, valid or not
      if (cfg_rdata !== last_rdata && !(cfg_ack === 1'b1 && !last_ack)) begin
        fail($sformatf("cfg_rdata changed from %h to %h with cfg_ack %0d, not as cfg_ack rose", last_rdata, cfg_rdata,
                       cfg_ack));
      end
    end
    last_req = cfg_req;
    last_ack = cfg_ack === 1'b1;
    last_rdata = cfg_rdata;
  end

  always @(negedge core_rst_n) begin
    core_reset_count++;
    core_fall_time = $realtime;
  end

  // Output ready
  always @(posedge core_clk) begin : ready_driver
    if (out_hold_cycles > 0) begin
      out_ready <= 1'b0;
      out_hold_cycles--;
    end else begin
      out_ready <= $urandom_range(99) < out_ready_percent;
    end
  end

  // Register port agent
  task automatic lock_port();
    wait (!port_locked);
    port_locked = 1'b1;
  endtask

  task automatic unlock_port();
    port_locked = 1'b0;
  endtask

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit acknowledged);
    int waited;

    acknowledged = 1'b0;
    read_data = '0;
    @(posedge cfg_clk);
    if (cfg_ack !== 1'b0 && !cfg_resetting) begin
      fail("cfg_ack is still high at the start of a transfer");
    end
    #(DRIVE_DELAY);
    if (cfg_resetting) begin
      return;
    end

    // Control writes change what the ports may do from the moment they are performed
    if (write && address == ADDRESS_CONTROL) begin
      if (data[0]) begin
        in_ready_must_be_low = 1'b0;
      end
      if (data[1]) begin
        out_valid_must_be_low = 1'b0;
      end else begin
        out_hold_exempt = 1'b1;
      end
    end

    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? data : $urandom();
    request_time = $realtime;
    request_is_read = !write;
    window_lookups = core_cycle >= 8 ? lookups_history[(core_cycle - 8) % 16] : 0;
    window_rows = core_cycle >= 8 ? rows_history[(core_cycle - 8) % 16] : 0;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && !cfg_resetting && waited < REGISTER_TIMEOUT);
    if (cfg_resetting) begin
      return;
    end
    if (cfg_ack !== 1'b1) begin
      stuck($sformatf("no cfg_ack within %0d cfg_clk cycles for the %s of address %h", REGISTER_TIMEOUT,
                      write ? "write" : "read", address));
    end
    acknowledged = 1'b1;
    read_data = cfg_rdata;
    ack_time = $realtime;
    if (write && cfg_rdata !== 32'h0) begin
      fail($sformatf("the write of address %h returned cfg_rdata %h", address, cfg_rdata));
    end
    if (write && address == ADDRESS_CONTROL) begin
      in_ready_must_be_low = !data[0];
      out_valid_must_be_low = !data[1];
      if (data[1]) begin
        out_hold_exempt = 1'b0;
      end
    end
    if (write && address == ADDRESS_BATCH_SIZE && data >= 1 && data <= 128) begin
      model_batch_size = data;
    end

    // The port must take its inputs when the transfer starts, so they are scrambled from here on
    #(DRIVE_DELAY);
    if (!cfg_resetting) begin
      cfg_req = 1'b0;
    end
    cfg_we = $urandom_range(1);
    cfg_addr = $urandom();
    cfg_wdata = $urandom();
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && !cfg_resetting && waited < REGISTER_TIMEOUT);
    if (cfg_ack !== 1'b0 && !cfg_resetting) begin
      stuck($sformatf("cfg_ack still high %0d cfg_clk cycles after cfg_req fell", REGISTER_TIMEOUT));
    end
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    bit acknowledged;

    lock_port();
    register_access(1'b0, address, '0, value, acknowledged);
    unlock_port();
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit acknowledged;

    lock_port();
    register_access(1'b1, address, value, ignored, acknowledged);
    unlock_port();
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;

    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // Ingress driver
  task automatic core_step();
    @(posedge core_clk or negedge core_rst_n);
  endtask

  // Inputs change a fixed delay after the edge, so the design never samples them as they change
  task automatic align_core();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic idle_inputs();
    in_valid = 1'b0;
    in_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    in_index = $urandom();
    in_slot = $urandom();
  endtask

  function automatic void lookup_done();
    lookups_accepted++;
    batch_fill++;
    if (batch_fill == open_batch_size || flush_pending) begin
      batches_closed++;
      batch_fill = 0;
      flush_pending = 1'b0;
    end
  endfunction

  // A flush at a lookup boundary closes an open batch at once
  task automatic request_flush();
    register_write(ADDRESS_FLUSH, 32'h1);
    if (batch_fill != 0) begin
      batches_closed++;
      batch_fill = 0;
    end
  endtask

  // Driver writes are dropped once a core reset has cut the traffic
  task automatic driver_write(input logic [15:0] address, input logic [31:0] value, input int reset_count);
    logic [31:0] ignored;
    bit acknowledged;

    lock_port();
    if (core_reset_count == reset_count && core_rst_n) begin
      register_access(1'b1, address, value, ignored, acknowledged);
      if (address == ADDRESS_FLUSH && acknowledged && partial_beats == 0 && batch_fill != 0) begin
        batches_closed++;
        batch_fill = 0;
      end
    end
    unlock_port();
  endtask

  // Sends one lookup and returns 0 if a core reset cut it
  int partial_beats = 0;

  task automatic send_lookup(input int number, input int reset_count, output bit sent);
    logic [575:0] lookup;
    bit closes_by_count;
    bit early_flush;

    lookup = lookup_table[number];
    closes_by_count = batch_fill == 0 ? model_batch_size == 1 : batch_fill + 1 == open_batch_size;
    early_flush = mid_lookup_flush && lookup[560] && number % 2 == 1 && !closes_by_count;
    sent = 1'b0;
    partial_beats = 0;
    for (int beat = 0; beat < 4; beat++) begin
      int accepted_wait;
      bit accepted;

      while ($urandom_range(99) < in_gap_percent) begin
        idle_inputs();
        core_step();
        if (core_reset_count != reset_count || !core_rst_n) begin
          in_valid = 1'b0;
          partial_beats = 0;
          return;
        end
        #(DRIVE_DELAY);
      end
      in_valid = 1'b1;
      in_data = lookup[128*beat +: 128];
      in_index = beat == 0 ? lookup[559:528] : $urandom();
      in_slot = beat == 0 ? lookup[527:520] : $urandom();
      accepted_wait = 0;
      do begin
        core_step();
        if (core_reset_count != reset_count || !core_rst_n) begin
          in_valid = 1'b0;
          partial_beats = 0;
          return;
        end
        accepted = in_ready === 1'b1;
        #(DRIVE_DELAY);
        accepted_wait++;
        if (accepted_wait == STALL_LIMIT) begin
          stuck($sformatf("case %s lookup %0d beat %0d not accepted within %0d cycles", case_name, number, beat,
                          STALL_LIMIT));
        end
      end while (!accepted);
      idle_inputs();
      if (beat == 0 && batch_fill == 0) begin
        open_batch_size = model_batch_size;
      end
      partial_beats = beat + 1;

      // A flush written while the lookup is partly received closes the batch after its 4th beat
      if (early_flush && beat == 1) begin
        driver_write(ADDRESS_FLUSH, 32'h1, reset_count);
        flush_pending = 1'b1;
        align_core();
      end
    end
    partial_beats = 0;
    lookup_done();
    sent = 1'b1;
    if (lookup[560] && !early_flush) begin
      driver_write(ADDRESS_FLUSH, 32'h1, reset_count);
      align_core();
    end
  endtask

  // Hooks that the registers run places inside a case
  bit size_write_inside_batch = 1'b0;
  int size_change_at = -1;
  int size_restore_after = -1;
  int lookups_sent = 0;

  task automatic send_case(input string name, output bit complete);
    int reset_count;
    bit sent;

    // Every case starts from the reset value of BATCH_SIZE
    if (model_batch_size != 128) begin
      register_write(ADDRESS_BATCH_SIZE, 32'd128);
    end
    reset_count = core_reset_count;
    complete = 1'b0;
    load_case(name);
    if (size_write_inside_batch) begin
      size_change_at = batch_lookups[0] / 2;
      size_restore_after = batch_lookups[0] - 1;
    end
    row_number = 0;
    beat_number = 0;
    batch_end_cycle.delete();
    input_stall_cycles = 0;
    checking_rows = 1'b1;
    lookups_sent = 0;
    align_core();
    for (int i = 0; i < case_lookups; i++) begin
      logic [7:0] new_size;

      new_size = lookup_table[i][575:568];
      if (new_size != 0) begin
        driver_write(ADDRESS_BATCH_SIZE, {24'h0, new_size}, reset_count);
        align_core();
      end
      if (core_reset_count != reset_count) begin
        return;
      end
      if (i == size_change_at) begin
        register_write(ADDRESS_BATCH_SIZE, 32'd16);
        expect_register(ADDRESS_BATCH_SIZE, 32'd16, "batch size written inside a batch");
        align_core();
      end
      send_lookup(i, reset_count, sent);
      if (!sent) begin
        return;
      end
      lookups_sent = i + 1;
      if (i == size_restore_after) begin
        register_write(ADDRESS_BATCH_SIZE, 32'd128);
        align_core();
      end
    end
    complete = 1'b1;
  endtask

  task automatic wait_for_rows(input string what);
    last_output_cycle = core_cycle;
    while (checking_rows && row_number < case_rows && core_cycle - last_output_cycle < STALL_LIMIT) begin
      @(posedge core_clk);
    end
    if (checking_rows && row_number < case_rows) begin
      stuck($sformatf("%s: case %s stopped at row %0d of %0d", what, case_name, row_number, case_rows));
    end
  endtask

  task automatic run_case(input string name);
    bit complete;

    send_case(name, complete);
    if (!complete) begin
      fail($sformatf("case %s was cut short", name));
    end
    wait_for_rows(name);
    repeat (50) @(posedge core_clk);
    $display("case %s: %0d lookups, %0d rows, %0d batches checked, in_ready low for %0d cycles of a waiting beat", name,
             case_lookups, row_number, case_batches, input_stall_cycles);
  endtask

  // Throughput, from the out_batch_end handshakes of clean back-to-back batches
  task automatic measure_batches(input string name, input bit figure);
    int first;
    longint cycles;
    longint lookups;
    int measured;
    int per_batch;

    first = batch_end_cycle.size() >= 10 ? 2 : 1;
    cycles = 0;
    lookups = 0;
    measured = 0;
    for (int k = first; k < batch_end_cycle.size(); k++) begin
      if (batch_clean[k]) begin
        cycles += batch_end_cycle[k] - batch_end_cycle[k - 1];
        lookups += batch_lookups[k];
        measured++;
      end
    end
    if (measured == 0) begin
      fail($sformatf("case %s: no back-to-back batches to measure", name));
      return;
    end
    per_batch = int'((cycles * 128 + lookups / 2) / lookups);
    $display("case %s: %0d cycles per batch of 128 over %0d batches (%0d lookups in %0d cycles)", name, per_batch,
             measured, lookups, cycles);
    if (figure) begin
      if (measured < 8) begin
        fail($sformatf("case %s: only %0d batches measured, at least 8 are needed", name, measured));
      end
      $display("FIGURE batch_cycles %0d", per_batch);
      $display("FIGURE lanes %0d", lanes);
    end
    if (per_batch > 512 * 4 / lanes) begin
      fail($sformatf("case %s: %0d cycles per batch of 128 is above %0d at LANES = %0d", name, per_batch,
                     512 * 4 / lanes, lanes));
    end
  endtask

  // End of run
  task automatic check_counters(input string what);
    expect_register(ADDRESS_LOOKUPS, lookups_accepted, {what, ", LOOKUPS"});
    expect_register(ADDRESS_ROWS, rows_received, {what, ", ROWS"});
    expect_register(ADDRESS_BATCHES, batches_closed, {what, ", BATCHES"});
    expect_register(ADDRESS_STATUS, 32'h0, {what, ", STATUS"});
  endtask

  task automatic finish_run();
    check_counters("end of run");
    $display("test %s: %0d lookups, %0d rows and %0d batches since the last core reset, %0d errors", test_name,
             lookups_accepted, rows_received, batches_closed, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // Every run ends within about 15 us of simulated time on a working design
  initial begin : watchdog
    #200us;
    stuck("watchdog: the run took more than 200 us of simulated time");
  end

  // Resets are asserted and released away from both clock edges, and each lasts exactly the minimum
  function automatic realtime clear_of_edges(realtime start);
    realtime moment;
    realtime core_offset;
    realtime cfg_offset;
    realtime core_half;

    moment = start;
    core_half = core_period_ns / 2.0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      core_offset = moment - core_half * $floor(moment / core_half);
      cfg_offset = (moment - cfg_phase_ns) - 2.0 * $floor((moment - cfg_phase_ns) / 2.0);
      if (core_offset > 0.02 && core_offset < core_half - 0.02 && cfg_offset > 0.02 && cfg_offset < 1.98) begin
        return moment;
      end
      moment += 0.013;
    end
    return moment;
  endfunction

  task automatic reset_pulse(input bit core, input bit cfg);
    realtime now;
    realtime core_end;
    realtime cfg_end;

    now = clear_of_edges($realtime + 0.1);
    #(now - $realtime);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (cfg) begin
      cfg_rst_n = 1'b0;
      cfg_resetting = 1'b1;
      cfg_req = 1'b0;
    end
    core_end = core ? now + RESET_CYCLES * core_period_ns : now;
    cfg_end = cfg ? now + RESET_CYCLES * cfg_period_ns : now;
    if (core && cfg) begin
      if (core_end < cfg_end) begin
        #(core_end - $realtime) core_rst_n = 1'b1;
        #(cfg_end - $realtime) cfg_rst_n = 1'b1;
      end else begin
        #(cfg_end - $realtime) cfg_rst_n = 1'b1;
        #(core_end - $realtime) core_rst_n = 1'b1;
      end
    end else if (core) begin
      #(core_end - $realtime) core_rst_n = 1'b1;
    end else if (cfg) begin
      #(cfg_end - $realtime) cfg_rst_n = 1'b1;
    end
    cfg_resetting = 1'b0;
  endtask

  task automatic wait_core_active();
    while (!core_rst_n || core_low_edges != 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_cfg_active();
    while (!cfg_rst_n || cfg_low_edges != 0) begin
      @(posedge cfg_clk);
    end
  endtask

  // Reset in mid-traffic. Mode 0 makes an access in the first cycle after the reset, mode 1 starts one while the
  // core is in reset, and mode 2 cuts one in the middle and then makes another in the first cycle after.
  task automatic reset_in_traffic(input bit core, input bit cfg, input int percent, input int mode);
    bit complete;
    logic [31:0] value;
    bit acknowledged;

    checking_rows = 1'b0;
    lookups_sent = 0;
    fork
      send_case("reset", complete);
      begin
        wait (checking_rows && lookups_sent >= case_lookups * percent / 100);
        lock_port();
        repeat ($urandom_range(3)) @(posedge core_clk);
        if (mode == 1) begin
          fork
            reset_pulse(core, cfg);
            begin
              repeat (4) @(posedge core_clk);
              register_access(1'b0, ADDRESS_ID, '0, value, acknowledged);
              if (!acknowledged || value !== ID_VALUE) begin
                fail($sformatf("read of ID made during the core reset returned %h (acknowledged %0d)", value,
                               acknowledged));
              end
            end
          join
        end else begin
          if (mode == 2) begin
            fork
              begin
                register_access(1'b0, ADDRESS_ID, '0, value, acknowledged);
                if (acknowledged && value !== ID_VALUE) begin
                  fail($sformatf("read of ID cut by a reset returned %h", value));
                end
              end
              begin
                wait (cfg_req);
                repeat (transfer_cycles / 2) @(posedge core_clk);
                reset_pulse(core, cfg);
              end
            join
          end else begin
            reset_pulse(core, cfg);
          end
          register_access(1'b0, core ? ADDRESS_LOOKUPS : ADDRESS_ID, '0, value, acknowledged);
          if (!acknowledged || value !== (core ? 32'h0 : ID_VALUE)) begin
            fail($sformatf("first access after the reset returned %h (acknowledged %0d)", value, acknowledged));
          end
        end
        unlock_port();
      end
    join
    if (core) begin
      if (complete) begin
        fail("the core reset came after the traffic had ended");
      end
      wait_core_active();
    end else begin
      if (!complete) begin
        fail("traffic was cut by a register port reset");
      end
      wait_for_rows("traffic across a register port reset");
      $display("case reset: %0d lookups, %0d rows checked across a register port reset", case_lookups, row_number);
    end
  endtask

  int transfer_cycles = 40;

  task automatic time_transfer();
    longint start;
    logic [31:0] value;

    start = core_cycle;
    register_read(ADDRESS_ID, value);
    transfer_cycles = int'(core_cycle - start);
    $display("a register read takes %0d core_clk cycles", transfer_cycles);
  endtask

  // Resets at every core_clk cycle of a transfer, alternately cutting a write of BATCH_SIZE and a read of ID
  task automatic reset_sweep(input bit core, input bit cfg);
    logic [31:0] value;
    logic [31:0] previous_size;
    logic [31:0] written;
    bit acknowledged;
    bit write;
    int completed;
    realtime write_ack_time;

    completed = 0;
    for (int offset = 0; offset <= transfer_cycles + 4; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write = kind == 0;
        previous_size = model_batch_size;
        written = 1 + (offset * 37 + 11) % 127;
        if (written == previous_size) begin
          written = written + 1;
        end
        lock_port();
        fork
          begin
            register_access(write, write ? ADDRESS_BATCH_SIZE : ADDRESS_ID, written, value, acknowledged);
            write_ack_time = ack_time;
            if (acknowledged) begin
              completed++;
            end
            if (acknowledged && !write && value !== ID_VALUE) begin
              fail($sformatf("read of ID cut by a reset at cycle %0d returned %h", offset, value));
            end
            if (!acknowledged && !cfg) begin
              fail($sformatf("transfer cut by a core reset at cycle %0d was never acknowledged", offset));
            end
          end
          begin
            wait (cfg_req);
            repeat (offset) @(posedge core_clk);
            reset_pulse(core, cfg);
          end
        join

        // Access in the first cycle after the reset ends
        register_access(1'b0, ADDRESS_BATCH_SIZE, '0, value, acknowledged);
        unlock_port();
        if (!acknowledged) begin
          fail($sformatf("read of BATCH_SIZE right after a reset at cycle %0d was not acknowledged", offset));
        end else if (!(value == written && write) && value != (core ? 128 : previous_size)) begin
          fail($sformatf("BATCH_SIZE reads %0d after a reset at cycle %0d of a %s (before %0d, written %0d)", value,
                         offset, write ? "write" : "read", previous_size, written));
        end else if (core && !cfg && write && value != written && write_ack_time > core_fall_time + 5 * cfg_period_ns) begin
          fail($sformatf("write cut by a core reset at cycle %0d was acknowledged late but not kept", offset));
        end
        model_batch_size = value;
        wait_core_active();
        wait_cfg_active();
      end
    end
    $display("reset sweep (core %0d, cfg %0d): %0d offsets, %0d of %0d cut transfers acknowledged", core, cfg,
             transfer_cycles + 5, completed, 2 * (transfer_cycles + 5));
    register_write(ADDRESS_BATCH_SIZE, 32'd128);
    expect_register(ADDRESS_ID, ID_VALUE, "after the reset sweep");
  endtask

  // Registers run
  task automatic register_checks();
    logic [31:0] value;
    logic [15:0] unmapped [10] = '{16'h0024, 16'h0028, 16'h003C, 16'h0040, 16'h0100, 16'h0108, 16'h1004, 16'h4000,
                                   16'h8008, 16'hFFFC};

    // Reset values
    expect_register(ADDRESS_ID, ID_VALUE, "reset value of ID");
    expect_register(ADDRESS_CONTROL, 32'h3, "reset value of CONTROL");
    expect_register(ADDRESS_BATCH_SIZE, 32'd128, "reset value of BATCH_SIZE");
    expect_register(ADDRESS_FLUSH, 32'h0, "read of FLUSH");
    expect_register(ADDRESS_STATUS, 32'h0, "reset value of STATUS");
    expect_register(ADDRESS_LOOKUPS, 32'h0, "reset value of LOOKUPS");
    expect_register(ADDRESS_ROWS, 32'h0, "reset value of ROWS");
    expect_register(ADDRESS_BATCHES, 32'h0, "reset value of BATCHES");
    expect_register(ADDRESS_LANES, lanes, "LANES");

    // Unmapped addresses read 0 and ignore writes, including aliases of mapped ones
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'h0000_0005);
      expect_register(unmapped[i], 32'h0, "read of an unmapped address");
    end
    expect_register(ADDRESS_CONTROL, 32'h3, "CONTROL after writes to unmapped addresses");
    expect_register(ADDRESS_BATCH_SIZE, 32'd128, "BATCH_SIZE after writes to unmapped addresses");

    // Read-only registers ignore writes
    register_write(ADDRESS_ID, 32'h0);
    register_write(ADDRESS_STATUS, 32'h3);
    register_write(ADDRESS_LOOKUPS, 32'h1234);
    register_write(ADDRESS_ROWS, 32'h1234);
    register_write(ADDRESS_BATCHES, 32'h1234);
    register_write(ADDRESS_LANES, 32'h7);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after a write");
    expect_register(ADDRESS_LOOKUPS, 32'h0, "LOOKUPS after a write");
    expect_register(ADDRESS_ROWS, 32'h0, "ROWS after a write");
    expect_register(ADDRESS_BATCHES, 32'h0, "BATCHES after a write");
    expect_register(ADDRESS_LANES, lanes, "LANES after a write");

    // Batch size range
    register_write(ADDRESS_BATCH_SIZE, 32'd0);
    expect_register(ADDRESS_BATCH_SIZE, 32'd128, "BATCH_SIZE after a write of 0");
    register_write(ADDRESS_BATCH_SIZE, 32'd200);
    expect_register(ADDRESS_BATCH_SIZE, 32'd128, "BATCH_SIZE after a write of 200");
    register_write(ADDRESS_BATCH_SIZE, 32'd1);
    expect_register(ADDRESS_BATCH_SIZE, 32'd1, "BATCH_SIZE after a write of 1");
    register_write(ADDRESS_BATCH_SIZE, 32'd129);
    expect_register(ADDRESS_BATCH_SIZE, 32'd1, "BATCH_SIZE after a write of 129");
    register_write(ADDRESS_BATCH_SIZE, 32'd127);
    expect_register(ADDRESS_BATCH_SIZE, 32'd127, "BATCH_SIZE after a write of 127");
    register_write(ADDRESS_BATCH_SIZE, 32'd0);
    expect_register(ADDRESS_BATCH_SIZE, 32'd127, "BATCH_SIZE after a second write of 0");
    register_write(ADDRESS_BATCH_SIZE, 32'd128);
    expect_register(ADDRESS_BATCH_SIZE, 32'd128, "BATCH_SIZE after a write of 128");

    // Enables
    for (int control = 0; control < 4; control++) begin
      register_write(ADDRESS_CONTROL, control);
      expect_register(ADDRESS_CONTROL, control, "CONTROL read back");
    end

    // A flush with no open batch has no effect and is not remembered
    request_flush();
    expect_register(ADDRESS_FLUSH, 32'h0, "read of FLUSH after a write");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after a flush with no open batch");
    expect_register(ADDRESS_BATCHES, 32'h0, "BATCHES after a flush with no open batch");
  endtask

  bit traffic_done = 1'b0;

  task automatic poll_counters();
    logic [31:0] value;
    int polls;

    polls = 0;
    while (!traffic_done) begin
      register_read(ADDRESS_LOOKUPS, value);
      if (int'(value) < window_lookups || int'(value) > lookups_accepted) begin
        fail($sformatf("LOOKUPS reads %0d, outside %0d to %0d", value, window_lookups, lookups_accepted));
      end
      register_read(ADDRESS_ROWS, value);
      if (int'(value) < window_rows || int'(value) > rows_received) begin
        fail($sformatf("ROWS reads %0d, outside %0d to %0d", value, window_rows, rows_received));
      end
      polls++;
      repeat ($urandom_range(40)) @(posedge core_clk);
    end
    $display("counters read %0d times during traffic", polls);
  endtask

  function automatic int rows_of_batches(int batches);
    int seen;

    seen = 0;
    for (int row = 0; row < case_rows; row++) begin
      if (seen == batches) begin
        return row;
      end
      seen += row_table[row][552];
    end
    return case_rows;
  endfunction

  // Input held off with a lookup waiting, then output held off while rows pile up
  task automatic enable_checks();
    logic [31:0] value;
    bit open;

    wait (checking_rows && lookups_sent >= case_lookups * 2 / 5);
    register_write(ADDRESS_CONTROL, 32'h2);
    repeat (200) @(posedge core_clk);
    open = batch_fill != 0 || partial_beats != 0;
    register_read(ADDRESS_STATUS, value);
    if (value[0] !== open || (batch_fill != 0 && value[1] !== 1'b1) || value[31:2] !== 0) begin
      fail($sformatf("STATUS reads %h with the input held (%0d lookups of the batch in)", value, batch_fill));
    end
    expect_register(ADDRESS_CONTROL, 32'h2, "CONTROL with the input held");
    register_write(ADDRESS_CONTROL, 32'h3);

    wait (lookups_sent >= case_lookups * 3 / 4);
    register_write(ADDRESS_CONTROL, 32'h1);
    repeat (400) @(posedge core_clk);
    register_read(ADDRESS_STATUS, value);
    if ((batch_fill != 0 || row_number < rows_of_batches(batches_closed)) && value[1] !== 1'b1) begin
      fail($sformatf("STATUS reads %h with rows held back", value));
    end
    register_write(ADDRESS_CONTROL, 32'h3);
  endtask

  task automatic registers_test();
    bit complete;

    register_checks();

    // The batch size written inside the first batch only applies from the next one
    size_write_inside_batch = 1'b1;
    traffic_done = 1'b0;
    checking_rows = 1'b0;
    fork
      begin
        send_case("distinct", complete);
        wait_for_rows("registers");
        traffic_done = 1'b1;
      end
      poll_counters();
      enable_checks();
    join
    if (!complete) begin
      fail("case distinct was cut short");
    end
    if (batch_lookups[0] < 4) begin
      fail("case distinct opens with a batch too short for a batch size write inside it");
    end
    size_write_inside_batch = 1'b0;
    size_change_at = -1;
    size_restore_after = -1;
    $display("case distinct: %0d lookups, %0d rows checked under register traffic", case_lookups, row_number);
    check_counters("after the register traffic");
  endtask

  // Main sequence
  initial begin : main
    logic [31:0] value;

    // The design's own assertions judge state that only a reset defines, so they wait for the first one
    $assertoff;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));

    case (test_name)
      "workload", "pairs": begin
        in_gap_percent = 0;
        out_ready_percent = 100;
      end
      "backpressure": begin
        in_gap_percent = 5;
        out_ready_percent = 50;
        out_hold_cycles = 6000;
      end
      "flush": begin
        in_gap_percent = 20;
        out_ready_percent = 70;
        mid_lookup_flush = 1'b1;
      end
      default: begin
        in_gap_percent = 25;
        out_ready_percent = 75;
      end
    endcase

    // Before any reset the design holds what the simulator gave it
    #0.1;
    start_bits_high = $countones({out_data, out_index, cfg_rdata, out_beat});

    // The core reset must outlast the cfg reset at power-up, or the core could act on the random holding
    // registers of the cfg side. Both pins are held for the minimum cfg length and released together.
    #(clear_of_edges(cfg_phase_ns + (RESET_CYCLES - 1) * cfg_period_ns + 1.0) - $realtime);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_active();
    wait_cfg_active();
    $asserton;
    if ($test$plusargs("verilator+rand+reset+2")) begin
      $display("random start: %0d of 194 output bits were high before reset", start_bits_high);
      if (start_bits_high == 0) begin
        fail("the design did not start from a random state");
      end
    end

    register_read(ADDRESS_LANES, value);
    lanes = int'(value);
    if (lanes != 2 && lanes != 4) begin
      fail($sformatf("LANES reads %0d", value));
      lanes = 4;
    end

    case (test_name)
      "workload": begin
        run_case("workload");
        measure_batches("workload", 1'b1);
      end
      "distinct": begin
        run_case("distinct");
        run_case("same");
      end
      "pairs": begin
        run_case("pairs");
        measure_batches("pairs", 1'b0);
      end
      "short", "flush", "fp", "backpressure": begin
        run_case(test_name);
      end
      "idle": begin
        run_case("idle");
        repeat (2000) @(posedge core_clk);
        run_case("lanes2");
      end
      "registers": begin
        registers_test();
      end
      "reset_core": begin
        time_transfer();
        reset_in_traffic(1'b1, 1'b0, 30, 1);
        run_case("reset");
        reset_in_traffic(1'b1, 1'b0, 60, 0);
        run_case("reset");
        reset_in_traffic(1'b1, 1'b0, 45, 2);
        run_case("reset");
        reset_sweep(1'b1, 1'b0);
        run_case("reset");
      end
      "reset_cfg": begin
        time_transfer();
        reset_in_traffic(1'b0, 1'b1, 30, 2);
        reset_in_traffic(1'b0, 1'b1, 60, 0);
        reset_sweep(1'b0, 1'b1);
        run_case("reset");
      end
      "reset_both": begin
        time_transfer();
        reset_in_traffic(1'b1, 1'b1, 40, 2);
        run_case("reset");
        reset_sweep(1'b1, 1'b1);
        run_case("reset");
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    finish_run();
  end

endmodule
