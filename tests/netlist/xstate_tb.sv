// Four-state reset testbench of the netlist
`timescale 1ns / 1ps

module xstate_tb;

  import xstate_config::*;

  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime CFG_PERIOD = 4.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int SETTLE_CYCLES = 4;
  localparam int TAIL_CYCLES = 100;
  localparam int REGISTER_TIMEOUT = 100;
  localparam int REPORTED = 10;
  localparam int REGISTERS = 9;

  localparam logic [15:0] ADDRESSES [REGISTERS] = '{
    16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020
  };
  localparam logic [31:0] RESET_VALUES [REGISTERS] = '{
    32'h4547_4301, 32'd3, 32'd128, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0
  };
  localparam int LANES_REGISTER = 8;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n = 1'b0;

  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic in_ready;
  logic out_valid;
  logic [127:0] out_data;
  logic [31:0] out_index;
  logic [1:0] out_beat;
  logic out_batch_end;
  logic [7:0] scan_out;

  egc u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (128'd0),
    .in_index      (32'd0),
    .in_slot       (8'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_data      (out_data),
    .out_index     (out_index),
    .out_beat      (out_beat),
    .out_batch_end (out_batch_end),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  int checks = 0;
  int unknown = 0;
  int wrong = 0;
  int core_cycle = 0;
  int cfg_cycle = 0;
  int core_release = -1;
  int cfg_release = -1;
  int core_last_unknown = -1;
  int cfg_last_unknown = -1;
  bit finished = 1'b0;

  function automatic void report(string message);
    if (unknown + wrong <= REPORTED) begin
      $display("xstate: %s", message);
    end
  endfunction

  // Each reset pin is held low for RESET_CYCLES of its own clock. The core pulse ends with the
  // cfg pulse by default, because a core released first can act on the cfg request flag before
  // the cfg reset has cleared it, and then loads CONTROL from the unreset holding registers.
  localparam realtime CFG_RELEASE = CFG_PERIOD / 2 + (RESET_CYCLES - 1) * CFG_PERIOD + DRIVE_DELAY;
  localparam realtime CORE_FALL = CFG_RELEASE - RESET_CYCLES * CORE_PERIOD;

  initial begin
    if (RELEASE_TOGETHER && CORE_FALL > 0) begin
      core_rst_n = 1'b1;
      #(CORE_FALL);
      core_rst_n = 1'b0;
      #(CFG_RELEASE - CORE_FALL);
    end else begin
      core_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge core_clk);
      #(DRIVE_DELAY);
    end
    core_rst_n = 1'b1;
    core_release = core_cycle;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #(DRIVE_DELAY);
    cfg_rst_n = 1'b1;
    cfg_release = cfg_cycle;
  end

  // Control outputs, sampled between edges
  always @(negedge core_clk) begin
    core_cycle++;
    if ($isunknown({in_ready, out_valid, out_beat, out_batch_end})) begin
      core_last_unknown = core_cycle;
      if (core_release >= 0 && core_cycle >= core_release + SETTLE_CYCLES && !finished) begin
        unknown++;
        report($sformatf("core cycle %0d: in_ready %b out_valid %b out_beat %b out_batch_end %b",
                         core_cycle, in_ready, out_valid, out_beat, out_batch_end));
      end
    end
    if (core_release >= 0 && core_cycle >= core_release + SETTLE_CYCLES && !finished) begin
      checks++;
    end
  end

  always @(negedge cfg_clk) begin
    cfg_cycle++;
    if ($isunknown(cfg_ack)) begin
      cfg_last_unknown = cfg_cycle;
      if (cfg_release >= 0 && cfg_cycle >= cfg_release + SETTLE_CYCLES && !finished) begin
        unknown++;
        report($sformatf("cfg cycle %0d: cfg_ack %b", cfg_cycle, cfg_ack));
      end
    end
    if (cfg_release >= 0 && cfg_cycle >= cfg_release + SETTLE_CYCLES && !finished) begin
      checks++;
    end
  end

  // Register reads after idle
  task automatic read_register(input int number);
    int waited;
    logic [31:0] value;
    logic [31:0] expected;

    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    cfg_we = 1'b0;
    cfg_addr = ADDRESSES[number];
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < REGISTER_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    #(DRIVE_DELAY);
    value = cfg_rdata;
    expected = RESET_VALUES[number];
    checks++;
    if (cfg_ack !== 1'b1) begin
      wrong++;
      report($sformatf("no cfg_ack within %0d cfg cycles for address %h", REGISTER_TIMEOUT, ADDRESSES[number]));
    end else if ($isunknown(value)) begin
      unknown++;
      report($sformatf("address %h reads %h", ADDRESSES[number], value));
    end else if (number == LANES_REGISTER ? !(value inside {32'd2, 32'd4}) : value !== expected) begin
      wrong++;
      report($sformatf("address %h reads %h after reset", ADDRESSES[number], value));
    end
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < REGISTER_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
  endtask

  initial begin
    wait (core_release >= 0 && cfg_release >= 0);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    for (int number = 0; number < REGISTERS; number++) begin
      read_register(number);
    end
    repeat (TAIL_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    finished = 1'b1;
    $display("xstate: core outputs last unknown in core cycle %0d, reset released after cycle %0d",
             core_last_unknown, core_release);
    $display("xstate: cfg_ack last unknown in cfg cycle %0d, reset released after cycle %0d",
             cfg_last_unknown, cfg_release);
    $display("xstate result: %0d checks over %0d core cycles, %0d unknown, %0d wrong",
             checks, core_cycle, unknown, wrong);
    $finish;
  end

endmodule
