// Formal model of the 256x128 macro. Each access returns free data, which a miter passes to its
// two copies, and the miter proves that both copies access each macro alike.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] free_data;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= free_data;
    end
  end

endmodule
