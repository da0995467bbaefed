// Formal model of the 64x256 macro. Each access returns free data, which a miter passes to its
// two copies, and the miter proves that both copies access each macro alike.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] free_data;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= free_data;
    end
  end

endmodule
