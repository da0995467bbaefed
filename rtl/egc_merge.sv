// Four-wide merge step of the sort passes. Register H holds the four largest keys of the current pair of runs, and each
// step merges it with the chosen word W through a bitonic network, sending out the lower four and keeping the upper four.
// A step takes two cycles, with the first level and the level 2 compares in the first one. The first step of a pair loads
// W into H unmerged and sends the old H out instead, which is how the last word of the previous pair leaves.
module egc_merge (
  input  logic             clk,
  input  logic             rst,
  input  logic             step_valid,
  input  logic             step_first,
  input  logic             step_write,
  input  logic [3:0][54:0] step_word,
  output logic [3:0][54:0] lower,
  output logic             lower_valid,
  output logic             busy
);

  function automatic logic key_less(input logic [54:0] left, input logic [54:0] right);
    return left[54:7] < right[54:7];
  endfunction

  // Chosen word
  logic             word_valid;
  logic             word_first;
  logic             word_write;
  logic [3:0][54:0] word;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      word_first <= step_first;
      word_write <= step_write;
      word <= step_word;
    end
  end

  // Level 1 against H
  logic [3:0][54:0] high;
  logic [3:0]       keep;
  logic [3:0][54:0] level1_low;
  logic [3:0][54:0] level1_high;
  logic             low_swap02;
  logic             low_swap13;
  logic             high_swap02;
  logic             high_swap13;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      keep[i] = word_first | ~key_less(word[3-i], high[i]);
      level1_low[i] = keep[i] ? high[i] : word[3-i];
      level1_high[i] = keep[i] ? word[3-i] : high[i];
    end
    low_swap02 = key_less(level1_low[2], level1_low[0]);
    low_swap13 = key_less(level1_low[3], level1_low[1]);
    high_swap02 = key_less(level1_high[2], level1_high[0]);
    high_swap13 = key_less(level1_high[3], level1_high[1]);
  end

  logic             stage_valid;
  logic             stage_write;
  logic [3:0][54:0] stage_low;
  logic [3:0][54:0] stage_high;
  logic [1:0]       stage_low_swap;
  logic [1:0]       stage_high_swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      stage_write <= word_write;
      stage_low <= level1_low;
      stage_high <= level1_high;
      stage_low_swap <= {low_swap13, low_swap02};
      stage_high_swap <= {high_swap13, high_swap02};
    end
  end

  // Levels 2 and 3 of each half
  function automatic logic [3:0][54:0] finish(input logic [3:0][54:0] keys, input logic [1:0] swap);
    logic [3:0][54:0] level2;
    logic [3:0][54:0] result;
    level2[0] = swap[0] ? keys[2] : keys[0];
    level2[2] = swap[0] ? keys[0] : keys[2];
    level2[1] = swap[1] ? keys[3] : keys[1];
    level2[3] = swap[1] ? keys[1] : keys[3];
    if (key_less(level2[1], level2[0])) begin
      result[0] = level2[1];
      result[1] = level2[0];
    end else begin
      result[0] = level2[0];
      result[1] = level2[1];
    end
    if (key_less(level2[3], level2[2])) begin
      result[2] = level2[3];
      result[3] = level2[2];
    end else begin
      result[2] = level2[2];
      result[3] = level2[3];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      high <= finish(stage_high, stage_high_swap);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && stage_write) begin
      lower <= finish(stage_low, stage_low_swap);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lower_valid <= 1'b0;
    end else begin
      lower_valid <= stage_valid & stage_write;
    end
  end

  assign busy = word_valid | stage_valid | lower_valid;

endmodule
