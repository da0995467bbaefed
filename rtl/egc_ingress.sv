// Ingress: registers the pins, keeps the batch count, claims a parking slot at each first
// beat and writes the beats into parking in the writer phase through a two-entry skid buffer.
// Batch decisions are made in the cycle after a beat is accepted, and in_ready is computed one
// cycle ahead, so it is held low for a first beat whose batch has no free slot or runs half.
// The key goes to the sort once the lookup's fourth beat is in parking.
module egc_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [31:0]  in_index,
  input  logic [7:0]   in_slot,

  input  logic         in_enable,
  input  logic [7:0]   batch_size,
  input  logic         flush,
  output logic         batch_open,
  output logic         lookup_done,
  output logic         batch_closed,

  input  logic [1:0]   runs_free,
  output logic         open_pulse,
  output logic         open_parity,
  output logic         key_valid,
  output logic [63:0]  key,
  output logic         close,
  output logic [7:0]   close_count,

  input  logic [1:0]   park_free,
  input  logic [6:0]   park_free_slot0,
  input  logic [6:0]   park_free_slot1,
  output logic         park_claim,
  output logic         park_claim_pair,
  output logic [6:0]   park_claim_slot,
  output logic         park_write_valid,
  output logic         park_write_pair,
  output logic [6:0]   park_write_slot,
  output logic [1:0]   park_write_beat,
  output logic [127:0] park_write_data,

  output logic         busy
);

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   beat;
    logic         pair;
    logic [6:0]   park_slot;
    logic [31:0]  index;
    logic [7:0]   slot;
    logic [6:0]   arrival;
  } entry_t;

  // Input register
  logic         stage_valid;
  logic [127:0] stage_data;
  logic [31:0]  stage_index;
  logic [7:0]   stage_slot;
  logic         input_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid & in_ready;
    end
  end

  egc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_ready),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    stage_data <= in_data;
    stage_index <= in_index;
    stage_slot <= in_slot;
  end

  // Batch state
  logic [1:0] stage_beat;
  logic       batch_parity;
  logic       next_parity;
  logic [7:0] batch_limit;
  logic [7:0] batch_count;
  logic       flush_pending;
  logic       flush_q;

  logic [31:0] lookup_index;
  logic [7:0]  lookup_slot;
  logic [6:0]  lookup_park_slot;
  logic [6:0]  lookup_arrival;
  logic        lookup_pair;

  logic       stage_first;
  logic       stage_fourth;
  logic       opening;
  logic       stage_parity;
  logic [6:0] claim_slot;
  logic [7:0] completed;
  logic       stage_close;
  logic       partial_after;
  logic       close_at_once;
  entry_t     stage_entry;

  logic       batch_open_next;
  logic       batch_parity_next;
  logic       next_parity_next;
  logic [7:0] batch_limit_next;
  logic [7:0] batch_count_next;
  logic       flush_pending_next;
  logic [1:0] stage_beat_next;

  always_comb begin
    stage_first = stage_valid & (stage_beat == 2'd0);
    stage_fourth = stage_valid & (stage_beat == 2'd3);
    opening = stage_first & !batch_open;
    stage_parity = opening ? next_parity : batch_parity;
    claim_slot = stage_parity ? park_free_slot1 : park_free_slot0;
    completed = batch_count + 8'd1;
    stage_close = stage_fourth & ((completed == batch_limit) | flush_pending | flush_q);
    stage_beat_next = stage_beat + 2'(stage_valid);
    partial_after = stage_beat_next != 2'd0;

    // A flush at a lookup boundary closes at once, otherwise it waits for the fourth beat.
    // The last fourth beat is then in parking or written in this cycle.
    close_at_once = flush_q & !stage_valid & batch_open & !partial_after;

    stage_entry.data = stage_data;
    stage_entry.beat = stage_beat;
    stage_entry.pair = stage_first ? stage_parity : lookup_pair;
    stage_entry.park_slot = stage_first ? claim_slot : lookup_park_slot;
    stage_entry.index = stage_first ? stage_index : lookup_index;
    stage_entry.slot = stage_first ? stage_slot : lookup_slot;
    stage_entry.arrival = opening ? 7'd0 : (stage_first ? batch_count[6:0] : lookup_arrival);

    batch_open_next = batch_open;
    batch_parity_next = batch_parity;
    next_parity_next = next_parity;
    batch_limit_next = batch_limit;
    batch_count_next = batch_count;
    flush_pending_next = flush_pending;

    if (opening) begin
      batch_open_next = 1'b1;
      batch_parity_next = next_parity;
      next_parity_next = !next_parity;
      batch_limit_next = batch_size;
      batch_count_next = 8'd0;
    end

    if (stage_fourth) begin
      batch_count_next = completed;
    end

    if (flush_q & (batch_open | opening) & partial_after) begin
      flush_pending_next = 1'b1;
    end

    if (stage_close | close_at_once) begin
      batch_open_next = 1'b0;
      flush_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_beat <= '0;
      batch_open <= 1'b0;
      batch_parity <= 1'b0;
      next_parity <= 1'b0;
      batch_limit <= '0;
      batch_count <= '0;
      flush_pending <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      stage_beat <= stage_beat_next;
      batch_open <= batch_open_next;
      batch_parity <= batch_parity_next;
      next_parity <= next_parity_next;
      batch_limit <= batch_limit_next;
      batch_count <= batch_count_next;
      flush_pending <= flush_pending_next;
      flush_q <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_first) begin
      lookup_index <= stage_entry.index;
      lookup_slot <= stage_entry.slot;
      lookup_park_slot <= stage_entry.park_slot;
      lookup_arrival <= stage_entry.arrival;
      lookup_pair <= stage_entry.pair;
    end
  end

  assign park_claim = stage_first;
  assign park_claim_pair = stage_parity;
  assign park_claim_slot = claim_slot;

  // Skid buffer
  // Beats of a lookup alternate in parity just as the phase does, so a held beat is always
  // written in the next cycle and one holding register beside the input register is enough.
  entry_t hold_entry;
  logic   hold_close;
  logic   hold_valid;
  entry_t head_entry;
  logic   head_close;
  logic   head_valid;
  logic   write_now;
  logic   hold_load;
  logic   hold_clk;

  always_comb begin
    head_valid = hold_valid | stage_valid;
    head_entry = hold_valid ? hold_entry : stage_entry;
    head_close = hold_valid ? hold_close : stage_close;
    write_now = head_valid & (phase == head_entry.beat[0]);
    hold_load = stage_valid & (hold_valid | !write_now);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_close <= 1'b0;
    end else begin
      hold_valid <= hold_load;
      if (hold_load) begin
        hold_close <= stage_close;
      end
    end
  end

  egc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_entry <= stage_entry;
  end

  // Parking write
  assign park_write_valid = write_now;
  assign park_write_pair = head_entry.pair;
  assign park_write_slot = head_entry.park_slot;
  assign park_write_beat = head_entry.beat;
  assign park_write_data = head_entry.data;

  // Keys and batch events
  logic write_fourth;

  assign write_fourth = write_now & (head_entry.beat == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
      close <= 1'b0;
      open_pulse <= 1'b0;
      open_parity <= 1'b0;
    end else begin
      key_valid <= write_fourth;
      close <= (write_fourth & head_close) | close_at_once;
      open_pulse <= opening;
      open_parity <= next_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fourth) begin
      key <= {1'b0, head_entry.index, head_entry.slot, head_entry.arrival, head_entry.park_slot, 9'd0};
    end
    if (write_fourth | close_at_once) begin
      close_count <= close_at_once ? batch_count : {1'b0, head_entry.arrival} + 8'd1;
    end
  end

  assign lookup_done = key_valid;
  assign batch_closed = close;

  // Ready for the next cycle
  logic       boundary_next;
  logic       fourth_in_flight;
  logic       joins;
  logic       first_ok;
  logic       ready_next;
  logic       join_pair;

  always_comb begin
    boundary_next = stage_beat_next == 2'd0;
    fourth_in_flight = (stage_beat_next == 2'd3) & in_ready;

    // The next beat to reach the stage may be a first beat. Its batch is predicted from the
    // state after this cycle, and a flush seen now takes effect before it arrives.
    if (boundary_next) begin
      joins = batch_open_next & !flush;
    end else begin
      joins = !(((batch_count_next + 8'd1) == batch_limit_next) | flush_pending_next | flush);
    end
    join_pair = batch_parity_next;
    if (joins) begin
      first_ok = park_free[join_pair];
    end else begin
      first_ok = runs_free[next_parity_next] & park_free[next_parity_next];
    end

    ready_next = in_enable & (first_ok | !(boundary_next | fourth_in_flight));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  assign busy = stage_valid | hold_valid | (stage_beat != 2'd0) | key_valid | close;

  // Held beat always leaves in the next cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      ingress_hold_written: assert (!hold_valid | write_now);
      ingress_claim_free: assert (!(park_claim & !park_free[park_claim_pair]));
    end
  end

endmodule
