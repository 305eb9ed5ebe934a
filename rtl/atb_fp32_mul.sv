// FP32 multiplier with one rounding, optionally narrowed to BF16 operands or results.
module atb_fp32_mul #(
  parameter int A_SIGNIFICAND      = 24,   // 8 when a holds a BF16 value in its upper half
  parameter int RESULT_SIGNIFICAND = 24,   // 8 rounds to BF16, placed in the upper half
  parameter int STAGES             = 3     // registers counted from the inputs, 1 to 3
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam int PRODUCT_WIDTH = A_SIGNIFICAND + 24;
  localparam int DROPPED       = PRODUCT_WIDTH - RESULT_SIGNIFICAND - 1;

  // OPERAND CLASSES
  logic                     zero_a;
  logic                     zero_b;
  logic                     infinite_a;
  logic                     infinite_b;
  logic                     nan_a;
  logic                     nan_b;
  logic [A_SIGNIFICAND-1:0] significand_a;
  logic [23:0]              significand_b;

  assign zero_a        = (a[30:23] == 8'd0);
  assign zero_b        = (b[30:23] == 8'd0);
  assign infinite_a    = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign infinite_b    = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign nan_a         = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign nan_b         = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
  assign significand_a = {1'b1, a[22 -: A_SIGNIFICAND-1]};
  assign significand_b = {1'b1, b[22:0]};

  // PARTIAL PRODUCTS
  // A wide operand a is multiplied by four six-bit slices of b so that each slice product
  // fits one stage, and the slices are added in the next stage.
  localparam int PIECES      = (A_SIGNIFICAND > 12) ? 4 : 1;
  localparam int PIECE_WIDTH = 24 / PIECES;
  localparam int PIECE_BITS  = A_SIGNIFICAND + PIECE_WIDTH;

  logic [PIECES-1:0][PIECE_BITS-1:0] early_piece;
  logic signed [9:0]                 early_exponent;
  logic                              early_sign;
  logic                              early_nan;
  logic                              early_infinite;
  logic                              early_zero;

  for (genvar slice = 0; slice < PIECES; slice++) begin : g_piece
    assign early_piece[slice] = significand_a * significand_b[slice*PIECE_WIDTH +: PIECE_WIDTH];
  end

  assign early_exponent = 10'(a[30:23]) + 10'(b[30:23]) - 10'd127;
  assign early_sign     = a[31] ^ b[31];
  assign early_nan      = nan_a | nan_b | (infinite_a & zero_b) | (zero_a & infinite_b);
  assign early_infinite = infinite_a | infinite_b;
  assign early_zero     = zero_a | zero_b;

  // FIRST REGISTER
  logic [PIECES-1:0][PIECE_BITS-1:0] piece;
  logic signed [9:0]                 product_exponent;
  logic                              sign;
  logic                              nan;
  logic                              infinite;
  logic                              zero;

  always_ff @(posedge clk) begin
    piece            <= early_piece;
    product_exponent <= early_exponent;
    sign             <= early_sign;
    nan              <= early_nan;
    infinite         <= early_infinite;
    zero             <= early_zero;
  end

  // SUM AND NORMALIZATION
  logic [PRODUCT_WIDTH-1:0]      full;
  logic [RESULT_SIGNIFICAND-1:0] early_kept;
  logic                          early_round;
  logic                          early_sticky;
  logic signed [9:0]             early_result_exponent;

  always_comb begin
    full = '0;
    for (int slice = 0; slice < PIECES; slice++) begin
      full = full + (PRODUCT_WIDTH'(piece[slice]) << (slice * PIECE_WIDTH));
    end
  end

  always_comb begin
    if (full[PRODUCT_WIDTH-1]) begin
      early_kept            = full[PRODUCT_WIDTH-1 -: RESULT_SIGNIFICAND];
      early_round           = full[DROPPED];
      early_sticky          = |full[DROPPED-1:0];
      early_result_exponent = product_exponent + 10'sd1;
    end else begin
      early_kept            = full[PRODUCT_WIDTH-2 -: RESULT_SIGNIFICAND];
      early_round           = full[DROPPED-1];
      early_sticky          = |full[DROPPED-2:0];
      early_result_exponent = product_exponent;
    end
  end

  // SECOND REGISTER
  logic [RESULT_SIGNIFICAND-1:0] kept;
  logic                          round_bit;
  logic                          sticky;
  logic signed [9:0]             result_exponent;
  logic                          late_sign;
  logic                          late_nan;
  logic                          late_infinite;
  logic                          late_zero;

  if (STAGES >= 2) begin : g_middle
    always_ff @(posedge clk) begin
      kept            <= early_kept;
      round_bit       <= early_round;
      sticky          <= early_sticky;
      result_exponent <= early_result_exponent;
      late_sign       <= sign;
      late_nan        <= nan;
      late_infinite   <= infinite;
      late_zero       <= zero;
    end
  end else begin : g_middle_through
    assign kept            = early_kept;
    assign round_bit       = early_round;
    assign sticky          = early_sticky;
    assign result_exponent = early_result_exponent;
    assign late_sign       = sign;
    assign late_nan        = nan;
    assign late_infinite   = infinite;
    assign late_zero       = zero;
  end

  // ROUNDING
  logic                        round_up;
  logic [RESULT_SIGNIFICAND:0] rounded;
  logic signed [9:0]           final_exponent;
  logic                        underflow;
  logic                        overflow;

  assign round_up       = round_bit & (sticky | kept[0]);
  assign rounded        = {1'b0, kept} + {{RESULT_SIGNIFICAND{1'b0}}, round_up};
  assign final_exponent = result_exponent + {9'd0, rounded[RESULT_SIGNIFICAND]};
  assign underflow      = (final_exponent <= 10'sd0);
  assign overflow       = (final_exponent >= 10'sd255);

  // RESULT
  // A carry out of the rounding leaves the fraction bits zero, so they need no shift.
  logic [22:0] fraction;
  logic [31:0] result;

  assign fraction = 23'(rounded[RESULT_SIGNIFICAND-2:0]) << (24 - RESULT_SIGNIFICAND);

  always_comb begin
    if (late_nan) begin
      result = atb_pkg::FP32_QNAN;
    end else if (late_infinite) begin
      result = {late_sign, 8'hFF, 23'd0};
    end else if (late_zero | underflow) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {late_sign, 8'hFF, 23'd0};
    end else begin
      result = {late_sign, final_exponent[7:0], fraction};
    end
  end

  // OUTPUT REGISTER
  if (STAGES >= 3) begin : g_output
    always_ff @(posedge clk) begin
      product <= result;
    end
  end else begin : g_output_through
    assign product = result;
  end

endmodule
