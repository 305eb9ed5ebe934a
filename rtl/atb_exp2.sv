// Base-2 exponential of an FP32 value to BF16 by table and quadratic, four register stages.
module atb_exp2 (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [15:0] result
);

  // INPUT CLASSES
  logic       sign;
  logic [7:0] exponent;
  logic       nan;
  logic       zero;
  logic       saturating;                // |x| of 128 or more
  logic       tiny;                      // 0 < |x| < 2^-17

  assign sign       = x[31];
  assign exponent   = x[30:23];
  assign nan        = (exponent == 8'hFF) & (x[22:0] != 23'd0);
  assign zero       = (exponent == 8'd0);
  assign saturating = (exponent >= 8'd134);
  assign tiny       = ~zero & (exponent < 8'd110);

  // FIXED POINT
  // The integer part of |x| * 2^16 is the significand shifted right by 134 - exponent.
  logic [23:0] significand;
  logic [4:0]  shift;
  logic [23:0] lost_mask;
  logic [23:0] magnitude;
  logic        sticky;
  logic [23:0] fixed;

  assign significand = {1'b1, x[22:0]};
  assign shift       = 5'(8'd134 - exponent);
  assign lost_mask   = ~(24'hFFFFFF << shift);

  always_comb begin
    if (zero | tiny) begin
      magnitude = 24'd0;
      sticky    = tiny;
    end else begin
      magnitude = significand >> shift;
      sticky    = |(significand & lost_mask);
    end
  end

  // floor(x * 2^16) is -(magnitude + sticky) for a negative x.
  assign fixed = sign ? (~magnitude + {23'd0, ~sticky}) : magnitude;

  // FIRST REGISTER
  logic signed [7:0] whole_1;
  logic [15:0]       fraction_1;
  logic              nan_1;
  logic              infinite_1;
  logic              zero_1;

  always_ff @(posedge clk) begin
    whole_1    <= fixed[23:16];
    fraction_1 <= fixed[15:0];
    nan_1      <= nan;
    infinite_1 <= ~sign & saturating & ~nan;
    zero_1     <= sign & saturating & ~nan;
  end

  // TABLE AND SQUARE
  logic [20:0] coefficient_a;
  logic [14:0] coefficient_b;
  logic [6:0]  coefficient_c;
  logic [9:0]  offset_1;
  logic [19:0] square;

  atb_exp2_table u_table (
    .index (fraction_1[15:10]),
    .a     (coefficient_a),
    .b     (coefficient_b),
    .c     (coefficient_c)
  );

  assign offset_1 = fraction_1[9:0];
  assign square   = offset_1 * offset_1;

  // SECOND REGISTER
  logic signed [7:0] whole_2;
  logic [20:0]       a_2;
  logic [14:0]       b_2;
  logic [6:0]        c_2;
  logic [9:0]        offset_2;
  logic [19:0]       square_2;
  logic              nan_2;
  logic              infinite_2;
  logic              zero_2;

  always_ff @(posedge clk) begin
    whole_2    <= whole_1;
    a_2        <= coefficient_a;
    b_2        <= coefficient_b;
    c_2        <= coefficient_c;
    offset_2   <= offset_1;
    square_2   <= square;
    nan_2      <= nan_1;
    infinite_2 <= infinite_1;
    zero_2     <= zero_1 | (whole_1 == -8'sd128);
  end

  // LINEAR AND QUADRATIC TERMS
  logic [24:0] linear;
  logic [26:0] quadratic;

  assign linear    = b_2 * offset_2;
  assign quadratic = c_2 * square_2;

  // THIRD REGISTER
  // Both biased exponents are formed here so that the rounding carry only selects one.
  logic [20:0] a_3;
  logic [14:0] linear_3;
  logic [6:0]  quadratic_3;
  logic [7:0]  biased_3;
  logic [7:0]  biased_next_3;
  logic        lowest_3;
  logic        highest_3;
  logic        nan_3;
  logic        infinite_3;
  logic        zero_3;

  always_ff @(posedge clk) begin
    a_3           <= a_2;
    linear_3      <= linear[24:10];
    quadratic_3   <= quadratic[26:20];
    biased_3      <= 8'(whole_2 + 8'sd127);
    biased_next_3 <= 8'(whole_2 + 8'sd127) + 8'd1;
    lowest_3      <= (whole_2 == -8'sd127);
    highest_3     <= (whole_2 == 8'sd127);
    nan_3         <= nan_2;
    infinite_3    <= infinite_2;
    zero_3        <= zero_2;
  end

  // POLYNOMIAL AND ROUNDING
  logic [20:0] y;
  logic        round_up;
  logic [8:0]  rounded;
  logic        carry;
  logic [15:0] early_result;

  assign y        = a_3 + 21'(linear_3) + 21'(quadratic_3);
  assign round_up = y[12] & ((|y[11:0]) | y[13]);
  assign rounded  = {1'b0, y[20:13]} + {8'd0, round_up};
  assign carry    = rounded[8];

  always_comb begin
    if (nan_3) begin
      early_result = atb_pkg::BF16_QNAN;
    end else if (infinite_3) begin
      early_result = 16'h7F80;
    end else if (zero_3) begin
      early_result = 16'h0000;
    end else if (highest_3 & carry) begin
      early_result = 16'h7F80;
    end else if (lowest_3 & ~carry) begin
      early_result = 16'h0000;
    end else begin
      early_result = {1'b0, carry ? biased_next_3 : biased_3, rounded[6:0]};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    result <= early_result;
  end

endmodule
