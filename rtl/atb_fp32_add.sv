// FP32 adder, round to nearest even, subnormal inputs and results flushed to +0.
module atb_fp32_add #(
  parameter int STAGES = 2                       // register stages, 0 to 2
) (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // OPERAND CLASSES
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        normal_a;
  logic        normal_b;
  logic        infinite_a;
  logic        infinite_b;
  logic        nan_a;
  logic        nan_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;

  assign exponent_a  = a[30:23];
  assign exponent_b  = b[30:23];
  assign normal_a    = (exponent_a != 8'd0);
  assign normal_b    = (exponent_b != 8'd0);
  assign infinite_a  = (exponent_a == 8'hFF) & (a[22:0] == 23'd0);
  assign infinite_b  = (exponent_b == 8'hFF) & (b[22:0] == 23'd0);
  assign nan_a       = (exponent_a == 8'hFF) & (a[22:0] != 23'd0);
  assign nan_b       = (exponent_b == 8'hFF) & (b[22:0] != 23'd0);
  assign magnitude_a = {exponent_a, a[22:0] & {23{normal_a}}};
  assign magnitude_b = {exponent_b, b[22:0] & {23{normal_b}}};

  // SPECIAL RESULTS
  logic early_nan;
  logic early_infinite;
  logic early_infinite_sign;

  assign early_nan           = nan_a | nan_b | (infinite_a & infinite_b & (a[31] ^ b[31]));
  assign early_infinite      = infinite_a | infinite_b;
  assign early_infinite_sign = infinite_a ? a[31] : b[31];

  // SWAP BY MAGNITUDE
  logic        swap;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic        early_sign;
  logic        subtract;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  shift;

  assign swap              = (magnitude_b > magnitude_a);
  assign large_exponent    = swap ? exponent_b : exponent_a;
  assign large_significand = swap ? {normal_b, magnitude_b[22:0]} : {normal_a, magnitude_a[22:0]};
  assign small_significand = swap ? {normal_a, magnitude_a[22:0]} : {normal_b, magnitude_b[22:0]};
  assign early_sign        = swap ? b[31] : a[31];
  assign subtract          = a[31] ^ b[31];
  assign difference_ab     = exponent_a - exponent_b;
  assign difference_ba     = exponent_b - exponent_a;
  assign shift             = swap ? difference_ba : difference_ab;

  // ALIGNMENT
  // Guard, round and sticky bits below the significand. A zero operand has exponent 0 and
  // significand 0, so any shift leaves it zero.
  logic [4:0]  shift_clamped;
  logic [50:0] shifted;
  logic [26:0] aligned;

  assign shift_clamped = (shift > 8'd27) ? 5'd27 : shift[4:0];
  assign shifted       = {small_significand, 27'd0} >> shift_clamped;
  assign aligned       = {shifted[50:25], |shifted[24:0]};

  // SIGNIFICAND ADD
  logic [27:0] early_total;

  atb_prefix_adder #(
    .WIDTH (28)
  ) u_significand_adder (
    .a         ({1'b0, large_significand, 3'd0}),
    .b         ({1'b0, aligned} ^ {28{subtract}}),
    .carry_in  (subtract),
    .sum       (early_total),
    .carry_out ()
  );

  // MIDDLE REGISTER
  logic [27:0] total;
  logic [7:0]  total_exponent;
  logic        total_sign;
  logic        total_nan;
  logic        total_infinite;
  logic        total_infinite_sign;

  if (STAGES >= 2) begin : g_middle
    always_ff @(posedge clk) begin
      if (enable) begin
        total               <= early_total;
        total_exponent      <= large_exponent;
        total_sign          <= early_sign;
        total_nan           <= early_nan;
        total_infinite      <= early_infinite;
        total_infinite_sign <= early_infinite_sign;
      end
    end
  end else begin : g_middle_through
    assign total               = early_total;
    assign total_exponent      = large_exponent;
    assign total_sign          = early_sign;
    assign total_nan           = early_nan;
    assign total_infinite      = early_infinite;
    assign total_infinite_sign = early_infinite_sign;
  end

  // NORMALIZATION
  logic [4:0]  leading_zeros;
  logic        total_zero;
  logic [27:0] normalized;

  atb_lzc #(
    .WIDTH (28)
  ) u_lzc (
    .value    (total),
    .count    (leading_zeros),
    .all_zero (total_zero)
  );

  assign normalized = total << leading_zeros;

  // ROUNDING
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  result_exponent;
  logic        underflow;
  logic        overflow;

  assign round_up        = normalized[3] & ((|normalized[2:0]) | normalized[4]);
  assign rounded         = {1'b0, normalized[27:4]} + {24'd0, round_up};
  assign result_exponent = {2'b00, total_exponent} + 10'd1 - {5'd0, leading_zeros} + {9'd0, rounded[24]};
  assign underflow       = result_exponent[9] | (result_exponent == 10'd0);
  assign overflow        = ~result_exponent[9] & (result_exponent[8:0] >= 9'd255);

  // RESULT
  logic [31:0] result;

  always_comb begin
    if (total_nan) begin
      result = atb_pkg::FP32_QNAN;
    end else if (total_infinite) begin
      result = {total_infinite_sign, 8'hFF, 23'd0};
    end else if (total_zero | underflow) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {total_sign, 8'hFF, 23'd0};
    end else begin
      result = {total_sign, result_exponent[7:0], rounded[22:0]};
    end
  end

  // OUTPUT REGISTER
  if (STAGES >= 1) begin : g_output
    always_ff @(posedge clk) begin
      if (enable) begin
        sum <= result;
      end
    end
  end else begin : g_output_through
    assign sum = result;
  end

endmodule
