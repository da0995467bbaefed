// The busy harness at LANES = 2: the register block and the gather take LANES from the package
module busy_harness (
  input logic         clk,
  input logic         rst_free,
  input logic         request_free,
  input logic         access_write_free,
  input logic [15:0]  access_address_free,
  input logic [31:0]  access_data_free,
  input logic         in_valid_free,
  input logic [127:0] in_data_free,
  input logic [31:0]  in_index_free,
  input logic [7:0]   in_slot_free,
  input logic         egress_list_read_valid_free,
  input logic [5:0]   egress_list_read_address_free,
  input logic         egress_release_free,
  input logic         egress_batch_ready_free,
  input logic [1:0]   slot_ready_free,
  input logic         bypass_credit_free,
  input logic         row_freed_free,
  input logic         row_sent_free
);

  // Registered inputs
  logic         rst = 1'b1;  // reset from the first cycle on
  logic         started;
  logic         request;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_data;
  logic         in_valid;
  logic [127:0] in_data;
  logic [31:0]  in_index;
  logic [7:0]   in_slot;
  logic         egress_list_read_valid;
  logic [5:0]   egress_list_read_address;
  logic         egress_release;
  logic         egress_batch_ready;
  logic [1:0]   slot_ready;
  logic         bypass_credit;
  logic         row_freed;
  logic         row_sent;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst <= rst_free | !started;
    request <= request_free;
    access_write <= access_write_free;
    access_address <= access_address_free;
    access_data <= access_data_free;
    in_valid <= in_valid_free;
    in_data <= in_data_free;
    in_index <= in_index_free;
    in_slot <= in_slot_free;
    egress_list_read_valid <= egress_list_read_valid_free;
    egress_list_read_address <= egress_list_read_address_free;
    egress_release <= egress_release_free;
    egress_batch_ready <= egress_batch_ready_free;
    slot_ready <= slot_ready_free;
    bypass_credit <= bypass_credit_free;
    row_freed <= row_freed_free;
    row_sent <= row_sent_free;
  end

  // Phase as the top drives it
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Register block
  logic        acknowledge;
  logic [31:0] read_data;
  logic        flush;
  logic        in_enable;
  logic        out_enable;
  logic [7:0]  batch_size;
  logic        lookup_done;
  logic        batch_closed;
  logic        batch_open;
  logic        busy;

  egc_regs #(.LANES (egc_config_pkg::LANES)) u_regs (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .request (request), .access_write (access_write), .access_address (access_address), .access_data (access_data),
    .acknowledge (acknowledge), .read_data (read_data),
    .flush (flush), .in_enable (in_enable), .out_enable (out_enable), .batch_size (batch_size),
    .lookup_done (lookup_done), .row_sent (row_sent), .batch_closed (batch_closed), .batch_open (batch_open),
    .busy (busy)
  );

  // Ingress and parking
  logic         in_ready;
  logic [1:0]   runs_free;
  logic         open_pulse;
  logic         open_parity;
  logic         key_valid;
  logic [63:0]  key;
  logic         close;
  logic [7:0]   close_count;
  logic [1:0]   park_free;
  logic [6:0]   park_free_slot0;
  logic [6:0]   park_free_slot1;
  logic         park_claim;
  logic         park_claim_pair;
  logic [6:0]   park_claim_slot;
  logic         park_write_valid;
  logic         park_write_pair;
  logic [6:0]   park_write_slot;
  logic [1:0]   park_write_beat;
  logic [127:0] park_write_data;
  logic         park_read_valid;
  logic         park_read_pair;
  logic [6:0]   park_read_slot;
  logic [1:0]   park_read_beat;
  logic [127:0] park_read_data;
  logic         ingress_busy;
  logic         park_busy;

  egc_ingress u_ingress (
    .clk (clk), .rst (rst), .scan_en (1'b0), .phase (phase),
    .in_valid (in_valid), .in_ready (in_ready), .in_data (in_data), .in_index (in_index), .in_slot (in_slot),
    .in_enable (in_enable), .batch_size (batch_size), .flush (flush),
    .batch_open (batch_open), .lookup_done (lookup_done), .batch_closed (batch_closed),
    .runs_free (runs_free), .open_pulse (open_pulse), .open_parity (open_parity),
    .key_valid (key_valid), .key (key), .close (close), .close_count (close_count),
    .park_free (park_free), .park_free_slot0 (park_free_slot0), .park_free_slot1 (park_free_slot1),
    .park_claim (park_claim), .park_claim_pair (park_claim_pair), .park_claim_slot (park_claim_slot),
    .park_write_valid (park_write_valid), .park_write_pair (park_write_pair), .park_write_slot (park_write_slot),
    .park_write_beat (park_write_beat), .park_write_data (park_write_data), .busy (ingress_busy)
  );

  egc_park u_park (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .park_free (park_free), .park_free_slot0 (park_free_slot0), .park_free_slot1 (park_free_slot1),
    .park_claim (park_claim), .park_claim_pair (park_claim_pair), .park_claim_slot (park_claim_slot),
    .park_write_valid (park_write_valid), .park_write_pair (park_write_pair), .park_write_slot (park_write_slot),
    .park_write_beat (park_write_beat), .park_write_data (park_write_data),
    .park_read_valid (park_read_valid), .park_read_pair (park_read_pair), .park_read_slot (park_read_slot),
    .park_read_beat (park_read_beat), .park_read_data (park_read_data), .busy (park_busy)
  );

  // Sort
  logic         sorted_valid;
  logic [7:0]   sorted_count;
  logic         sorted_parity;
  logic         sorted_ready;
  logic         gather_list_read_valid;
  logic [5:0]   gather_list_read_address;
  logic         gather_list_read_ready;
  logic         gather_list_data_valid;
  logic         egress_list_read_ready;
  logic         egress_list_data_valid;
  logic [255:0] list_read_data;
  logic         gather_release;
  logic         sort_busy;

  egc_sort u_sort (
    .clk (clk), .rst (rst), .phase (phase),
    .key_valid (key_valid), .key (key), .close (close), .close_count (close_count),
    .open_pulse (open_pulse), .open_parity (open_parity), .runs_free (runs_free),
    .sorted_valid (sorted_valid), .sorted_count (sorted_count), .sorted_parity (sorted_parity),
    .sorted_ready (sorted_ready),
    .gather_list_read_valid (gather_list_read_valid), .gather_list_read_address (gather_list_read_address),
    .gather_list_read_ready (gather_list_read_ready), .gather_list_data_valid (gather_list_data_valid),
    .egress_list_read_valid (egress_list_read_valid), .egress_list_read_address (egress_list_read_address),
    .egress_list_read_ready (egress_list_read_ready), .egress_list_data_valid (egress_list_data_valid),
    .list_read_data (list_read_data),
    .gather_release (gather_release), .egress_release (egress_release), .busy (sort_busy)
  );

  // Gather
  logic         egress_batch_valid;
  logic [7:0]   egress_batch_count;
  logic         egress_batch_parity;
  logic         bypass_reserve;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_index;
  logic         beat_slot;
  logic         beat_first;
  logic         beat_last;
  logic         beat_bypass;
  logic [6:0]   beat_row;
  logic         gather_busy;

  egc_gather #(.LANES (egc_config_pkg::LANES)) u_gather (
    .clk (clk), .rst (rst), .scan_en (1'b0), .phase (phase),
    .sorted_valid (sorted_valid), .sorted_count (sorted_count), .sorted_parity (sorted_parity),
    .sorted_ready (sorted_ready),
    .gather_list_read_valid (gather_list_read_valid), .gather_list_read_address (gather_list_read_address),
    .gather_list_read_ready (gather_list_read_ready), .gather_list_data_valid (gather_list_data_valid),
    .list_read_data (list_read_data), .gather_release (gather_release),
    .egress_batch_valid (egress_batch_valid), .egress_batch_count (egress_batch_count),
    .egress_batch_parity (egress_batch_parity), .egress_batch_ready (egress_batch_ready),
    .park_read_valid (park_read_valid), .park_read_pair (park_read_pair), .park_read_slot (park_read_slot),
    .park_read_beat (park_read_beat), .park_read_data (park_read_data),
    .slot_ready (slot_ready), .bypass_credit (bypass_credit), .bypass_reserve (bypass_reserve),
    .row_freed (row_freed),
    .beat_valid (beat_valid), .beat_data (beat_data), .beat_index (beat_index), .beat_slot (beat_slot),
    .beat_first (beat_first), .beat_last (beat_last), .beat_bypass (beat_bypass), .beat_row (beat_row),
    .busy (gather_busy)
  );

  // The acc and egress busy flags are left out of the OR, which only makes the check stronger
  assign busy = ingress_busy | park_busy | sort_busy | gather_busy;

endmodule
