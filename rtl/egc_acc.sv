// The accumulator file holds two banks of eight 128-bit entries {slot, beat}, and bank p is written only by pipe p.
// Each entry, or each 64-bit half at LANES = 2, is a group of flops behind its own clock gate that opens on a write.
// The file follows the beat bus to record each slot's ring row, and from the cycle after the last write of a
// segment's last lookup it drains the slot's eight entries in (beat, pipe) order, one per cycle.
module egc_acc #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic         beat_slot,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_bypass,
  input  logic [6:0]   beat_row,
  input  logic [2:0]   read0_entry,
  output logic [127:0] read0_data,
  input  logic [2:0]   read1_entry,
  output logic [127:0] read1_data,
  input  logic [1:0]   write0_enable,
  input  logic [2:0]   write0_entry,
  input  logic [127:0] write0_data,
  input  logic [1:0]   write1_enable,
  input  logic [2:0]   write1_entry,
  input  logic [127:0] write1_data,
  output logic [1:0]   slot_ready,
  output logic         drain_valid,
  output logic         drain_pipe,
  output logic [1:0]   drain_beat,
  output logic [6:0]   drain_row,
  output logic [127:0] drain_bank0,
  output logic [127:0] drain_bank1,
  output logic         busy
);

  // The last write comes three cycles after the last beat's stage R, or four at LANES = 2 for the second half
  localparam int FINISH_DELAY = (LANES == 4) ? 3 : 4;

  // Write ports by pipe
  logic [1:0]   port_enable [2];
  logic [2:0]   port_entry  [2];
  logic [127:0] port_data   [2];
  logic [127:0] entry_value [2][8];

  assign port_enable[0] = write0_enable;
  assign port_enable[1] = write1_enable;
  assign port_entry[0] = write0_entry;
  assign port_entry[1] = write1_entry;
  assign port_data[0] = write0_data;
  assign port_data[1] = write1_data;

  // Entries need no reset because a segment's first lookup writes every entry of its slot before any read
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_bank
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry

      logic hit;

      assign hit = port_entry[pipe] == 3'(entry);

      if (LANES == 4) begin : g_whole

        logic         entry_clock;
        logic [127:0] value;

        egc_clock_gate u_gate (
          .clk       (clk),
          .enable    (hit && port_enable[pipe] != 2'd0),
          .reset     (rst),
          .scan_en   (scan_en),
          .gated_clk (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          value <= port_data[pipe];
        end

        assign entry_value[pipe][entry] = value;

      end else begin : g_halves

        logic        low_clock;
        logic        high_clock;
        logic [63:0] low_value;
        logic [63:0] high_value;

        egc_clock_gate u_gate_low (
          .clk       (clk),
          .enable    (hit && port_enable[pipe][0]),
          .reset     (rst),
          .scan_en   (scan_en),
          .gated_clk (low_clock)
        );

        egc_clock_gate u_gate_high (
          .clk       (clk),
          .enable    (hit && port_enable[pipe][1]),
          .reset     (rst),
          .scan_en   (scan_en),
          .gated_clk (high_clock)
        );

        always_ff @(posedge low_clock) begin
          low_value <= port_data[pipe][63:0];
        end

        always_ff @(posedge high_clock) begin
          high_value <= port_data[pipe][127:64];
        end

        assign entry_value[pipe][entry] = {high_value, low_value};

      end

    end
  end

  // Pipe read ports R0 and R1
  assign read0_data = entry_value[0][read0_entry];
  assign read1_data = entry_value[1][read1_entry];

  // Segment tracking
  logic                    segment_open;
  logic                    segment_finish;
  logic [FINISH_DELAY-1:0] finish_valid;
  logic [FINISH_DELAY-1:0] finish_slot;
  logic                    drain_start;
  logic                    start_slot;
  logic [6:0]              segment_row [2];

  assign segment_open = beat_valid && !beat_bypass && beat_first && beat_index == 2'd0;
  assign segment_finish = beat_valid && !beat_bypass && beat_last && beat_index == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_valid <= '0;
      finish_slot <= '0;
    end else begin
      finish_valid <= {finish_valid[FINISH_DELAY-2:0], segment_finish};
      finish_slot <= {finish_slot[FINISH_DELAY-2:0], beat_slot};
    end
  end

  assign drain_start = finish_valid[FINISH_DELAY-1];
  assign start_slot = finish_slot[FINISH_DELAY-1];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot

    always_ff @(posedge clk) begin
      if (rst) begin
        segment_row[slot] <= 7'd0;
      end else if (segment_open && beat_slot == 1'(slot)) begin
        segment_row[slot] <= beat_row;
      end
    end

    // Ready again in the first drain cycle. The drain reads entry {beat, pipe} in its cycle 2*beat+pipe, and a
    // segment issued in cycle 0 writes that entry at the end of cycle beat+4 at the earliest, after the read.
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_ready[slot] <= 1'b1;
      end else if (segment_open && beat_slot == 1'(slot)) begin
        slot_ready[slot] <= 1'b0;
      end else if (drain_start && start_slot == 1'(slot)) begin
        slot_ready[slot] <= 1'b1;
      end
    end

  end

  // Drain sequencer
  logic drain_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      drain_pipe <= 1'b0;
      drain_beat <= 2'd0;
      drain_slot <= 1'b0;
      drain_row <= 7'd0;
    end else if (drain_start) begin
      drain_valid <= 1'b1;
      drain_pipe <= 1'b0;
      drain_beat <= 2'd0;
      drain_slot <= start_slot;
      drain_row <= segment_row[start_slot];
    end else if (drain_valid) begin
      drain_pipe <= !drain_pipe;
      if (drain_pipe) begin
        drain_beat <= drain_beat + 2'd1;
      end
      if (drain_pipe && drain_beat == 2'd3) begin
        drain_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(drain_start && drain_valid && !(drain_pipe && drain_beat == 2'd3)));
    end
  end

  // Drain port R2, one 8:1 mux per bank
  assign drain_bank0 = entry_value[0][{drain_slot, drain_beat}];
  assign drain_bank1 = entry_value[1][{drain_slot, drain_beat}];

  assign busy = slot_ready != 2'b11 || drain_valid;

endmodule
