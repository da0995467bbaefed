// FP32 to BF16, round to nearest even, NaN made canonical
module egc_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic is_nan;
  logic guard;
  logic sticky;
  logic round_up;

  assign is_nan = (value[30:23] == 8'hFF) & (value[22:0] != 23'd0);
  assign guard = value[15];
  assign sticky = value[14:0] != 15'd0;
  assign round_up = guard & (sticky | value[16]);

  // A carry out of the fraction bumps the exponent, and 0x7F7F rounds up to infinity
  assign rounded = is_nan ? 16'h7FC0 : value[31:16] + 16'(round_up);

endmodule
