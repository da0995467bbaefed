// Embedding-gradient coalescer. Lookups land in parking, their keys are sorted per batch of up to 128,
// and the gather steers each run of equal row indices either through the two reduction pipes and the
// accumulator file or straight to the egress, which rounds, stages and streams one row per index.
// Everything runs on core_clk except the register port, which crosses from cfg_clk into u_regs.
module egc #(
  parameter int LANES = egc_config_pkg::LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [31:0]  in_index,
  input  logic [7:0]   in_slot,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [31:0]  out_index,
  output logic [1:0]   out_beat,
  output logic         out_batch_end,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reset synchronizers
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic core_reset;
  logic cfg_reset;

  egc_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  egc_sync u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_sync_n)
  );

  assign core_reset = ~core_rst_sync_n;
  assign cfg_reset  = ~cfg_rst_sync_n;

  // SRAM access phase
  logic phase;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Register port and core registers
  logic        request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        acknowledge;
  logic [31:0] register_read_data;
  logic        flush;
  logic        in_enable;
  logic        out_enable;
  logic [7:0]  batch_size;
  logic        lookup_done;
  logic        row_sent;
  logic        batch_closed;
  logic        batch_open;
  logic        busy;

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
    .read_data      (register_read_data)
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
    .read_data      (register_read_data),
    .flush          (flush),
    .in_enable      (in_enable),
    .out_enable     (out_enable),
    .batch_size     (batch_size),
    .lookup_done    (lookup_done),
    .row_sent       (row_sent),
    .batch_closed   (batch_closed),
    .batch_open     (batch_open),
    .busy           (busy)
  );

  // Ingress and parking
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
    .clk              (core_clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .phase            (phase),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_index         (in_index),
    .in_slot          (in_slot),
    .in_enable        (in_enable),
    .batch_size       (batch_size),
    .flush            (flush),
    .batch_open       (batch_open),
    .lookup_done      (lookup_done),
    .batch_closed     (batch_closed),
    .runs_free        (runs_free),
    .open_pulse       (open_pulse),
    .open_parity      (open_parity),
    .key_valid        (key_valid),
    .key              (key),
    .close            (close),
    .close_count      (close_count),
    .park_free        (park_free),
    .park_free_slot0  (park_free_slot0),
    .park_free_slot1  (park_free_slot1),
    .park_claim       (park_claim),
    .park_claim_pair  (park_claim_pair),
    .park_claim_slot  (park_claim_slot),
    .park_write_valid (park_write_valid),
    .park_write_pair  (park_write_pair),
    .park_write_slot  (park_write_slot),
    .park_write_beat  (park_write_beat),
    .park_write_data  (park_write_data),
    .busy             (ingress_busy)
  );

  egc_park u_park (
    .clk              (core_clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .park_free        (park_free),
    .park_free_slot0  (park_free_slot0),
    .park_free_slot1  (park_free_slot1),
    .park_claim       (park_claim),
    .park_claim_pair  (park_claim_pair),
    .park_claim_slot  (park_claim_slot),
    .park_write_valid (park_write_valid),
    .park_write_pair  (park_write_pair),
    .park_write_slot  (park_write_slot),
    .park_write_beat  (park_write_beat),
    .park_write_data  (park_write_data),
    .park_read_valid  (park_read_valid),
    .park_read_pair   (park_read_pair),
    .park_read_slot   (park_read_slot),
    .park_read_beat   (park_read_beat),
    .park_read_data   (park_read_data),
    .busy             (park_busy)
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
  logic         egress_list_read_valid;
  logic [5:0]   egress_list_read_address;
  logic         egress_list_read_ready;
  logic         egress_list_data_valid;
  logic [255:0] list_read_data;
  logic         gather_release;
  logic         egress_release;
  logic         sort_busy;

  egc_sort u_sort (
    .clk                      (core_clk),
    .rst                      (core_reset),
    .phase                    (phase),
    .key_valid                (key_valid),
    .key                      (key),
    .close                    (close),
    .close_count              (close_count),
    .open_pulse               (open_pulse),
    .open_parity              (open_parity),
    .runs_free                (runs_free),
    .sorted_valid             (sorted_valid),
    .sorted_count             (sorted_count),
    .sorted_parity            (sorted_parity),
    .sorted_ready             (sorted_ready),
    .gather_list_read_valid   (gather_list_read_valid),
    .gather_list_read_address (gather_list_read_address),
    .gather_list_read_ready   (gather_list_read_ready),
    .gather_list_data_valid   (gather_list_data_valid),
    .egress_list_read_valid   (egress_list_read_valid),
    .egress_list_read_address (egress_list_read_address),
    .egress_list_read_ready   (egress_list_read_ready),
    .egress_list_data_valid   (egress_list_data_valid),
    .list_read_data           (list_read_data),
    .gather_release           (gather_release),
    .egress_release           (egress_release),
    .busy                     (sort_busy)
  );

  // Gather and beat bus
  logic         egress_batch_valid;
  logic [7:0]   egress_batch_count;
  logic         egress_batch_parity;
  logic         egress_batch_ready;
  logic [1:0]   slot_ready;
  logic         bypass_credit;
  logic         bypass_reserve;
  logic         row_freed;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_index;
  logic         beat_slot;
  logic         beat_first;
  logic         beat_last;
  logic         beat_bypass;
  logic [6:0]   beat_row;
  logic         gather_busy;

  egc_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk                      (core_clk),
    .rst                      (core_reset),
    .scan_en                  (scan_en),
    .phase                    (phase),
    .sorted_valid             (sorted_valid),
    .sorted_count             (sorted_count),
    .sorted_parity            (sorted_parity),
    .sorted_ready             (sorted_ready),
    .gather_list_read_valid   (gather_list_read_valid),
    .gather_list_read_address (gather_list_read_address),
    .gather_list_read_ready   (gather_list_read_ready),
    .gather_list_data_valid   (gather_list_data_valid),
    .list_read_data           (list_read_data),
    .gather_release           (gather_release),
    .egress_batch_valid       (egress_batch_valid),
    .egress_batch_count       (egress_batch_count),
    .egress_batch_parity      (egress_batch_parity),
    .egress_batch_ready       (egress_batch_ready),
    .park_read_valid          (park_read_valid),
    .park_read_pair           (park_read_pair),
    .park_read_slot           (park_read_slot),
    .park_read_beat           (park_read_beat),
    .park_read_data           (park_read_data),
    .slot_ready               (slot_ready),
    .bypass_credit            (bypass_credit),
    .bypass_reserve           (bypass_reserve),
    .row_freed                (row_freed),
    .beat_valid               (beat_valid),
    .beat_data                (beat_data),
    .beat_index               (beat_index),
    .beat_slot                (beat_slot),
    .beat_first               (beat_first),
    .beat_last                (beat_last),
    .beat_bypass              (beat_bypass),
    .beat_row                 (beat_row),
    .busy                     (gather_busy)
  );

  // Reduction pipes and accumulator file
  logic [2:0]   read0_entry;
  logic [127:0] read0_data;
  logic [1:0]   write0_enable;
  logic [2:0]   write0_entry;
  logic [127:0] write0_data;
  logic [2:0]   read1_entry;
  logic [127:0] read1_data;
  logic [1:0]   write1_enable;
  logic [2:0]   write1_entry;
  logic [127:0] write1_data;
  logic         drain_valid;
  logic         drain_pipe;
  logic [1:0]   drain_beat;
  logic [6:0]   drain_row;
  logic [127:0] drain_bank0;
  logic [127:0] drain_bank1;
  logic         acc_busy;

  egc_pipe #(
    .LANES (LANES),
    .PIPE  (0)
  ) u_pipe0 (
    .clk          (core_clk),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_index   (beat_index),
    .beat_slot    (beat_slot),
    .beat_first   (beat_first),
    .beat_bypass  (beat_bypass),
    .read_entry   (read0_entry),
    .read_data    (read0_data),
    .write_enable (write0_enable),
    .write_entry  (write0_entry),
    .write_data   (write0_data)
  );

  egc_pipe #(
    .LANES (LANES),
    .PIPE  (1)
  ) u_pipe1 (
    .clk          (core_clk),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_index   (beat_index),
    .beat_slot    (beat_slot),
    .beat_first   (beat_first),
    .beat_bypass  (beat_bypass),
    .read_entry   (read1_entry),
    .read_data    (read1_data),
    .write_enable (write1_enable),
    .write_entry  (write1_entry),
    .write_data   (write1_data)
  );

  egc_acc #(
    .LANES (LANES)
  ) u_acc (
    .clk           (core_clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_slot     (beat_slot),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_bypass   (beat_bypass),
    .beat_row      (beat_row),
    .read0_entry   (read0_entry),
    .read0_data    (read0_data),
    .read1_entry   (read1_entry),
    .read1_data    (read1_data),
    .write0_enable (write0_enable),
    .write0_entry  (write0_entry),
    .write0_data   (write0_data),
    .write1_enable (write1_enable),
    .write1_entry  (write1_entry),
    .write1_data   (write1_data),
    .slot_ready    (slot_ready),
    .drain_valid   (drain_valid),
    .drain_pipe    (drain_pipe),
    .drain_beat    (drain_beat),
    .drain_row     (drain_row),
    .drain_bank0   (drain_bank0),
    .drain_bank1   (drain_bank1),
    .busy          (acc_busy)
  );

  // Egress
  logic egress_busy;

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

  assign busy = ingress_busy | park_busy | sort_busy | gather_busy | acc_busy | egress_busy;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
