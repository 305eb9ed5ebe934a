// Exact BF16 x BF16 product with operand classes.
module atb_bf16_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic        sign,
  output logic [8:0]  exponent,                  // ea + eb, 0 for a zero product
  output logic [15:0] significand,               // value = significand * 2^(exponent - 268)
  output logic        zero,
  output logic        infinite,
  output logic        nan
);

  // OPERAND CLASSES
  logic zero_a;
  logic zero_b;
  logic top_a;
  logic top_b;
  logic infinite_a;
  logic infinite_b;
  logic nan_a;
  logic nan_b;

  assign zero_a     = (a[14:7] == 8'd0);
  assign zero_b     = (b[14:7] == 8'd0);
  assign top_a      = (a[14:7] == 8'hFF);
  assign top_b      = (b[14:7] == 8'hFF);
  assign infinite_a = top_a & (a[6:0] == 7'd0);
  assign infinite_b = top_b & (b[6:0] == 7'd0);
  assign nan_a      = top_a & (a[6:0] != 7'd0);
  assign nan_b      = top_b & (b[6:0] != 7'd0);

  // PRODUCT
  logic [15:0] raw_significand;

  assign raw_significand = {1'b1, a[6:0]} * {1'b1, b[6:0]};

  assign sign        = a[15] ^ b[15];
  assign zero        = zero_a | zero_b;
  assign infinite    = (infinite_a | infinite_b) & ~zero & ~nan_a & ~nan_b;
  assign nan         = nan_a | nan_b | ((infinite_a | infinite_b) & zero);
  assign exponent    = zero ? 9'd0 : {1'b0, a[14:7]} + {1'b0, b[14:7]};
  assign significand = zero ? 16'd0 : raw_significand;

endmodule
