// Tile dot unit: S and dP slice sums of exact BF16 products, rounded once to FP32.
module atb_dot_unit #(
  parameter int ELEMS_PER_CYCLE = atb_pkg::ELEMS_PER_CYCLE   // 2 or 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         advance,
  input  logic                         beat_valid,
  input  logic [2:0]                   beat_idx,
  input  logic [16*ELEMS_PER_CYCLE-1:0] beat_data,
  input  logic [127:0]                 k_row,
  input  logic [127:0]                 v_row,
  output logic                         part_valid,
  output logic                         part_is_dp,
  output logic [31:0]                  part_data,
  output logic                         hold_req
);

  localparam int ELEMS      = ELEMS_PER_CYCLE;
  localparam int HALF_BEATS = 8 / ELEMS;
  localparam int GROUP_BITS = $clog2(HALF_BEATS);
  localparam int LAST_GROUP = HALF_BEATS - 1;
  localparam int SUM_BITS   = 84;                // 80-bit window, three carry bits and the sign

  // OPERAND REGISTER
  // The row elements are selected and registered with the beat, so the multipliers start
  // from flops.
  logic                  beat_half;
  logic [GROUP_BITS-1:0] beat_group;
  logic [127:0]          beat_row;
  logic                  operand_valid;
  logic                  operand_half;
  logic [GROUP_BITS-1:0] operand_group;
  logic [16*ELEMS-1:0]   operand_left;
  logic [16*ELEMS-1:0]   operand_right;
  logic                  operand_write;

  assign beat_half  = beat_idx[GROUP_BITS];
  assign beat_group = beat_idx[GROUP_BITS-1:0];
  assign beat_row   = beat_half ? v_row : k_row;

  always_ff @(posedge clk) begin
    if (advance && beat_valid) begin
      operand_half  <= beat_half;
      operand_group <= beat_group;
      operand_left  <= beat_data;
      operand_right <= beat_row[16*ELEMS*beat_group +: 16*ELEMS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= beat_valid;
    end
  end

  assign operand_write = advance & operand_valid;

  // MULTIPLIERS
  logic [ELEMS-1:0]    product_sign;
  logic [8:0]          product_exponent    [0:ELEMS-1];
  logic [15:0]         product_significand [0:ELEMS-1];
  logic [ELEMS-1:0]    product_infinite;
  logic [ELEMS-1:0]    product_nan;

  for (genvar m = 0; m < ELEMS; m++) begin : g_multiplier
    atb_bf16_mul u_mul (
      .a           (operand_left[16*m +: 16]),
      .b           (operand_right[16*m +: 16]),
      .sign        (product_sign[m]),
      .exponent    (product_exponent[m]),
      .significand (product_significand[m]),
      .zero        (),
      .infinite    (product_infinite[m]),
      .nan         (product_nan[m])
    );
  end

  // GROUP MAXIMUM
  // Pairwise tree over the beat's exponents. Zero products carry exponent 0.
  localparam int MAX_LEVELS = $clog2(ELEMS);

  logic [8:0] max_node [0:MAX_LEVELS][0:ELEMS-1];

  for (genvar m = 0; m < ELEMS; m++) begin : g_max_leaf
    assign max_node[0][m] = product_exponent[m];
  end

  for (genvar level = 1; level <= MAX_LEVELS; level++) begin : g_max_level
    for (genvar j = 0; j < (ELEMS >> level); j++) begin : g_max_node
      assign max_node[level][j] = (max_node[level-1][2*j] > max_node[level-1][2*j+1]) ? max_node[level-1][2*j] : max_node[level-1][2*j+1];
    end
  end

  // PRODUCT SLOTS
  logic [15:0] slot_significand [0:7];
  logic [8:0]  slot_exponent    [0:7];
  logic [7:0]  slot_sign;
  logic [8:0]  group_max        [0:HALF_BEATS-1];
  logic [8:0]  prior_max;                        // maximum of the groups before the last one
  logic [HALF_BEATS-1:0] group_nan;
  logic [HALF_BEATS-1:0] group_positive_infinite;
  logic [HALF_BEATS-1:0] group_negative_infinite;
  logic        slots_ready;
  logic        slots_dp;

  always_ff @(posedge clk) begin
    for (int g = 0; g < HALF_BEATS; g++) begin
      if (operand_write && operand_group == GROUP_BITS'(g)) begin
        for (int m = 0; m < ELEMS; m++) begin
          slot_significand[g*ELEMS + m] <= product_significand[m];
          slot_exponent[g*ELEMS + m]    <= product_exponent[m];
          slot_sign[g*ELEMS + m]        <= product_sign[m];
        end
        group_max[g]               <= max_node[MAX_LEVELS][0];
        group_nan[g]               <= |product_nan;
        group_positive_infinite[g] <= |(product_infinite & ~product_sign);
        group_negative_infinite[g] <= |(product_infinite & product_sign);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_write && operand_group == GROUP_BITS'(1)) begin
      prior_max <= group_max[0];
    end else if (operand_write && operand_group > GROUP_BITS'(1)) begin
      prior_max <= (group_max[operand_group - GROUP_BITS'(1)] > prior_max) ? group_max[operand_group - GROUP_BITS'(1)] : prior_max;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_ready <= 1'b0;
    end else if (advance) begin
      slots_ready <= operand_valid & (operand_group == GROUP_BITS'(LAST_GROUP));
    end
  end

  always_ff @(posedge clk) begin
    if (operand_write) begin
      slots_dp <= operand_half;
    end
  end

  // WINDOW CHECK
  // A nonzero product more than 64 exponent steps below the largest one has bits under the
  // window, so the slice goes to the exact path.
  logic [8:0]  exponent_max;
  logic [8:0]  distance [0:7];
  logic [7:0]  outside;
  logic        any_nan;
  logic        any_infinite;
  logic        need_exact;
  logic        exact_start;

  assign exponent_max = (group_max[LAST_GROUP] > prior_max) ? group_max[LAST_GROUP] : prior_max;

  for (genvar i = 0; i < 8; i++) begin : g_distance
    assign distance[i] = exponent_max - slot_exponent[i];
    assign outside[i]  = (slot_exponent[i] != 9'd0) & (distance[i] > 9'd64);
  end

  assign any_nan      = (|group_nan) | ((|group_positive_infinite) & (|group_negative_infinite));
  assign any_infinite = (|group_positive_infinite) | (|group_negative_infinite);
  assign need_exact   = (|outside) & ~any_nan & ~any_infinite;
  assign exact_start  = advance & slots_ready & need_exact;

  // STAGE 1
  logic [8*16-1:0] s1_significands;
  logic [7:0]      s1_signs;
  logic [8*9-1:0]  s1_distances;
  logic [8:0]      s1_exponent_max;
  logic            s1_nan;
  logic            s1_infinite;
  logic            s1_infinite_sign;
  logic            s1_dp;
  logic            s1_exact;
  logic            s1_valid;

  always_ff @(posedge clk) begin
    if (advance && slots_ready) begin
      for (int i = 0; i < 8; i++) begin
        s1_significands[16*i +: 16] <= slot_significand[i];
        s1_distances[9*i +: 9]      <= distance[i];
      end
      s1_signs         <= slot_sign;
      s1_exponent_max  <= exponent_max;
      s1_nan           <= any_nan;
      s1_infinite      <= any_infinite;
      s1_infinite_sign <= |group_negative_infinite;
      s1_dp            <= slots_dp;
      s1_exact         <= need_exact;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= slots_ready;
    end
  end

  // ALIGNMENT
  // Negative terms are inverted here and their +1 enters the tree as one small row.
  logic [SUM_BITS-1:0] term [0:8];

  for (genvar i = 0; i < 8; i++) begin : g_align
    logic [79:0] aligned;

    assign aligned = {s1_significands[16*i +: 16], 64'd0} >> s1_distances[9*i +: 7];
    assign term[i] = {4'd0, aligned} ^ {SUM_BITS{s1_signs[i]}};
  end

  logic [3:0] negative_count;

  always_comb begin
    negative_count = '0;
    for (int i = 0; i < 8; i++) begin
      negative_count = negative_count + {3'd0, s1_signs[i]};
    end
  end

  assign term[8] = {{(SUM_BITS - 4){1'b0}}, negative_count};

  // CARRY-SAVE TREE
  // Nine rows to two in four levels of 3:2 counters. Carries out of the top bit are dropped,
  // because the sum fits the width.
  logic [SUM_BITS-1:0] level1 [0:5];
  logic [SUM_BITS-1:0] level2 [0:3];
  logic [SUM_BITS-1:0] level3 [0:2];
  logic [SUM_BITS-1:0] level4 [0:1];

  for (genvar j = 0; j < 3; j++) begin : g_level1
    assign level1[2*j]   = term[3*j] ^ term[3*j+1] ^ term[3*j+2];
    assign level1[2*j+1] = ((term[3*j] & term[3*j+1]) | (term[3*j] & term[3*j+2]) | (term[3*j+1] & term[3*j+2])) << 1;
  end

  for (genvar j = 0; j < 2; j++) begin : g_level2
    assign level2[2*j]   = level1[3*j] ^ level1[3*j+1] ^ level1[3*j+2];
    assign level2[2*j+1] = ((level1[3*j] & level1[3*j+1]) | (level1[3*j] & level1[3*j+2]) | (level1[3*j+1] & level1[3*j+2])) << 1;
  end

  assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
  assign level3[2] = level2[3];

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;

  // STAGE 2
  logic [SUM_BITS-1:0] s2_sum;
  logic [SUM_BITS-1:0] s2_carry;
  logic [8:0]          s2_exponent_max;
  logic                s2_nan;
  logic                s2_infinite;
  logic                s2_infinite_sign;
  logic                s2_dp;
  logic                s2_exact;
  logic                s2_valid;

  always_ff @(posedge clk) begin
    if (advance && s1_valid) begin
      s2_sum           <= level4[0];
      s2_carry         <= level4[1];
      s2_exponent_max  <= s1_exponent_max;
      s2_nan           <= s1_nan;
      s2_infinite      <= s1_infinite;
      s2_infinite_sign <= s1_infinite_sign;
      s2_dp            <= s1_dp;
      s2_exact         <= s1_exact;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  // CARRY PROPAGATION
  logic [SUM_BITS-1:0] total;

  atb_prefix_adder #(
    .WIDTH (SUM_BITS)
  ) u_total_adder (
    .a         (s2_sum),
    .b         (s2_carry),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out ()
  );

  // STAGE 3
  logic [SUM_BITS-1:0] s3_total;
  logic [8:0]          s3_exponent_max;
  logic                s3_nan;
  logic                s3_infinite;
  logic                s3_infinite_sign;
  logic                s3_dp;
  logic                s3_exact;
  logic                s3_valid;

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      s3_total         <= total;
      s3_exponent_max  <= s2_exponent_max;
      s3_nan           <= s2_nan;
      s3_infinite      <= s2_infinite;
      s3_infinite_sign <= s2_infinite_sign;
      s3_dp            <= s2_dp;
      s3_exact         <= s2_exact;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  // MAGNITUDE
  logic                s3_negative;
  logic [SUM_BITS-1:0] magnitude;
  logic [6:0]          magnitude_zeros;
  logic                magnitude_zero;

  assign s3_negative = s3_total[SUM_BITS-1];

  atb_prefix_adder #(
    .WIDTH (SUM_BITS)
  ) u_magnitude_adder (
    .a         (s3_total ^ {SUM_BITS{s3_negative}}),
    .b         ('0),
    .carry_in  (s3_negative),
    .sum       (magnitude),
    .carry_out ()
  );

  atb_lzc #(
    .WIDTH (SUM_BITS)
  ) u_lzc (
    .value    (magnitude),
    .count    (magnitude_zeros),
    .all_zero (magnitude_zero)
  );

  // STAGE 4
  logic [SUM_BITS-1:0] s4_magnitude;
  logic [6:0]          s4_zeros;
  logic                s4_zero;
  logic                s4_negative;
  logic [8:0]          s4_exponent_max;
  logic                s4_nan;
  logic                s4_infinite;
  logic                s4_infinite_sign;
  logic                s4_dp;
  logic                s4_exact;
  logic                s4_valid;

  always_ff @(posedge clk) begin
    if (advance && s3_valid) begin
      s4_magnitude     <= magnitude;
      s4_zeros         <= magnitude_zeros;
      s4_zero          <= magnitude_zero;
      s4_negative      <= s3_negative;
      s4_exponent_max  <= s3_exponent_max;
      s4_nan           <= s3_nan;
      s4_infinite      <= s3_infinite;
      s4_infinite_sign <= s3_infinite_sign;
      s4_dp            <= s3_dp;
      s4_exact         <= s3_exact;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  // NORMALIZATION AND ROUNDING
  // Window bit j of a product at the largest exponent has weight 2^(exponent_max - 332 + j),
  // so the biased FP32 exponent is exponent_max - 122 - leading zeros.
  logic [SUM_BITS-1:0] normalized;
  logic                round_up;
  logic [24:0]         rounded;
  logic [10:0]         biased;
  logic                underflow;
  logic                overflow;
  logic [31:0]         fast_result;

  assign normalized = s4_magnitude << s4_zeros;
  assign round_up   = normalized[59] & ((|normalized[58:0]) | normalized[60]);
  assign rounded    = {1'b0, normalized[83:60]} + {24'd0, round_up};
  assign biased     = {2'd0, s4_exponent_max} - 11'd122 - {4'd0, s4_zeros} + {10'd0, rounded[24]};
  assign underflow  = biased[10] | (biased == 11'd0);
  assign overflow   = ~biased[10] & (biased[9:0] >= 10'd255);

  always_comb begin
    if (s4_nan) begin
      fast_result = atb_pkg::FP32_QNAN;
    end else if (s4_infinite) begin
      fast_result = {s4_infinite_sign, 8'hFF, 23'd0};
    end else if (s4_zero | underflow) begin
      fast_result = 32'd0;
    end else if (overflow) begin
      fast_result = {s4_negative, 8'hFF, 23'd0};
    end else begin
      fast_result = {s4_negative, biased[7:0], rounded[22:0]};
    end
  end

  // EXACT PATH
  logic        exact_finish;
  logic [31:0] exact_result;
  logic        exact_in_stage2;                  // the held slice moved on before the stall
  logic [31:0] s1_override;
  logic [31:0] s2_override;
  logic [31:0] s3_override;
  logic [31:0] s4_override;

  atb_dot_exact u_exact (
    .clk          (clk),
    .reset        (reset),
    .start        (exact_start),
    .exponent_max (s1_exponent_max),
    .significands (s1_significands),
    .signs        (s1_signs),
    .distances    (s1_distances),
    .busy         (hold_req),
    .finish       (exact_finish),
    .result       (exact_result)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      exact_in_stage2 <= 1'b0;
    end else if (exact_start) begin
      exact_in_stage2 <= 1'b0;
    end else if (advance && hold_req) begin
      exact_in_stage2 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (exact_finish && !exact_in_stage2) begin
      s1_override <= exact_result;
    end
  end

  always_ff @(posedge clk) begin
    if (exact_finish && exact_in_stage2) begin
      s2_override <= exact_result;
    end else if (advance && s1_valid && s1_exact) begin
      s2_override <= s1_override;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s2_valid && s2_exact) begin
      s3_override <= s2_override;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s3_valid && s3_exact) begin
      s4_override <= s3_override;
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (advance && s4_valid) begin
      part_data  <= s4_exact ? s4_override : fast_result;
      part_is_dp <= s4_dp;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else if (advance) begin
      part_valid <= s4_valid;
    end
  end

endmodule
