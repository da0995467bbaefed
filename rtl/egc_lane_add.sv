// One reduction lane adds a BF16 gradient into an FP32 partial sum in three pipeline stages.
// A1 flushes subnormal inputs, takes the operand of larger magnitude as is and shifts the other right,
// keeping guard, round and sticky bits. A2 adds or subtracts and counts leading zeros. A3 normalizes,
// rounds to nearest even and applies the overflow, flush, zero-sign and NaN rules, with sum_out valid in A3.
module egc_lane_add (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        valid_r,
  input  logic        valid_a1,
  input  logic        valid_a2,
  input  logic [31:0] sum_in,
  input  logic [15:0] gradient,
  output logic [31:0] sum_out
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Tree count of leading zeros, five mux levels deep
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [4:0] count [32];
    logic       zero  [32];
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      zero[bit_index] = !value[bit_index];
      count[bit_index] = 5'd0;
    end
    for (int level = 1; level <= 5; level++) begin
      for (int block = 0; block < (32 >> level); block++) begin
        count[block] = zero[2 * block + 1] ? (count[2 * block] | 5'(1 << (level - 1))) : count[2 * block + 1];
        zero[block] = zero[2 * block + 1] && zero[2 * block];
      end
    end
    return count[0];
  endfunction

  // Operand registers
  logic        clock_a1;
  logic [31:0] operand_sum;
  logic [15:0] operand_gradient;

  egc_clock_gate u_gate_a1 (
    .clk       (clk),
    .enable    (valid_r),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (clock_a1)
  );

  always_ff @(posedge clock_a1) begin
    operand_sum <= sum_in;
    operand_gradient <= gradient;
  end

  // A1 unpack and flush
  logic        sum_sign;
  logic [7:0]  sum_exponent;
  logic        sum_normal;
  logic [23:0] sum_significand;
  logic        sum_nan;
  logic        sum_inf;
  logic        gradient_sign;
  logic [7:0]  gradient_exponent;
  logic        gradient_normal;
  logic [7:0]  gradient_significand;
  logic        gradient_nan;
  logic        gradient_inf;

  always_comb begin
    sum_sign = operand_sum[31];
    sum_exponent = operand_sum[30:23];
    sum_normal = sum_exponent != 8'd0;
    sum_significand = {sum_normal, operand_sum[22:0] & {23{sum_normal}}};
    sum_nan = sum_exponent == 8'hFF && operand_sum[22:0] != 23'd0;
    sum_inf = sum_exponent == 8'hFF && operand_sum[22:0] == 23'd0;
    gradient_sign = operand_gradient[15];
    gradient_exponent = operand_gradient[14:7];
    gradient_normal = gradient_exponent != 8'd0;
    gradient_significand = {gradient_normal, operand_gradient[6:0] & {7{gradient_normal}}};
    gradient_nan = gradient_exponent == 8'hFF && operand_gradient[6:0] != 7'd0;
    gradient_inf = gradient_exponent == 8'hFF && operand_gradient[6:0] == 7'd0;
  end

  // A1 compare and align
  logic [8:0]  sum_minus_gradient;
  logic [7:0]  gradient_minus_sum;
  logic        sum_larger;
  logic [7:0]  gradient_lost;
  logic [23:0] sum_lost;
  logic [26:0] gradient_aligned;
  logic [26:0] sum_aligned;

  // Both shifts run in parallel and the compare only picks one of them, which keeps the exponent
  // subtract and the shifter as the whole depth of A1. Bit 0 of an aligned value is the sticky bit.
  always_comb begin
    sum_minus_gradient = {1'b0, sum_exponent} - {1'b0, gradient_exponent};
    gradient_minus_sum = gradient_exponent - sum_exponent;
    sum_larger = !sum_minus_gradient[8];
    if (sum_exponent == gradient_exponent && sum_significand[23:16] < gradient_significand) begin
      sum_larger = 1'b0;
    end

    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      gradient_lost[bit_index] = gradient_significand[bit_index] && sum_minus_gradient[7:0] > 8'(bit_index + 19);
    end
    gradient_aligned = {gradient_significand, 19'd0} >> sum_minus_gradient[7:0];
    gradient_aligned[0] = gradient_aligned[0] || gradient_lost != 8'd0;

    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      sum_lost[bit_index] = sum_significand[bit_index] && gradient_minus_sum > 8'(bit_index + 3);
    end
    sum_aligned = {sum_significand, 3'd0} >> gradient_minus_sum;
    sum_aligned[0] = sum_aligned[0] || sum_lost != 24'd0;
  end

  // A1 to A2 registers
  logic        clock_a2;
  logic [23:0] large_significand;
  logic [26:0] small_aligned;
  logic [7:0]  exponent_a2;
  logic        sign_a2;
  logic        subtract_a2;
  logic        zero_sign_a2;
  logic        nan_a2;
  logic        inf_a2;
  logic        inf_sign_a2;

  egc_clock_gate u_gate_a2 (
    .clk       (clk),
    .enable    (valid_a1),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (clock_a2)
  );

  always_ff @(posedge clock_a2) begin
    large_significand <= sum_larger ? sum_significand : {gradient_significand, 16'd0};
    small_aligned <= sum_larger ? gradient_aligned : sum_aligned;
    exponent_a2 <= sum_larger ? sum_exponent : gradient_exponent;
    sign_a2 <= sum_larger ? sum_sign : gradient_sign;
    subtract_a2 <= sum_sign != gradient_sign;
    zero_sign_a2 <= sum_sign && gradient_sign;
    nan_a2 <= sum_nan || gradient_nan || (sum_inf && gradient_inf && sum_sign != gradient_sign);
    inf_a2 <= sum_inf || gradient_inf;
    inf_sign_a2 <= sum_inf ? sum_sign : gradient_sign;
  end

  // A2 add and count
  logic [27:0] addend;
  logic [27:0] raw_sum;
  logic [4:0]  raw_zeros;

  // The larger magnitude is never below the aligned smaller one, so a subtraction cannot go negative
  always_comb begin
    addend = {1'b0, small_aligned} ^ {28{subtract_a2}};
    raw_sum = {1'b0, large_significand, 3'd0} + addend + 28'(subtract_a2);
    raw_zeros = leading_zeros({raw_sum, 4'hF});
  end

  // A2 to A3 registers
  logic        clock_a3;
  logic [27:0] raw_sum_a3;
  logic [4:0]  raw_zeros_a3;
  logic [7:0]  exponent_a3;
  logic        sign_a3;
  logic        zero_sign_a3;
  logic        nan_a3;
  logic        inf_a3;
  logic        inf_sign_a3;

  egc_clock_gate u_gate_a3 (
    .clk       (clk),
    .enable    (valid_a2),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (clock_a3)
  );

  always_ff @(posedge clock_a3) begin
    raw_sum_a3 <= raw_sum;
    raw_zeros_a3 <= raw_zeros;
    exponent_a3 <= exponent_a2;
    sign_a3 <= sign_a2;
    zero_sign_a3 <= zero_sign_a2;
    nan_a3 <= nan_a2;
    inf_a3 <= inf_a2;
    inf_sign_a3 <= inf_sign_a2;
  end

  // A3 normalize and round
  logic [27:0]       normalized;
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] exponent_normal;
  logic signed [9:0] exponent_result;

  always_comb begin
    normalized = raw_sum_a3 << raw_zeros_a3;
    round_up = normalized[3] && (normalized[2:0] != 3'd0 || normalized[4]);
    rounded = {1'b0, normalized[27:4]} + 25'(round_up);
    exponent_normal = $signed({2'b00, exponent_a3}) + 10'sd1 - $signed({5'd0, raw_zeros_a3});
    exponent_result = exponent_normal + $signed({9'd0, rounded[24]});
  end

  // A3 special cases
  always_comb begin
    if (nan_a3) begin
      sum_out = CANONICAL_NAN;
    end else if (inf_a3) begin
      sum_out = {inf_sign_a3, 8'hFF, 23'd0};
    end else if (raw_sum_a3 == 28'd0) begin
      sum_out = {zero_sign_a3, 31'd0};
    end else if (exponent_result >= 10'sd255) begin
      sum_out = {sign_a3, 8'hFF, 23'd0};
    end else if (exponent_result <= 10'sd0) begin
      sum_out = {sign_a3, 31'd0};
    end else begin
      sum_out = {sign_a3, exponent_result[7:0], rounded[22:0]};
    end
  end

endmodule
