// FP32 adder in two register stages, shared by the combine unit and the banks.
// The first stage orders the operands by exponent, aligns the smaller one and
// adds or subtracts the significands. The second stage normalizes with a
// parallel leading-zero count, rounds to nearest even and packs the result.
// Subnormal inputs and results are flushed to zero and every NaN is 0x7FC00000.
module sae_fpadd (
  input  wire        clk,
  input  wire [31:0] in_a,
  input  wire [31:0] in_b,
  output reg  [31:0] sum
);

  // unpack
  wire       a_sign = in_a[31];
  wire       b_sign = in_b[31];
  wire [7:0] a_exponent = in_a[30:23];
  wire [7:0] b_exponent = in_b[30:23];
  wire       a_zero = (a_exponent == 8'd0);
  wire       b_zero = (b_exponent == 8'd0);
  wire       a_max = (a_exponent == 8'hFF);
  wire       b_max = (b_exponent == 8'hFF);
  wire       a_fraction_zero = (in_a[22:0] == 23'd0);
  wire       b_fraction_zero = (in_b[22:0] == 23'd0);
  wire       a_nan = a_max & ~a_fraction_zero;
  wire       b_nan = b_max & ~b_fraction_zero;
  wire       a_infinite = a_max & a_fraction_zero;
  wire       b_infinite = b_max & b_fraction_zero;
  wire [23:0] a_significand = a_zero ? 24'd0 : {1'b1, in_a[22:0]};
  wire [23:0] b_significand = b_zero ? 24'd0 : {1'b1, in_b[22:0]};

  // order by exponent
  wire [8:0] a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
  wire [7:0] b_minus_a = b_exponent - a_exponent;
  wire       a_first = ~a_minus_b[8];
  wire [7:0] distance = a_first ? a_minus_b[7:0] : b_minus_a;
  wire [7:0] large_exponent = a_first ? a_exponent : b_exponent;
  wire       large_sign = a_first ? a_sign : b_sign;
  wire       small_sign = a_first ? b_sign : a_sign;
  wire [23:0] large_significand = a_first ? a_significand : b_significand;
  wire [23:0] small_significand = a_first ? b_significand : a_significand;
  wire       subtract = a_sign ^ b_sign;

  // align with guard, round and sticky
  wire        far = (distance > 8'd26);
  wire [49:0] shifted = {small_significand, 26'd0} >> distance[4:0];
  wire        shifted_sticky = |shifted[23:0];
  wire [25:0] aligned_upper = far ? 26'd0 : shifted[49:24];
  wire        aligned_sticky = far ? (small_significand != 24'd0) : shifted_sticky;
  wire [26:0] aligned = {aligned_upper, aligned_sticky};
  wire [26:0] large_extended = {large_significand, 3'd0};
  wire [26:0] small_extended = {small_significand, 3'd0};

  // add or subtract in one adder
  // With equal exponents the smaller significand may be the first operand, so the
  // reverse difference is formed in parallel and taken on a borrow. Both are kept
  // as separate adders to stop synthesis from sharing them behind the shifter.
  wire [27:0] addend = {subtract, aligned ^ {27{subtract}}};
  wire [27:0] total = {1'b0, large_extended} + addend + {27'd0, subtract};
  wire [27:0] reverse_difference = {1'b0, small_extended} - {1'b0, large_extended};
  wire        borrow = subtract & total[27];
  wire [27:0] magnitude = borrow ? reverse_difference : total;
  wire        result_sign = borrow ? small_sign : large_sign;

  // special results
  wire nan_result = a_nan | b_nan | (a_infinite & b_infinite & subtract);
  wire infinite_result = a_infinite | b_infinite;
  wire infinite_sign = a_infinite ? a_sign : b_sign;
  wire zero_sign = a_sign & b_sign;

  // stage 1 register
  reg [27:0] stage_magnitude;
  reg [7:0]  stage_exponent;
  reg        stage_sign;
  reg        stage_zero_sign;
  reg        stage_nan;
  reg        stage_infinite;
  reg        stage_infinite_sign;

  always @(posedge clk) begin
    stage_magnitude <= magnitude;
    stage_exponent <= large_exponent;
    stage_sign <= result_sign;
    stage_zero_sign <= zero_sign;
    stage_nan <= nan_result;
    stage_infinite <= infinite_result;
    stage_infinite_sign <= infinite_sign;
  end

  // leading zeros of the lower 27 bits
  // Counted as a tree over 4-bit groups so that no part of it is a priority chain.
  wire [5:0]  group_zero;
  wire [13:0] group_count;

  genvar group;
  generate
    for (group = 0; group < 6; group = group + 1) begin : nibble
      wire [3:0] bits = stage_magnitude[26 - 4 * group -: 4];
      assign group_zero[group] = (bits == 4'd0);
      assign group_count[2 * group +: 2] = bits[3] ? 2'd0 :
                                           bits[2] ? 2'd1 :
                                           bits[1] ? 2'd2 : 2'd3;
    end
  endgenerate

  // The last group has three bits, and a count of 3 there means all 27 are zero.
  assign group_count[13:12] = stage_magnitude[2] ? 2'd0 :
                              stage_magnitude[1] ? 2'd1 :
                              stage_magnitude[0] ? 2'd2 : 2'd3;

  wire [2:0] quad_zero;
  wire [11:0] quad_count;
  assign quad_zero[0] = group_zero[0] & group_zero[1];
  assign quad_zero[1] = group_zero[2] & group_zero[3];
  assign quad_zero[2] = group_zero[4] & group_zero[5];
  assign quad_count[2:0] = group_zero[0] ? {1'b1, group_count[3:2]} : {1'b0, group_count[1:0]};
  assign quad_count[5:3] = group_zero[2] ? {1'b1, group_count[7:6]} : {1'b0, group_count[5:4]};
  assign quad_count[8:6] = group_zero[4] ? {1'b1, group_count[11:10]} : {1'b0, group_count[9:8]};
  assign quad_count[11:9] = {1'b0, group_count[13:12]};

  wire [3:0] half_count_0 = quad_zero[0] ? {1'b1, quad_count[5:3]} : {1'b0, quad_count[2:0]};
  wire [3:0] half_count_1 = quad_zero[2] ? {1'b1, quad_count[11:9]} : {1'b0, quad_count[8:6]};
  wire       half_zero_0 = quad_zero[0] & quad_zero[1];
  wire [4:0] leading_zeros = half_zero_0 ? {1'b1, half_count_1} : {1'b0, half_count_0};

  // normalize
  wire        carry = stage_magnitude[27];
  wire [26:0] left_shifted = stage_magnitude[26:0] << leading_zeros;
  wire [23:0] mantissa = carry ? stage_magnitude[27:4] : left_shifted[26:3];
  wire        guard = carry ? stage_magnitude[3] : left_shifted[2];
  wire        sticky = carry ? (|stage_magnitude[2:0]) : (|left_shifted[1:0]);
  wire        magnitude_zero = (stage_magnitude == 28'd0);
  wire [9:0]  normal_exponent = carry ? {2'b00, stage_exponent} + 10'd1 : {2'b00, stage_exponent} - {5'd0, leading_zeros};

  // round to nearest even
  wire        round_up = guard & (sticky | mantissa[0]);
  wire [24:0] rounded = {1'b0, mantissa} + {24'd0, round_up};
  wire [9:0]  rounded_exponent = normal_exponent + {9'd0, rounded[24]};
  wire [22:0] fraction = rounded[24] ? rounded[23:1] : rounded[22:0];
  wire        tiny = normal_exponent[9] | (normal_exponent == 10'd0);
  wire        overflow = ~tiny & (rounded_exponent >= 10'd255);

  // pack
  always @(posedge clk) begin
    if (stage_nan)
      sum <= 32'h7FC00000;
    else if (stage_infinite)
      sum <= {stage_infinite_sign, 8'hFF, 23'd0};
    else if (magnitude_zero)
      sum <= {stage_zero_sign, 31'd0};
    else if (tiny)
      sum <= {stage_sign, 31'd0};
    else if (overflow)
      sum <= {stage_sign, 8'hFF, 23'd0};
    else
      sum <= {stage_sign, rounded_exponent[7:0], fraction};
  end

endmodule
