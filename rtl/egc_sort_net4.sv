// Four-key sorting network of the run former, two register stages
module egc_sort_net4 #(
  parameter int TAG = 6
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [3:0][54:0] in_keys,
  input  logic [TAG-1:0]   in_tag,
  output logic             out_valid,
  output logic [3:0][54:0] out_keys,
  output logic [TAG-1:0]   out_tag,
  output logic             busy
);

  function automatic logic key_less(input logic [54:0] left, input logic [54:0] right);
    return left[54:7] < right[54:7];
  endfunction

  // Level 1 and the level 2 compares
  logic             swap01;
  logic             swap23;
  logic [3:0][54:0] level1;
  logic             level1_swap02;
  logic             level1_swap13;

  always_comb begin
    swap01 = key_less(in_keys[1], in_keys[0]);
    swap23 = key_less(in_keys[3], in_keys[2]);
    level1[0] = swap01 ? in_keys[1] : in_keys[0];
    level1[1] = swap01 ? in_keys[0] : in_keys[1];
    level1[2] = swap23 ? in_keys[3] : in_keys[2];
    level1[3] = swap23 ? in_keys[2] : in_keys[3];
    level1_swap02 = key_less(level1[2], level1[0]);
    level1_swap13 = key_less(level1[3], level1[1]);
  end

  logic             stage_valid;
  logic [3:0][54:0] stage_keys;
  logic             stage_swap02;
  logic             stage_swap13;
  logic [TAG-1:0]   stage_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_keys <= level1;
      stage_swap02 <= level1_swap02;
      stage_swap13 <= level1_swap13;
      stage_tag <= in_tag;
    end
  end

  // Level 2 exchange and level 3
  logic [3:0][54:0] level2;
  logic             swap12;
  logic [3:0][54:0] level3;

  always_comb begin
    level2[0] = stage_swap02 ? stage_keys[2] : stage_keys[0];
    level2[2] = stage_swap02 ? stage_keys[0] : stage_keys[2];
    level2[1] = stage_swap13 ? stage_keys[3] : stage_keys[1];
    level2[3] = stage_swap13 ? stage_keys[1] : stage_keys[3];
    swap12 = key_less(level2[2], level2[1]);
    level3[0] = level2[0];
    level3[1] = swap12 ? level2[2] : level2[1];
    level3[2] = swap12 ? level2[1] : level2[2];
    level3[3] = level2[3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      out_keys <= level3;
      out_tag <= stage_tag;
    end
  end

  assign busy = stage_valid | out_valid;

endmodule
