// BF16 x BF16 product rounded to FP32.
module atb_bf16_mul_fp32 (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic        sign;
  logic [8:0]  exponent;
  logic [15:0] significand;
  logic        zero;
  logic        infinite;
  logic        nan;

  atb_bf16_mul u_mul (
    .a           (a),
    .b           (b),
    .sign        (sign),
    .exponent    (exponent),
    .significand (significand),
    .zero        (zero),
    .infinite    (infinite),
    .nan         (nan)
  );

  // RANGE
  // The 16-bit significand always fits in 24 bits, so only the exponent range can change the value.
  logic [9:0]  biased;
  logic [22:0] fraction;

  assign biased   = {1'b0, exponent} - 10'd127 + {9'd0, significand[15]};
  assign fraction = significand[15] ? {significand[14:0], 8'd0} : {significand[13:0], 9'd0};

  always_comb begin
    if (nan) begin
      product = atb_pkg::FP32_QNAN;
    end else if (infinite) begin
      product = {sign, 8'hFF, 23'd0};
    end else if (zero | biased[9] | (biased == 10'd0)) begin
      product = 32'd0;
    end else if (biased[8:0] >= 9'd255) begin
      product = {sign, 8'hFF, 23'd0};
    end else begin
      product = {sign, biased[7:0], fraction};
    end
  end

endmodule
