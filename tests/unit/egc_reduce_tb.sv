// Unit testbench for egc_lane_add, egc_pipe and egc_acc against a reference written from the number rules
module egc_reduce_tb;

  localparam int LANES = egc_config_pkg::LANES;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Value generator modes
  localparam int MODE_MIXED = 0;
  localparam int MODE_TINY = 1;
  localparam int MODE_HUGE = 2;
  localparam int MODE_CANCEL = 3;
  localparam int MODE_TIE = 4;
  localparam int MODE_SPECIAL = 5;
  localparam int MODE_WIDE = 6;
  localparam int MODE_COUNT = 7;

  // Segment length mixes
  localparam int SHAPE_MIXED = 0;
  localparam int SHAPE_PAIRS = 1;
  localparam int SHAPE_LONG = 2;
  localparam int SHAPE_SHORT = 3;

  typedef logic signed [299:0] wide_t;

  // Cases met by the reference, to show the stimulus reaches them
  typedef enum int {
    CASE_NAN,
    CASE_INFINITY,
    CASE_OVERFLOW,
    CASE_SUBNORMAL_INPUT,
    CASE_FLUSHED_RESULT,
    CASE_CANCELLATION,
    CASE_ZERO_SIGNS,
    CASE_TIE,
    CASE_ROUNDING_CARRY,
    CASE_FAR_OPERANDS,
    CASE_TOTAL
  } reference_case_t;

  int reference_counts [CASE_TOTAL];

  typedef struct {
    int            first_lookup;
    int            lookups;
    bit            long_segment;
    bit            slot;
    logic [6:0]    row;
    logic [1023:0] expected;
    int            halves_final;
    longint        final_write;
  } segment_t;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  longint       cycle = 0;
  int           passed = 0;
  int           failed = 0;
  int           fail_limit = 20;

  // The bench drives one time unit after the rising edge and samples at the falling edge, so the gated
  // flops of the design never race the stimulus
  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(input string message);
    failed++;
    if (failed <= fail_limit) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Reference arithmetic on exact integers scaled by 2^149
  function automatic bit is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic bit is_inf(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 23'd0;
  endfunction

  function automatic logic [31:0] flushed(input logic [31:0] value);
    return value[30:23] == 8'd0 ? {value[31], 31'd0} : value;
  endfunction

  function automatic wide_t scaled(input logic [31:0] value);
    wide_t magnitude;
    magnitude = '0;
    if (value[30:23] == 8'd0) begin
      return magnitude;
    end
    magnitude[23:0] = {1'b1, value[22:0]};
    magnitude = magnitude << (int'(value[30:23]) - 1);
    return value[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] reference_convert(input logic [15:0] gradient);
    if (is_nan({gradient, 16'd0})) begin
      return CANONICAL_NAN;
    end
    return flushed({gradient, 16'd0});
  endfunction

  function automatic logic [31:0] reference_add(input logic [31:0] sum_value, input logic [15:0] gradient);
    logic [31:0] left;
    logic [31:0] right;
    wide_t       exact;
    wide_t       magnitude;
    wide_t       remainder;
    wide_t       half;
    wide_t       one;
    logic [24:0] significand;
    bit          negative;
    int          top;
    int          shift;
    int          exponent;

    if ((sum_value[30:23] == 8'd0 && sum_value[22:0] != 23'd0) || (gradient[14:7] == 8'd0 && gradient[6:0] != 7'd0)) begin
      reference_counts[CASE_SUBNORMAL_INPUT]++;
    end
    left = flushed(sum_value);
    right = flushed({gradient, 16'd0});
    if (is_nan(left) || is_nan(right)) begin
      reference_counts[CASE_NAN]++;
      return CANONICAL_NAN;
    end
    if (is_inf(left) && is_inf(right)) begin
      reference_counts[left[31] == right[31] ? CASE_INFINITY : CASE_NAN]++;
      return left[31] == right[31] ? left : CANONICAL_NAN;
    end
    if (is_inf(left) || is_inf(right)) begin
      reference_counts[CASE_INFINITY]++;
      return is_inf(left) ? left : right;
    end
    if (left[30:0] != 31'd0 && right[30:0] != 31'd0 &&
        (int'(left[30:23]) - int'(right[30:23]) > 24 || int'(right[30:23]) - int'(left[30:23]) > 24)) begin
      reference_counts[CASE_FAR_OPERANDS]++;
    end

    exact = scaled(left) + scaled(right);
    if (exact == 0) begin
      if (left[30:0] == 31'd0 && right[30:0] == 31'd0) begin
        reference_counts[CASE_ZERO_SIGNS]++;
        return {left[31] && right[31], 31'd0};
      end
      reference_counts[CASE_CANCELLATION]++;
      return 32'd0;
    end
    negative = exact < 0;
    magnitude = negative ? -exact : exact;
    top = 290;
    while (!magnitude[top]) begin
      top--;
    end

    if (top > 23) begin
      shift = top - 23;
      one = 1;
      significand = 25'(magnitude >> shift);
      remainder = magnitude - ((magnitude >> shift) << shift);
      half = one << (shift - 1);
      if (remainder == half) begin
        reference_counts[CASE_TIE]++;
      end
      if (remainder > half || (remainder == half && significand[0])) begin
        significand = significand + 25'd1;
      end
      if (significand[24]) begin
        reference_counts[CASE_ROUNDING_CARRY]++;
        significand = significand >> 1;
        top++;
      end
    end else begin
      significand = 25'(magnitude << (23 - top));
    end

    exponent = top - 149;
    if (exponent > 127) begin
      reference_counts[CASE_OVERFLOW]++;
      return {negative, 8'hFF, 23'd0};
    end
    if (exponent < -126) begin
      reference_counts[CASE_FLUSHED_RESULT]++;
      return {negative, 31'd0};
    end
    return {negative, 8'(exponent + 127), significand[22:0]};
  endfunction

  // Stimulus values
  function automatic int clamp_exponent(input int exponent);
    if (exponent < 1) begin
      return 1;
    end
    if (exponent > 254) begin
      return 254;
    end
    return exponent;
  endfunction

  function automatic int base_exponent(input int mode);
    case (mode)
      MODE_TINY: return $urandom_range(8, 1);
      MODE_HUGE: return $urandom_range(254, 246);
      default: return $urandom_range(150, 100);
    endcase
  endfunction

  // A gradient to add to sum_value, biased towards the cases that break adders
  function automatic logic [15:0] next_gradient(input int mode, input int base, input logic [31:0] sum_value,
                                                input bit has_sum, input int special_per_mille);
    logic       sign;
    logic [6:0] fraction;
    logic [15:0] negated;
    bit         sum_normal;
    int         pick;
    int         exponent;
    int         odd;
    int         top;

    sign = 1'($urandom);
    fraction = 7'($urandom);
    sum_normal = has_sum && sum_value[30:23] != 8'd0 && sum_value[30:23] != 8'hFF;

    if ($urandom_range(999) < special_per_mille) begin
      case ($urandom_range(3))
        0: return {sign, 8'hFF, fraction | 7'd1};
        1: return {sign, 8'hFF, 7'd0};
        2: return {sign, 8'h00, fraction | 7'd1};
        default: return {sign, 15'd0};
      endcase
    end

    // Exact or near cancellation
    pick = $urandom_range(99);
    if (sum_normal && pick < (mode == MODE_CANCEL ? 50 : 8)) begin
      negated = {!sum_value[31], sum_value[30:16]};
      if ($urandom_range(3) == 0 && negated[6:0] != 7'd0 && negated[6:0] != 7'h7F) begin
        negated[6:0] = $urandom_range(1) == 1 ? negated[6:0] + 7'd1 : negated[6:0] - 7'd1;
      end
      return negated;
    end

    // Odd multiple of half the sum's unit in the last place
    pick = $urandom_range(99);
    if (sum_normal && pick < (mode == MODE_TIE ? 70 : 15)) begin
      odd = 2 * $urandom_range(127) + 1;
      top = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (odd[bit_index]) begin
          top = bit_index;
        end
      end
      exponent = int'(sum_value[30:23]) - 24 + top;
      if (exponent >= 1 && exponent <= 254) begin
        return {sign, 8'(exponent), 7'((odd << (7 - top)) & 'h7F)};
      end
    end

    pick = $urandom_range(99);
    if (sum_normal && mode != MODE_WIDE && pick < 55) begin
      exponent = int'(sum_value[30:23]) + $urandom_range(34) - 30;
    end else if (mode == MODE_WIDE || (mode != MODE_TINY && mode != MODE_HUGE && pick < 75)) begin
      exponent = $urandom_range(254, 1);
    end else begin
      exponent = base + $urandom_range(6) - 3;
    end
    return {sign, 8'(clamp_exponent(exponent)), fraction};
  endfunction

  function automatic logic [31:0] random_sum();
    logic        sign;
    logic [22:0] fraction;
    logic [31:0] value;
    int          pick;

    sign = 1'($urandom);
    fraction = 23'($urandom);
    pick = $urandom_range(99);
    if (pick < 3) begin
      value = {sign, 8'hFF, fraction | 23'd1};
    end else if (pick < 6) begin
      value = {sign, 8'hFF, 23'd0};
    end else if (pick < 10) begin
      value = {sign, 31'd0};
    end else if (pick < 14) begin
      value = {sign, 8'h00, fraction | 23'd1};
    end else if (pick < 18) begin
      value = {sign, 8'($urandom_range(254, 1)), 23'h7F_FFFF};
    end else if (pick < 26) begin
      value = {sign, 8'($urandom_range(4, 1)), fraction};
    end else if (pick < 34) begin
      value = {sign, 8'($urandom_range(254, 250)), fraction};
    end else begin
      value = {sign, 8'($urandom_range(254, 1)), fraction};
    end
    if (value[30:23] != 8'hFF && $urandom_range(9) == 0) begin
      value[15:0] = 16'd0;
    end
    return value;
  endfunction

  // Single lane against the reference, operands fully random
  logic        lane_valid_r = 1'b0;
  logic        lane_valid_a1;
  logic        lane_valid_a2;
  logic        lane_valid_a3;
  logic [31:0] lane_sum_in;
  logic [15:0] lane_gradient;
  logic [31:0] lane_sum_out;
  logic [31:0] lane_expected [$];
  logic [47:0] lane_operands [$];

  egc_lane_add u_lane (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .valid_r  (lane_valid_r),
    .valid_a1 (lane_valid_a1),
    .valid_a2 (lane_valid_a2),
    .sum_in   (lane_sum_in),
    .gradient (lane_gradient),
    .sum_out  (lane_sum_out)
  );

  always @(posedge clk) begin
    if (rst) begin
      lane_valid_a1 <= 1'b0;
      lane_valid_a2 <= 1'b0;
      lane_valid_a3 <= 1'b0;
    end else begin
      lane_valid_a1 <= lane_valid_r;
      lane_valid_a2 <= lane_valid_a1;
      lane_valid_a3 <= lane_valid_a2;
    end
  end

  always @(negedge clk) begin
    logic [31:0] expected;
    logic [47:0] operands;
    if (!rst) begin
      if (lane_valid_a3) begin
        expected = lane_expected.pop_front();
        operands = lane_operands.pop_front();
        if (lane_sum_out === expected) begin
          passed++;
        end else begin
          fail($sformatf("lane %08h + %04h gave %08h, expected %08h", operands[47:16], operands[15:0],
                         lane_sum_out, expected));
        end
      end
    end
  end

  task automatic run_lane_check(input int operations, input int lane_load);
    logic [31:0] sum_value;
    logic [15:0] gradient;
    int          mode;
    int          issued;
    issued = 0;
    while (issued < operations) begin
      step();
      if ($urandom_range(99) < lane_load) begin
        mode = $urandom_range(MODE_COUNT - 1);
        sum_value = random_sum();
        gradient = next_gradient(mode, base_exponent(mode), sum_value, 1'b1, mode == MODE_SPECIAL ? 400 : 60);
        lane_valid_r = 1'b1;
        lane_sum_in = sum_value;
        lane_gradient = gradient;
        lane_expected.push_back(reference_add(sum_value, gradient));
        lane_operands.push_back({sum_value, gradient});
        issued++;
      end else begin
        lane_valid_r = 1'b0;
        lane_sum_in = $urandom;
        lane_gradient = 16'($urandom);
      end
    end
    step();
    lane_valid_r = 1'b0;
    repeat (6) step();
  endtask

  // Beat bus, driven as the gather's output flops
  logic         beat_valid = 1'b0;
  logic [127:0] beat_data;
  logic [1:0]   beat_index;
  logic         beat_slot;
  logic         beat_first;
  logic         beat_last;
  logic         beat_bypass;
  logic [6:0]   beat_row;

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
  logic [1:0]   slot_ready;
  logic         drain_valid;
  logic         drain_pipe;
  logic [1:0]   drain_beat;
  logic [6:0]   drain_row;
  logic [127:0] drain_bank0;
  logic [127:0] drain_bank1;
  logic         busy;

  egc_pipe #(
    .LANES (LANES),
    .PIPE  (0)
  ) u_pipe0 (
    .clk          (clk),
    .rst          (rst),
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
    .clk          (clk),
    .rst          (rst),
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
    .clk           (clk),
    .rst           (rst),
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
    .busy          (busy)
  );

  // Segments and their reference sums
  segment_t     segments [$];
  logic [511:0] lookup_data [$];

  task automatic make_segments(input int count, input int shape);
    segment_t      segment;
    logic [31:0]   sums [32];
    logic [511:0]  lookup;
    logic [15:0]   gradient;
    int            mode;
    int            base;
    int            pick;
    int            special_per_mille;
    for (int number = 0; number < count; number++) begin
      pick = $urandom_range(99);
      case (shape)
        SHAPE_PAIRS: segment.lookups = 2;
        SHAPE_LONG: segment.lookups = pick < 50 ? 128 : $urandom_range(127, 9);
        SHAPE_SHORT: segment.lookups = pick < 20 ? 1 : $urandom_range(4, 2);
        default: segment.lookups = pick < 30 ? 1 : pick < 60 ? 2 : pick < 90 ? $urandom_range(8, 3) : $urandom_range(40, 9);
      endcase
      segment.first_lookup = lookup_data.size();
      segment.long_segment = segment.lookups > 1;
      segment.slot = 1'b0;
      segment.row = 7'd0;
      segment.halves_final = 0;
      segment.final_write = 0;
      mode = $urandom_range(MODE_COUNT - 1);
      base = base_exponent(mode);
      // Specials are absorbing, so long segments get few of them or they would end as NaN everywhere
      special_per_mille = mode == MODE_SPECIAL ? 400 : 120 / segment.lookups;
      for (int index = 0; index < segment.lookups; index++) begin
        for (int element = 0; element < 32; element++) begin
          gradient = next_gradient(mode, base, sums[element], index > 0, special_per_mille);
          lookup[16*element +: 16] = gradient;
          sums[element] = index == 0 ? reference_convert(gradient) : reference_add(sums[element], gradient);
        end
        lookup_data.push_back(lookup);
      end
      for (int element = 0; element < 32; element++) begin
        segment.expected[32*element +: 32] = sums[element];
      end
      segments.push_back(segment);
    end
  endtask

  // Gather model
  int           driven = 0;
  logic [6:0]   row_counter = 7'd0;
  bit           next_slot = 1'b0;
  bit           previous_valid = 1'b0;
  longint       stop_cycle = 0;
  int           slot_segments [2][$];
  int           long_order [$];

  logic [1:0]   slot_ready_sampled;
  longint       cycle_sampled;

  always @(negedge clk) begin
    slot_ready_sampled <= slot_ready;
    cycle_sampled <= cycle;
  end

  task automatic drive_idle();
    beat_valid = 1'b0;
    beat_data = {$urandom, $urandom, $urandom, $urandom};
    beat_index = 2'($urandom);
    beat_slot = 1'($urandom);
    beat_first = 1'($urandom);
    beat_last = 1'($urandom);
    beat_bypass = 1'($urandom);
    beat_row = 7'($urandom);
  endtask

  // Long segments alternate slots unless one_slot is set, which leans on slot_ready alone
  task automatic run_stream(input int gap_percent, input bit one_slot);
    segment_t segment;
    bit       issued;
    while (driven < segments.size()) begin
      segment = segments[driven];
      segment.row = row_counter;
      row_counter = row_counter + 7'd1;
      if (segment.long_segment) begin
        segment.slot = next_slot;
        next_slot = one_slot ? 1'b0 : !next_slot;
        slot_segments[segment.slot].push_back(driven);
        long_order.push_back(driven);
      end
      segments[driven] = segment;
      for (int lookup = 0; lookup < segment.lookups; lookup++) begin
        for (int beat = 0; beat < 4; beat++) begin
          issued = 1'b0;
          while (!issued) begin
            step();
            if (stop_cycle != 0 && cycle_sampled >= stop_cycle) begin
              drive_idle();
              return;
            end
            if ((LANES == 2 && previous_valid) || $urandom_range(99) < gap_percent ||
                (segment.long_segment && lookup == 0 && beat == 0 && !slot_ready_sampled[segment.slot])) begin
              drive_idle();
              previous_valid = 1'b0;
            end else begin
              beat_valid = 1'b1;
              beat_data = lookup_data[segment.first_lookup + lookup][128*beat +: 128];
              beat_index = 2'(beat);
              beat_row = segment.row;
              beat_bypass = !segment.long_segment;
              beat_slot = segment.long_segment ? segment.slot : 1'($urandom);
              beat_first = segment.long_segment ? lookup == 0 : 1'($urandom);
              beat_last = segment.long_segment ? lookup == segment.lookups - 1 : 1'($urandom);
              previous_valid = 1'b1;
              issued = 1'b1;
            end
          end
        end
      end
      driven++;
    end
    step();
    drive_idle();
    previous_valid = 1'b0;
  endtask

  // Monitor state
  int     half_ordinal [32];
  int     half_count [32];
  bit     half_waiting [32];
  longint half_read_cycle [32];
  longint minimum_margin = 1000000;
  int     drained_segments = 0;
  int     drain_step = 0;
  int     drain_segment = 0;
  int     in_flight = 0;
  bit     open_model [2];

  task automatic clear_monitor();
    for (int index = 0; index < 32; index++) begin
      half_ordinal[index] = 0;
      half_count[index] = 0;
      half_waiting[index] = 1'b0;
      half_read_cycle[index] = 0;
    end
    slot_segments[0].delete();
    slot_segments[1].delete();
    long_order.delete();
    drain_step = 0;
    in_flight = 0;
    open_model[0] = 1'b0;
    open_model[1] = 1'b0;
  endtask

  task automatic record_write(input int pipe, input logic [2:0] entry, input int half);
    int index;
    int slot;
    int segment;
    index = 16 * pipe + 2 * int'(entry) + half;
    slot = int'(entry[2]);
    if (half_waiting[index]) begin
      fail($sformatf("pipe %0d entry %0d half %0d written before the drain read it", pipe, entry, half));
      half_waiting[index] = 1'b0;
    end
    if (half_ordinal[index] >= slot_segments[slot].size()) begin
      fail($sformatf("pipe %0d entry %0d half %0d written with no open segment", pipe, entry, half));
      return;
    end
    segment = slot_segments[slot][half_ordinal[index]];
    if (half_count[index] == 0 && half_ordinal[index] > 0 && cycle - half_read_cycle[index] < minimum_margin) begin
      minimum_margin = cycle - half_read_cycle[index];
    end
    half_count[index]++;
    if (half_count[index] == segments[segment].lookups) begin
      half_waiting[index] = 1'b1;
      half_count[index] = 0;
      half_ordinal[index]++;
      segments[segment].halves_final++;
      if (cycle > segments[segment].final_write) begin
        segments[segment].final_write = cycle;
      end
    end
  endtask

  always @(negedge clk) begin
    logic [127:0] data;
    logic [127:0] expected;
    int           index;
    bit           drain_done;
    if (rst) begin
      clear_monitor();
    end else begin
      drain_done = 1'b0;

      // Drain read of this cycle, before any write at its end
      if (drain_valid) begin
        if (drain_step == 0) begin
          if (long_order.size() == 0) begin
            fail("drain with no segment finished");
          end else begin
            drain_segment = long_order.pop_front();
            if (drain_row !== segments[drain_segment].row) begin
              fail($sformatf("drain row %0d, expected %0d", drain_row, segments[drain_segment].row));
            end
            if (segments[drain_segment].halves_final != 16 || cycle != segments[drain_segment].final_write + 1) begin
              fail($sformatf("drain started at %0d, last write at %0d with %0d of 16 halves final", cycle,
                             segments[drain_segment].final_write, segments[drain_segment].halves_final));
            end
            open_model[segments[drain_segment].slot] = 1'b0;
          end
        end
        if (drain_beat !== 2'(drain_step >> 1) || drain_pipe !== 1'(drain_step)) begin
          fail($sformatf("drain step %0d shows beat %0d pipe %0d", drain_step, drain_beat, drain_pipe));
        end
        data = drain_pipe ? drain_bank1 : drain_bank0;
        expected = segments[drain_segment].expected[128*drain_step +: 128];
        if (data === expected) begin
          passed++;
        end else begin
          fail($sformatf("segment %0d row %0d beat %0d pipe %0d drained %032h, expected %032h", drain_segment,
                         drain_row, drain_beat, drain_pipe, data, expected));
        end
        for (int half = 0; half < 2; half++) begin
          index = 16 * int'(drain_pipe) + 2 * int'({segments[drain_segment].slot, drain_beat}) + half;
          if (!half_waiting[index]) begin
            fail($sformatf("drain read entry %0d half %0d before its last write", index / 2, half));
          end
          half_waiting[index] = 1'b0;
          half_read_cycle[index] = cycle;
        end
        drain_step++;
        if (drain_step == 8) begin
          drain_step = 0;
          drain_done = 1'b1;
          drained_segments++;
        end
      end else if (drain_step != 0) begin
        fail($sformatf("drain stalled at step %0d", drain_step));
      end

      if (slot_ready !== {!open_model[1], !open_model[0]}) begin
        fail($sformatf("slot_ready %b, expected %b", slot_ready, {!open_model[1], !open_model[0]}));
      end
      if (busy !== (in_flight != 0)) begin
        fail($sformatf("busy %b with %0d segments in flight", busy, in_flight));
      end
      if (drain_done) begin
        in_flight--;
      end

      // Writes at the end of this cycle
      for (int half = 0; half < 2; half++) begin
        if (write0_enable[half]) begin
          record_write(0, write0_entry, half);
        end
        if (write1_enable[half]) begin
          record_write(1, write1_entry, half);
        end
      end

      if (beat_valid && !beat_bypass && beat_first && beat_index == 2'd0) begin
        open_model[beat_slot] = 1'b1;
        in_flight++;
      end
    end
  end

  task automatic wait_idle();
    int waited;
    waited = 0;
    while ((long_order.size() != 0 || drain_step != 0 || busy) && waited < 4000) begin
      step();
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("still busy after the stream, %0d segments not drained", long_order.size()));
    end
    repeat (2) step();
  endtask

  task automatic report_cases(input string name);
    string line;
    reference_case_t kind;
    line = "";
    for (int index = 0; index < CASE_TOTAL; index++) begin
      kind = reference_case_t'(index);
      line = {line, $sformatf(" %s=%0d", kind.name().substr(5, kind.name().len() - 1), reference_counts[index])};
      reference_counts[index] = 0;
    end
    $display("%-12s cases:%s", name, line);
  endtask

  task automatic scenario(input string name, input int count, input int shape, input int gap_percent,
                          input bit one_slot);
    int before_passed;
    int before_failed;
    int before_drained;
    longint start;
    minimum_margin = 1000000;
    before_passed = passed;
    before_failed = failed;
    before_drained = drained_segments;
    start = cycle;
    make_segments(count, shape);
    run_stream(gap_percent, one_slot);
    wait_idle();
    $display("%-12s LANES=%0d: %0d segments, %0d drained, %0d cycles, %0d checks, %0d failures", name, LANES, count,
             drained_segments - before_drained, cycle - start, passed - before_passed, failed - before_failed);
    if (minimum_margin < 1000000) begin
      $display("%-12s closest first write after the drain read of the same entry: %0d cycles", name, minimum_margin);
    end
    report_cases(name);
  endtask

  task automatic apply_reset(input int cycles);
    step();
    rst = 1'b1;
    drive_idle();
    repeat (cycles) step();
    rst = 1'b0;
    segments.delete();
    lookup_data.delete();
    driven = 0;
    row_counter = 7'd0;
    next_slot = 1'b0;
    previous_valid = 1'b0;
    stop_cycle = 0;
  endtask

  initial begin
    int seed;
    int lane_operations;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lane_operations=%d", lane_operations)) begin
      lane_operations = 400000;
    end
    void'($value$plusargs("fail_limit=%d", fail_limit));
    void'($urandom(seed));
    drive_idle();
    apply_reset(8);

    run_lane_check(lane_operations / 2, 100);
    run_lane_check(lane_operations / 2, 70);
    $display("lane check   : %0d operations, %0d failures", lane_operations, failed);
    report_cases("lane check");

    scenario("mixed gaps", 600, SHAPE_MIXED, 25, 1'b0);
    scenario("mixed full", 600, SHAPE_MIXED, 0, 1'b0);
    scenario("all pairs", 384, SHAPE_PAIRS, 0, 1'b0);
    scenario("long rows", 12, SHAPE_LONG, 0, 1'b0);
    scenario("one slot", 300, SHAPE_SHORT, 0, 1'b1);

    // Reset in mid-traffic, then a clean stream
    make_segments(200, SHAPE_MIXED);
    stop_cycle = cycle + 300;
    run_stream(0, 1'b0);
    apply_reset(8);
    scenario("after reset", 200, SHAPE_MIXED, 10, 1'b0);

    $display("reduce: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "egc_reduce_tb failed");
    end
    $finish;
  end

endmodule
