// A mutant of the sort against the frozen sort. The register block and the ingress in front are shared,
// and the list readers downstream are free.
module sort_miter (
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
  input logic [1:0]   park_free_free,
  input logic [6:0]   park_free_slot0_free,
  input logic [6:0]   park_free_slot1_free,
  input logic         sorted_ready_free,
  input logic         gather_list_read_valid_free,
  input logic [5:0]   gather_list_read_address_free,
  input logic         egress_list_read_valid_free,
  input logic [5:0]   egress_list_read_address_free,
  input logic         gather_release_free,
  input logic         egress_release_free
);

  // Registered inputs
  logic         rst = 1'b1;  // reset from the first cycle on
  logic         request;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_data;
  logic         in_valid;
  logic [127:0] in_data;
  logic [31:0]  in_index;
  logic [7:0]   in_slot;
  logic [1:0]   park_free;
  logic [6:0]   park_free_slot0;
  logic [6:0]   park_free_slot1;
  logic         sorted_ready;
  logic         gather_list_read_valid;
  logic [5:0]   gather_list_read_address;
  logic         egress_list_read_valid;
  logic [5:0]   egress_list_read_address;
  logic         gather_release;
  logic         egress_release;
  logic         started;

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
    park_free <= park_free_free;
    park_free_slot0 <= park_free_slot0_free;
    park_free_slot1 <= park_free_slot1_free;
    sorted_ready <= sorted_ready_free;
    gather_list_read_valid <= gather_list_read_valid_free;
    gather_list_read_address <= gather_list_read_address_free;
    egress_list_read_valid <= egress_list_read_valid_free;
    egress_list_read_address <= egress_list_read_address_free;
    gather_release <= gather_release_free;
    egress_release <= egress_release_free;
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

  // Outputs of the two copies
  typedef struct packed {
    logic [1:0]   runs_free;
    logic         sorted_valid;
    logic [7:0]   sorted_count;
    logic         sorted_parity;
    logic         gather_list_read_ready;
    logic         gather_list_data_valid;
    logic         egress_list_read_ready;
    logic         egress_list_data_valid;
    logic [255:0] list_read_data;
    logic         busy;
  } outputs_t;

  outputs_t frozen;
  outputs_t mutant;

  // Register block and ingress
  logic         acknowledge;
  logic [31:0]  read_data;
  logic         flush;
  logic         in_enable;
  logic         out_enable;
  logic [7:0]   batch_size;
  logic         in_ready;
  logic         batch_open;
  logic         lookup_done;
  logic         batch_closed;
  logic         open_pulse;
  logic         open_parity;
  logic         key_valid;
  logic [63:0]  key;
  logic         close;
  logic [7:0]   close_count;
  logic         park_claim;
  logic         park_claim_pair;
  logic [6:0]   park_claim_slot;
  logic         park_write_valid;
  logic         park_write_pair;
  logic [6:0]   park_write_slot;
  logic [1:0]   park_write_beat;
  logic [127:0] park_write_data;
  logic         ingress_busy;

  egc_regs u_regs (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .request (request), .access_write (access_write), .access_address (access_address), .access_data (access_data),
    .acknowledge (acknowledge), .read_data (read_data),
    .flush (flush), .in_enable (in_enable), .out_enable (out_enable), .batch_size (batch_size),
    .lookup_done (lookup_done), .row_sent (1'b0), .batch_closed (batch_closed), .batch_open (batch_open),
    .busy (ingress_busy)
  );

  egc_ingress u_ingress (
    .clk (clk), .rst (rst), .scan_en (1'b0), .phase (phase),
    .in_valid (in_valid), .in_ready (in_ready), .in_data (in_data), .in_index (in_index), .in_slot (in_slot),
    .in_enable (in_enable), .batch_size (batch_size), .flush (flush),
    .batch_open (batch_open), .lookup_done (lookup_done), .batch_closed (batch_closed),
    .runs_free (frozen.runs_free), .open_pulse (open_pulse), .open_parity (open_parity),
    .key_valid (key_valid), .key (key), .close (close), .close_count (close_count),
    .park_free (park_free), .park_free_slot0 (park_free_slot0), .park_free_slot1 (park_free_slot1),
    .park_claim (park_claim), .park_claim_pair (park_claim_pair), .park_claim_slot (park_claim_slot),
    .park_write_valid (park_write_valid), .park_write_pair (park_write_pair), .park_write_slot (park_write_slot),
    .park_write_beat (park_write_beat), .park_write_data (park_write_data), .busy (ingress_busy)
  );

  // Two copies
  egc_sort u_frozen (
    .clk (clk), .rst (rst), .phase (phase),
    .key_valid (key_valid), .key (key), .close (close), .close_count (close_count),
    .open_pulse (open_pulse), .open_parity (open_parity), .runs_free (frozen.runs_free),
    .sorted_valid (frozen.sorted_valid), .sorted_count (frozen.sorted_count), .sorted_parity (frozen.sorted_parity),
    .sorted_ready (sorted_ready),
    .gather_list_read_valid (gather_list_read_valid), .gather_list_read_address (gather_list_read_address),
    .gather_list_read_ready (frozen.gather_list_read_ready), .gather_list_data_valid (frozen.gather_list_data_valid),
    .egress_list_read_valid (egress_list_read_valid), .egress_list_read_address (egress_list_read_address),
    .egress_list_read_ready (frozen.egress_list_read_ready), .egress_list_data_valid (frozen.egress_list_data_valid),
    .list_read_data (frozen.list_read_data),
    .gather_release (gather_release), .egress_release (egress_release), .busy (frozen.busy)
  );

  egc_sort_mutant u_mutant (
    .clk (clk), .rst (rst), .phase (phase),
    .key_valid (key_valid), .key (key), .close (close), .close_count (close_count),
    .open_pulse (open_pulse), .open_parity (open_parity), .runs_free (mutant.runs_free),
    .sorted_valid (mutant.sorted_valid), .sorted_count (mutant.sorted_count), .sorted_parity (mutant.sorted_parity),
    .sorted_ready (sorted_ready),
    .gather_list_read_valid (gather_list_read_valid), .gather_list_read_address (gather_list_read_address),
    .gather_list_read_ready (mutant.gather_list_read_ready), .gather_list_data_valid (mutant.gather_list_data_valid),
    .egress_list_read_valid (egress_list_read_valid), .egress_list_read_address (egress_list_read_address),
    .egress_list_read_ready (mutant.egress_list_read_ready), .egress_list_data_valid (mutant.egress_list_data_valid),
    .list_read_data (mutant.list_read_data),
    .gather_release (gather_release), .egress_release (egress_release), .busy (mutant.busy)
  );

  // Macros: the same data in both copies. Reads have no side effect, so a read in one copy alone
  // is allowed, while writes and reads made by both must match.
  assign u_mutant.u_runs0.u_macro.free_data = u_frozen.u_runs0.u_macro.free_data;
  assign u_mutant.u_runs1.u_macro.free_data = u_frozen.u_runs1.u_macro.free_data;

  typedef struct packed {
    logic         enable;
    logic         write;
    logic [5:0]   address;
    logic [255:0] write_data;
  } access_t;

  access_t [1:0] frozen_access;
  access_t [1:0] mutant_access;
  logic    [1:0] writes_equal;
  logic    [1:0] reads_equal;

  always_comb begin
    frozen_access[0] = {u_frozen.u_runs0.enable, u_frozen.u_runs0.write, u_frozen.u_runs0.address,
                        u_frozen.u_runs0.write_data};
    frozen_access[1] = {u_frozen.u_runs1.enable, u_frozen.u_runs1.write, u_frozen.u_runs1.address,
                        u_frozen.u_runs1.write_data};
    mutant_access[0] = {u_mutant.u_runs0.enable, u_mutant.u_runs0.write, u_mutant.u_runs0.address,
                        u_mutant.u_runs0.write_data};
    mutant_access[1] = {u_mutant.u_runs1.enable, u_mutant.u_runs1.write, u_mutant.u_runs1.address,
                        u_mutant.u_runs1.write_data};

    for (int m = 0; m < 2; m++) begin
      writes_equal[m] = (frozen_access[m].enable & frozen_access[m].write)
                        == (mutant_access[m].enable & mutant_access[m].write);
      if (frozen_access[m].enable & frozen_access[m].write) begin
        writes_equal[m] &= (frozen_access[m].address == mutant_access[m].address)
                           & (frozen_access[m].write_data == mutant_access[m].write_data);
      end
      reads_equal[m] = 1'b1;
      if (frozen_access[m].enable & mutant_access[m].enable) begin
        reads_equal[m] = frozen_access[m].address == mutant_access[m].address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      outputs_equal: assert (frozen == mutant);
      macros_equal: assert ((writes_equal & reads_equal) == 2'b11);
    end
  end

endmodule
