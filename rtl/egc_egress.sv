// Output stage. Drained sums are rounded to BF16 and paired into beats, and bypassed single rows are cleaned per
// element. Both are written into the ring SRAMs at the row the gather assigned, and the reader follows the
// row-complete map in row order into a skid FIFO in front of the port registers. The row index is read back from
// the batch's sorted list, one key a cycle, keeping the first key of every index.
module egc_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase,

  input  logic         drain_valid,
  input  logic         drain_pipe,
  input  logic [1:0]   drain_beat,
  input  logic [6:0]   drain_row,
  input  logic [127:0] drain_bank0,
  input  logic [127:0] drain_bank1,

  input  logic         beat_valid,
  input  logic         beat_bypass,
  input  logic [127:0] beat_data,
  input  logic [1:0]   beat_index,
  input  logic [6:0]   beat_row,
  input  logic         bypass_reserve,
  output logic         bypass_credit,
  output logic         row_freed,

  input  logic         egress_batch_valid,
  input  logic [7:0]   egress_batch_count,
  input  logic         egress_batch_parity,
  output logic         egress_batch_ready,
  output logic         egress_list_read_valid,
  output logic [5:0]   egress_list_read_address,
  input  logic         egress_list_read_ready,
  input  logic         egress_list_data_valid,
  input  logic [255:0] list_read_data,
  output logic         egress_release,

  input  logic         out_enable,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [31:0]  out_index,
  output logic [1:0]   out_beat,
  output logic         out_batch_end,
  output logic         row_sent,
  output logic         busy
);

  // Sixteen entries keep single rows at one beat a cycle and absorb the beats that wait while a
  // drain holds the writer. Twelve cost about 22 cycles a batch on a mix of long and single rows.
  localparam int BYPASS_DEPTH = 16;
  localparam int BYPASS_POINTER = $clog2(BYPASS_DEPTH);
  localparam int SKID_DEPTH = 4;
  localparam int INDEX_DEPTH = 4;

  // Drain select
  logic         drain_entry_valid;
  logic         drain_entry_pipe;
  logic [1:0]   drain_entry_beat;
  logic [6:0]   drain_entry_row;
  logic [127:0] drain_entry;
  logic         drain_entry_clk;

  egc_clock_gate u_gate_drain_entry (
    .clk       (clk),
    .enable    (drain_valid),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (drain_entry_clk)
  );

  always_ff @(posedge drain_entry_clk) begin
    drain_entry <= drain_pipe ? drain_bank1 : drain_bank0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_entry_valid <= 1'b0;
    end else begin
      drain_entry_valid <= drain_valid;
    end
    if (drain_valid) begin
      drain_entry_pipe <= drain_pipe;
      drain_entry_beat <= drain_beat;
      drain_entry_row <= drain_row;
    end
  end

  // Rounding
  logic [63:0] drain_rounded;

  for (genvar element = 0; element < 4; element++) begin : g_round
    egc_bf16_round u_round (
      .value   (drain_entry[32*element +: 32]),
      .rounded (drain_rounded[16*element +: 16])
    );
  end

  // Beat assembly
  logic         half_load;
  logic         half_clk;
  logic [63:0]  drain_half;
  logic         hold_load;
  logic         hold_clk;
  logic         hold_valid;
  logic [1:0]   hold_beat;
  logic [6:0]   hold_row;
  logic [127:0] hold_data;
  logic         write_drain;

  assign half_load = drain_entry_valid & !drain_entry_pipe;
  assign hold_load = drain_entry_valid & drain_entry_pipe;

  egc_clock_gate u_gate_half (
    .clk       (clk),
    .enable    (half_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (half_clk)
  );

  egc_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (hold_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge half_clk) begin
    drain_half <= drain_rounded;
  end

  always_ff @(posedge hold_clk) begin
    hold_data <= {drain_rounded, drain_half};
    hold_beat <= drain_entry_beat;
    hold_row <= drain_entry_row;
  end

  // Pipe-1 entries come at most every other cycle, and a held beat finds its phase within two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load | (hold_valid & !write_drain);
    end
  end

  // Bypass cleaning
  function automatic logic [15:0] clean_element(input logic [15:0] value);
    if (value[14:7] == 8'h00) begin
      return {value[15], 15'd0};
    end else if (value[14:7] == 8'hFF && value[6:0] != 7'd0) begin
      return 16'h7FC0;
    end else begin
      return value;
    end
  endfunction

  logic [127:0] bypass_clean;

  always_comb begin
    for (int element = 0; element < 8; element++) begin
      bypass_clean[16*element +: 16] = clean_element(beat_data[16*element +: 16]);
    end
  end

  // Bypass FIFO
  logic                      bypass_push;
  logic                      write_bypass;
  logic [BYPASS_POINTER-1:0] bypass_write_pointer;
  logic [BYPASS_POINTER-1:0] bypass_read_pointer;
  logic [BYPASS_POINTER:0]   bypass_count;
  logic [BYPASS_POINTER:0]   bypass_claimed;
  logic [BYPASS_POINTER:0]   bypass_claimed_next;
  logic [136:0]              bypass_entries [BYPASS_DEPTH];
  logic [136:0]              bypass_head;

  assign bypass_push = beat_valid & beat_bypass;

  for (genvar entry = 0; entry < BYPASS_DEPTH; entry++) begin : g_bypass
    logic         entry_clk;
    logic [136:0] stored;

    egc_clock_gate u_gate (
      .clk       (clk),
      .enable    (bypass_push && bypass_write_pointer == BYPASS_POINTER'(entry)),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {beat_row, beat_index, bypass_clean};
    end

    assign bypass_entries[entry] = stored;
  end

  localparam logic [BYPASS_POINTER-1:0] BYPASS_LAST = BYPASS_POINTER'(BYPASS_DEPTH - 1);

  logic [BYPASS_POINTER-1:0] bypass_write_next;
  logic [BYPASS_POINTER-1:0] bypass_read_next;

  assign bypass_head = bypass_entries[bypass_read_pointer];
  assign bypass_write_next = (bypass_write_pointer == BYPASS_LAST) ? '0 : bypass_write_pointer + 1'b1;
  assign bypass_read_next = (bypass_read_pointer == BYPASS_LAST) ? '0 : bypass_read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_write_pointer <= '0;
      bypass_read_pointer <= '0;
      bypass_count <= '0;
    end else begin
      if (bypass_push) begin
        bypass_write_pointer <= bypass_write_next;
      end
      if (write_bypass) begin
        bypass_read_pointer <= bypass_read_next;
      end
      bypass_count <= bypass_count + (BYPASS_POINTER+1)'(bypass_push) - (BYPASS_POINTER+1)'(write_bypass);
    end
  end

  // Bypass credit
  assign bypass_claimed_next = bypass_claimed + (bypass_reserve ? (BYPASS_POINTER+1)'(4) : '0)
                             - (BYPASS_POINTER+1)'(write_bypass);

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_claimed <= '0;
      bypass_credit <= 1'b0;
    end else begin
      bypass_claimed <= bypass_claimed_next;
      bypass_credit <= bypass_claimed_next <= (BYPASS_POINTER+1)'(BYPASS_DEPTH - 4);
    end
  end

  // Ring writer
  logic         write_any;
  logic [1:0]   write_beat;
  logic [6:0]   write_row;
  logic [127:0] write_data;

  assign write_drain = hold_valid & (hold_beat[0] == phase);
  assign write_bypass = !write_drain & (bypass_count != '0) & (bypass_head[128] == phase);
  assign write_any = write_drain | write_bypass;
  assign write_beat = write_drain ? hold_beat : bypass_head[129:128];
  assign write_row = write_drain ? hold_row : bypass_head[136:130];
  assign write_data = write_drain ? hold_data : bypass_head[127:0];

  // Ring reader
  logic         read_issue;
  logic [6:0]   read_row;
  logic [1:0]   read_beat;
  logic         read_landing;
  logic         read_landing_sram;
  logic [1:0]   read_landing_beat;
  logic [2:0]   skid_count;
  logic [127:0] row_complete;

  assign read_issue = row_complete[read_row] & (read_beat[0] != phase)
                    & (skid_count + 3'(read_landing) < 3'(SKID_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_row <= '0;
      read_beat <= '0;
      read_landing <= 1'b0;
      row_freed <= 1'b0;
    end else begin
      if (read_issue) begin
        read_beat <= read_beat + 2'd1;
      end
      if (read_issue && read_beat == 2'd3) begin
        read_row <= read_row + 7'd1;
      end
      read_landing <= read_issue;
      row_freed <= read_issue && read_beat == 2'd3;
    end
    read_landing_sram <= read_beat[0];
    read_landing_beat <= read_beat;
  end

  // Row-complete map
  logic [127:0] complete_set;
  logic [127:0] complete_clear;

  assign complete_set = (write_any && write_beat == 2'd3) ? (128'd1 << write_row) : 128'd0;
  assign complete_clear = (read_issue && read_beat == 2'd3) ? (128'd1 << read_row) : 128'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_complete <= '0;
    end else begin
      row_complete <= (row_complete | complete_set) & ~complete_clear;
    end
  end

  // Ring SRAMs
  logic         ring0_writer;
  logic         ring1_writer;
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic [127:0] ring0_read_data;
  logic [127:0] ring1_read_data;

  assign ring0_writer = !phase;
  assign ring1_writer = phase;
  assign write_address = {write_row, write_beat[1]};
  assign read_address = {read_row, read_beat[1]};

  egc_sram_park u_ring0 (
    .clk        (clk),
    .enable     (ring0_writer ? write_any : read_issue),
    .write      (ring0_writer),
    .address    (ring0_writer ? write_address : read_address),
    .write_data (write_data),
    .read_data  (ring0_read_data)
  );

  egc_sram_park u_ring1 (
    .clk        (clk),
    .enable     (ring1_writer ? write_any : read_issue),
    .write      (ring1_writer),
    .address    (ring1_writer ? write_address : read_address),
    .write_data (write_data),
    .read_data  (ring1_read_data)
  );

  // Skid FIFO
  logic         out_load;
  logic [1:0]   skid_write_pointer;
  logic [1:0]   skid_read_pointer;
  logic [129:0] skid_entries [SKID_DEPTH];
  logic [129:0] skid_head;
  logic [127:0] landing_data;

  assign landing_data = read_landing_sram ? ring1_read_data : ring0_read_data;

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic         entry_clk;
    logic [129:0] stored;

    egc_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_landing && skid_write_pointer == 2'(entry)),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {read_landing_beat, landing_data};
    end

    assign skid_entries[entry] = stored;
  end

  assign skid_head = skid_entries[skid_read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_pointer <= '0;
      skid_read_pointer <= '0;
      skid_count <= '0;
    end else begin
      if (read_landing) begin
        skid_write_pointer <= skid_write_pointer + 2'd1;
      end
      if (out_load) begin
        skid_read_pointer <= skid_read_pointer + 2'd1;
      end
      skid_count <= skid_count + 3'(read_landing) - 3'(out_load);
    end
  end

  // Index FIFO
  logic       index_push;
  logic       index_pop;
  logic [32:0] index_push_entry;
  logic [1:0] index_write_pointer;
  logic [1:0] index_read_pointer;
  logic [2:0] index_count;
  logic [32:0] index_entries [INDEX_DEPTH];
  logic [32:0] index_head;

  for (genvar entry = 0; entry < INDEX_DEPTH; entry++) begin : g_index
    logic        entry_clk;
    logic [32:0] stored;

    egc_clock_gate u_gate (
      .clk       (clk),
      .enable    (index_push && index_write_pointer == 2'(entry)),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= index_push_entry;
    end

    assign index_entries[entry] = stored;
  end

  assign index_head = index_entries[index_read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      index_write_pointer <= '0;
      index_read_pointer <= '0;
      index_count <= '0;
    end else begin
      if (index_push) begin
        index_write_pointer <= index_write_pointer + 2'd1;
      end
      if (index_pop) begin
        index_read_pointer <= index_read_pointer + 2'd1;
      end
      index_count <= index_count + 3'(index_push) - 3'(index_pop);
    end
  end

  // Port registers
  // out_ready reaches only the load enables here, since its input budget leaves little room for logic.
  logic out_full;
  logic out_transfer;
  logic row_last;
  logic data_clk;
  logic index_clk;
  logic index_load;

  assign out_transfer = out_valid & out_ready;
  assign out_load = (!out_full | out_transfer) & (skid_count != 3'd0)
                  & ((skid_head[129:128] != 2'd0) | (index_count != 3'd0));
  assign index_load = out_load && skid_head[129:128] == 2'd0;
  assign index_pop = index_load;

  egc_clock_gate u_gate_out_data (
    .clk       (clk),
    .enable    (out_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  egc_clock_gate u_gate_out_index (
    .clk       (clk),
    .enable    (index_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= skid_head[127:0];
  end

  always_ff @(posedge index_clk) begin
    out_index <= index_head[31:0];
    row_last <= index_head[32];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_full <= 1'b0;
      out_valid <= 1'b0;
      out_beat <= '0;
      out_batch_end <= 1'b0;
      row_sent <= 1'b0;
    end else begin
      out_full <= out_load | (out_full & !out_transfer);
      out_valid <= (out_load | (out_full & !out_transfer)) & out_enable;
      if (out_load) begin
        out_beat <= skid_head[129:128];
        out_batch_end <= (skid_head[129:128] == 2'd3) & row_last;
      end
      row_sent <= out_transfer && out_beat == 2'd3;
    end
  end

  // Batch descriptors
  logic       batch_present;
  logic [1:0] batch_queue_count;
  logic       batch_head;
  logic       batch_tail;
  logic [7:0] batch_counts [2];
  logic       batch_parities [2];
  logic [7:0] batch_count;
  logic       batch_parity;
  logic       scan_close;

  assign egress_batch_ready = batch_queue_count != 2'd2;
  assign batch_present = batch_queue_count != 2'd0;
  assign batch_count = batch_counts[batch_head];
  assign batch_parity = batch_parities[batch_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_queue_count <= '0;
      batch_head <= 1'b0;
      batch_tail <= 1'b0;
    end else begin
      if (egress_batch_valid & egress_batch_ready) begin
        batch_tail <= !batch_tail;
      end
      if (scan_close) begin
        batch_head <= !batch_head;
      end
      batch_queue_count <= batch_queue_count + 2'(egress_batch_valid & egress_batch_ready) - 2'(scan_close);
    end
    if (egress_batch_valid & egress_batch_ready) begin
      batch_counts[batch_tail] <= egress_batch_count;
      batch_parities[batch_tail] <= egress_batch_parity;
    end
  end

  // List read requests
  logic        word_valid;
  logic        read_outstanding;
  logic [7:0]  scan_position;
  logic        scan_more;
  logic        word_clk;
  logic [31:0] word_index [4];

  assign scan_more = batch_present & (scan_position != batch_count);
  assign egress_list_read_valid = scan_more & !word_valid & !read_outstanding;
  assign egress_list_read_address = {batch_parity, scan_position[6:2]};

  egc_clock_gate u_gate_word (
    .clk       (clk),
    .enable    (egress_list_data_valid),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // Keep only the index field of each key
  always_ff @(posedge word_clk) begin
    for (int key = 0; key < 4; key++) begin
      word_index[key] <= list_read_data[64*key + 31 +: 32];
    end
  end

  // Key scan
  logic        pending_valid;
  logic [31:0] pending_index;
  logic [31:0] key_index;
  logic        key_new;
  logic        index_room;
  logic        scan_step;
  logic        word_done;

  assign key_index = word_index[scan_position[1:0]];
  assign key_new = !pending_valid | (key_index != pending_index);
  assign index_room = index_count != 3'(INDEX_DEPTH);
  assign scan_step = scan_more & word_valid & (!(key_new & pending_valid) | index_room);
  assign scan_close = batch_present & (scan_position == batch_count) & index_room;
  assign word_done = (scan_position[1:0] == 2'd3) | (scan_position + 8'd1 == batch_count);
  assign index_push = (scan_step & key_new & pending_valid) | scan_close;
  assign index_push_entry = {scan_close, pending_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      read_outstanding <= 1'b0;
      scan_position <= '0;
      pending_valid <= 1'b0;
      egress_release <= 1'b0;
    end else begin
      if (egress_list_read_valid & egress_list_read_ready) begin
        read_outstanding <= 1'b1;
      end else if (egress_list_data_valid) begin
        read_outstanding <= 1'b0;
      end
      if (egress_list_data_valid) begin
        word_valid <= 1'b1;
      end else if (scan_step & word_done) begin
        word_valid <= 1'b0;
      end
      if (scan_close) begin
        scan_position <= '0;
        pending_valid <= 1'b0;
      end else if (scan_step) begin
        scan_position <= scan_position + 8'd1;
        pending_valid <= 1'b1;
      end
      egress_release <= scan_close;
    end
    if (scan_step & key_new) begin
      pending_index <= key_index;
    end
  end

  // Unit activity
  assign busy = drain_valid | drain_entry_valid | hold_valid | (bypass_claimed != '0) | (row_complete != '0)
              | read_landing | (skid_count != 3'd0) | out_full | batch_present | (index_count != 3'd0);

  // Overflow checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      egress_hold_overrun: assert (!(hold_load & hold_valid & !write_drain));
      egress_bypass_overflow: assert (!(bypass_push && bypass_count == (BYPASS_POINTER+1)'(BYPASS_DEPTH)));
      egress_bypass_unclaimed: assert (!(bypass_push && bypass_claimed == '0));
      egress_skid_overflow: assert (!(read_landing && skid_count == 3'(SKID_DEPTH)));
    end
  end

endmodule
