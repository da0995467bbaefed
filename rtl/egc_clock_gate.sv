// Clock gate with test enable; reset opens it so gated flops see their reset
module egc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_request;

  assign open_request = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
