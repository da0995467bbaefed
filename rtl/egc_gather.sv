// Gather: reads each sorted list a word at a time into a small key queue, marking every key
// as it enters with first (index differs from the key before) and last (index differs from
// the key after). It then issues lookups in order, a new segment only with a free ring row and
// either a bypass credit (one lookup) or a ready accumulator slot, and reads their four beats
// from parking in the reader phase onto the registered beat bus.
module egc_gather #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase,

  input  logic         sorted_valid,
  input  logic [7:0]   sorted_count,
  input  logic         sorted_parity,
  output logic         sorted_ready,

  output logic         gather_list_read_valid,
  output logic [5:0]   gather_list_read_address,
  input  logic         gather_list_read_ready,
  input  logic         gather_list_data_valid,
  input  logic [255:0] list_read_data,
  output logic         gather_release,

  output logic         egress_batch_valid,
  output logic [7:0]   egress_batch_count,
  output logic         egress_batch_parity,
  input  logic         egress_batch_ready,

  output logic         park_read_valid,
  output logic         park_read_pair,
  output logic [6:0]   park_read_slot,
  output logic [1:0]   park_read_beat,
  input  logic [127:0] park_read_data,

  input  logic [1:0]   slot_ready,
  input  logic         bypass_credit,
  output logic         bypass_reserve,
  input  logic         row_freed,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [1:0]   beat_index,
  output logic         beat_slot,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_bypass,
  output logic [6:0]   beat_row,

  output logic         busy
);

  localparam int DEPTH = 8;
  localparam int STEPS = 16 / LANES;

  // Descriptor
  logic       list_active;
  logic       list_parity;
  logic [7:0] list_count;
  logic [5:0] list_words;
  logic [5:0] request_word;
  logic [5:0] arrive_word;
  logic [1:0] in_flight;
  logic       take_list;
  logic       last_arrival;

  assign sorted_ready = !list_active & !egress_batch_valid;
  assign take_list = sorted_valid & sorted_ready;
  assign last_arrival = gather_list_data_valid & (arrive_word == list_words - 6'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      list_active <= 1'b0;
      egress_batch_valid <= 1'b0;
      gather_release <= 1'b0;
    end else begin
      gather_release <= last_arrival;
      if (take_list) begin
        list_active <= 1'b1;
      end else if (last_arrival) begin
        list_active <= 1'b0;
      end
      if (take_list) begin
        egress_batch_valid <= 1'b1;
      end else if (egress_batch_ready) begin
        egress_batch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_list) begin
      list_parity <= sorted_parity;
      list_count <= sorted_count;
      list_words <= 6'((sorted_count + 8'd3) >> 2);
      egress_batch_count <= sorted_count;
      egress_batch_parity <= sorted_parity;
    end
  end

  // List word requests
  logic [3:0] queue_count;
  logic       granted;
  logic       request_next;
  logic [5:0] outstanding;

  assign granted = gather_list_read_valid & gather_list_read_ready;
  assign outstanding = 6'(in_flight) + 6'(gather_list_read_valid);

  // Ask for a word only when the queue can take it along with every word already asked for
  assign request_next = list_active & !(gather_list_read_valid & !granted) & (request_word != list_words)
                      & ((6'(queue_count) + (outstanding << 2) + 6'd4) <= 6'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_list_read_valid <= 1'b0;
      in_flight <= '0;
      request_word <= '0;
      arrive_word <= '0;
    end else begin
      if (request_next) begin
        gather_list_read_valid <= 1'b1;
      end else if (granted) begin
        gather_list_read_valid <= 1'b0;
      end
      in_flight <= in_flight + 2'(granted) - 2'(gather_list_data_valid);
      if (take_list) begin
        request_word <= '0;
      end else if (request_next) begin
        request_word <= request_word + 6'd1;
      end
      if (take_list) begin
        arrive_word <= '0;
      end else if (gather_list_data_valid) begin
        arrive_word <= arrive_word + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_next) begin
      gather_list_read_address <= {list_parity, request_word[4:0]};
    end
  end

  // Key marking
  logic [31:0] word_index [4];
  logic [6:0]  word_park [4];
  logic [3:0]  word_first;
  logic [3:0]  word_last;
  logic [7:0]  remaining;
  logic [2:0]  word_keys;
  logic        final_word;
  logic [31:0] held_index;
  logic        tail_pending;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_index[j] = list_read_data[64*j+31 +: 32];
      word_park[j] = list_read_data[64*j+9 +: 7];
    end
    remaining = list_count - {arrive_word, 2'b00};
    final_word = remaining <= 8'd4;
    word_keys = final_word ? remaining[2:0] : 3'd4;
    word_first[0] = (arrive_word == 6'd0) | (word_index[0] != held_index);
    for (int j = 1; j < 4; j++) begin
      word_first[j] = word_index[j] != word_index[j-1];
    end
    for (int j = 0; j < 3; j++) begin
      word_last[j] = (3'(j + 1) == word_keys) | (word_index[j] != word_index[j+1]);
    end
    word_last[3] = 1'b1;
  end

  // Key queue
  logic [6:0] queue_park [DEPTH];
  logic       queue_pair [DEPTH];
  logic       queue_first [DEPTH];
  logic       queue_last [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       head_ready;
  logic       start;

  assign head_ready = (queue_count != 4'd0) & !((queue_count == 4'd1) & tail_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      tail_pending <= 1'b0;
    end else begin
      if (gather_list_data_valid) begin
        write_pointer <= write_pointer + word_keys;
        tail_pending <= !final_word;
      end
      read_pointer <= read_pointer + 3'(start);
      queue_count <= queue_count + (gather_list_data_valid ? 4'(word_keys) : 4'd0) - 4'(start);
    end
  end

  always_ff @(posedge clk) begin
    if (gather_list_data_valid) begin
      held_index <= word_index[3];
      if (tail_pending) begin
        queue_last[write_pointer - 3'd1] <= word_first[0];
      end
      for (int j = 0; j < 4; j++) begin
        if (3'(j) < word_keys) begin
          queue_park[write_pointer + 3'(j)] <= word_park[j];
          queue_pair[write_pointer + 3'(j)] <= list_parity;
          queue_first[write_pointer + 3'(j)] <= word_first[j];
          queue_last[write_pointer + 3'(j)] <= word_last[j];
        end
      end
    end
  end

  // Segment decision
  logic       head_first;
  logic       head_last;
  logic       head_single;
  logic       next_slot;
  logic [7:0] rows_free;
  logic [6:0] next_row;
  logic       credit_ok;
  logic       engine_free;
  logic       active;
  logic [2:0] step;

  assign head_first = queue_first[read_pointer];
  assign head_last = queue_last[read_pointer];
  assign head_single = head_first & head_last;
  assign credit_ok = !head_first
                   | ((rows_free != 8'd0) & (head_single ? bypass_credit : slot_ready[next_slot]));
  assign engine_free = !active | (step == 3'(STEPS - 1));

  // Beat 0 must be read with phase 1, so a lookup starts only after a phase 0 cycle
  assign start = engine_free & !phase & head_ready & credit_ok;

  logic       look_pair;
  logic [6:0] look_park;
  logic       look_slot;
  logic [6:0] look_row;
  logic       look_first;
  logic       look_last;
  logic       look_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= '0;
      next_slot <= 1'b0;
      next_row <= '0;
      rows_free <= 8'd128;
      bypass_reserve <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        step <= '0;
      end else if (engine_free) begin
        active <= 1'b0;
      end else begin
        step <= step + 3'd1;
      end
      if (start & head_first) begin
        next_row <= next_row + 7'd1;
      end
      if (start & head_first & !head_single) begin
        next_slot <= !next_slot;
      end
      rows_free <= rows_free - 8'(start & head_first) + 8'(row_freed);
      bypass_reserve <= start & head_single;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      look_pair <= queue_pair[read_pointer];
      look_park <= queue_park[read_pointer];
      look_first <= head_first & !head_single;
      look_last <= head_last & !head_single;
      look_bypass <= head_single;
    end
    if (start & head_first) begin
      look_row <= next_row;
    end
    if (start & head_first & !head_single) begin
      look_slot <= next_slot;
    end
  end

  // Parking reads
  logic       read_step;
  logic [1:0] read_beat;

  always_comb begin
    if (LANES == 4) begin
      read_step = 1'b1;
      read_beat = step[1:0];
    end else begin
      read_step = (step == 3'd0) | (step == 3'd3) | (step == 3'd4) | (step == 3'd7);
      read_beat = {step[2], step[1] | step[0]};
    end
  end

  assign park_read_valid = active & read_step;
  assign park_read_pair = look_pair;
  assign park_read_slot = look_park;
  assign park_read_beat = read_beat;

  // Beat tags follow the read until its data is back
  typedef struct packed {
    logic       valid;
    logic [1:0] beat;
    logic       slot;
    logic       first;
    logic       last;
    logic       bypass;
    logic [6:0] row;
  } tag_t;

  tag_t read_tag;
  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  tag_t load_tag;
  logic load;

  always_comb begin
    read_tag.valid = park_read_valid;
    read_tag.beat = read_beat;
    read_tag.slot = look_slot;
    read_tag.first = look_first;
    read_tag.last = look_last;
    read_tag.bypass = look_bypass;
    read_tag.row = look_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
    end else begin
      tag1 <= read_tag;
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // At LANES = 2 even beats wait one more cycle in the data register, which spaces the
  // beats two cycles apart although the reads of a lookup fall at steps 0, 3, 4 and 7.
  always_comb begin
    if (LANES == 4) begin
      load_tag = tag2;
    end else if (tag2.valid & tag2.beat[0]) begin
      load_tag = tag2;
    end else if (tag3.valid & !tag3.beat[0]) begin
      load_tag = tag3;
    end else begin
      load_tag = '0;
    end
    load = load_tag.valid;
  end

  // Beat bus
  logic data_clk;

  egc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= park_read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_index <= load_tag.beat;
      beat_slot <= load_tag.slot;
      beat_first <= load_tag.first;
      beat_last <= load_tag.last;
      beat_bypass <= load_tag.bypass;
      beat_row <= load_tag.row;
    end
  end

  assign busy = list_active | egress_batch_valid | gather_list_read_valid | (in_flight != 2'd0)
              | (queue_count != 4'd0) | active | tag1.valid | tag2.valid | tag3.valid | beat_valid;

  // Credit and queue limits
  always_ff @(posedge clk) begin
    if (!rst) begin
      gather_queue_overflow: assert (32'(queue_count) + (gather_list_data_valid ? 32'(word_keys) : 0) <= DEPTH);
      gather_rows_limit: assert (rows_free <= 8'd128);
    end
  end

endmodule
