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
  localparam int LANES      = 4;                 // aligners, each taking two products of a half
  localparam int SUM_BITS   = 84;                // 80-bit window, three carry bits and the sign

  // OPERAND REGISTER
  // The row elements are selected and registered with the beat, so the multipliers start
  // from flops. The exponent sums are formed here as well, because the half's largest
  // exponent and the first round's distances follow them in the next stage.
  logic                  beat_half;
  logic [GROUP_BITS-1:0] beat_group;
  logic [127:0]          beat_row;
  logic [16*ELEMS-1:0]   beat_right;
  logic [8:0]            beat_exponent    [0:ELEMS-1];
  logic                  operand_valid;
  logic                  operand_half;
  logic [GROUP_BITS-1:0] operand_group;
  logic [16*ELEMS-1:0]   operand_left;
  logic [16*ELEMS-1:0]   operand_right;
  logic [8:0]            operand_exponent [0:ELEMS-1];
  logic                  operand_write;

  assign beat_half  = beat_idx[GROUP_BITS];
  assign beat_group = beat_idx[GROUP_BITS-1:0];
  assign beat_row   = beat_half ? v_row : k_row;
  assign beat_right = beat_row[16*ELEMS*beat_group +: 16*ELEMS];

  // Zero and subnormal operands give exponent 0, as in the multiplier.
  for (genvar m = 0; m < ELEMS; m++) begin : g_exponent
    logic [7:0] left_field;
    logic [7:0] right_field;

    assign left_field       = beat_data[16*m+7 +: 8];
    assign right_field      = beat_right[16*m+7 +: 8];
    assign beat_exponent[m] = ((left_field == 8'd0) || (right_field == 8'd0)) ? 9'd0 : {1'b0, left_field} + {1'b0, right_field};
  end

  always_ff @(posedge clk) begin
    if (advance && beat_valid) begin
      operand_half     <= beat_half;
      operand_group    <= beat_group;
      operand_left     <= beat_data;
      operand_right    <= beat_right;
      operand_exponent <= beat_exponent;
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
  logic [15:0]         product_significand [0:ELEMS-1];
  logic [ELEMS-1:0]    product_infinite;
  logic [ELEMS-1:0]    product_nan;

  for (genvar m = 0; m < ELEMS; m++) begin : g_multiplier
    atb_bf16_mul u_mul (
      .a           (operand_left[16*m +: 16]),
      .b           (operand_right[16*m +: 16]),
      .sign        (product_sign[m]),
      .exponent    (),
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
  logic [8:0] group_max;
  logic [8:0] prior_max;                         // largest exponent of the half's earlier beats
  logic [8:0] half_max;

  for (genvar m = 0; m < ELEMS; m++) begin : g_max_leaf
    assign max_node[0][m] = operand_exponent[m];
  end

  for (genvar level = 1; level <= MAX_LEVELS; level++) begin : g_max_level
    for (genvar j = 0; j < (ELEMS >> level); j++) begin : g_max_node
      assign max_node[level][j] = (max_node[level-1][2*j] > max_node[level-1][2*j+1]) ? max_node[level-1][2*j] : max_node[level-1][2*j+1];
    end
  end

  assign group_max = max_node[MAX_LEVELS][0];
  assign half_max  = (group_max > prior_max) ? group_max : prior_max;

  // PRODUCT SLOTS
  logic [15:0] slot_significand [0:7];
  logic [8:0]  slot_exponent    [0:7];
  logic [7:0]  slot_sign;
  logic        prior_nan;
  logic        prior_positive_infinite;
  logic        prior_negative_infinite;
  logic        group_nan;
  logic        group_positive_infinite;
  logic        group_negative_infinite;
  logic        first_group;
  logic        last_group;
  logic        last_write;

  assign group_nan               = |product_nan;
  assign group_positive_infinite = |(product_infinite & ~product_sign);
  assign group_negative_infinite = |(product_infinite & product_sign);
  assign last_group              = (operand_group == GROUP_BITS'(LAST_GROUP));
  assign last_write              = operand_write & last_group;

  always_ff @(posedge clk) begin
    for (int g = 0; g < HALF_BEATS; g++) begin
      if (operand_write && operand_group == GROUP_BITS'(g)) begin
        for (int m = 0; m < ELEMS; m++) begin
          slot_significand[g*ELEMS + m] <= product_significand[m];
          slot_exponent[g*ELEMS + m]    <= operand_exponent[m];
          slot_sign[g*ELEMS + m]        <= product_sign[m];
        end
      end
    end
  end

  assign first_group = (operand_group == '0);

  // A bubble reloads the previous beat's values, which leaves the running maximum and flags
  // as they were, so these load in every advancing cycle.
  always_ff @(posedge clk) begin
    if (advance) begin
      prior_max               <= first_group ? group_max : half_max;
      prior_nan               <= (prior_nan & ~first_group) | group_nan;
      prior_positive_infinite <= (prior_positive_infinite & ~first_group) | group_positive_infinite;
      prior_negative_infinite <= (prior_negative_infinite & ~first_group) | group_negative_infinite;
    end
  end

  // HALF REGISTER
  // The half's largest exponent is known with its last beat's products. Slots 0 to 3 always
  // hold earlier beats, so their distances are formed here for the first round.
  logic [8:0]       exponent_max;
  logic [8:0]       first_distance [0:LANES-1];
  logic [8:0]       lane_shift     [0:LANES-1];
  logic             half_nan;
  logic             half_positive_infinite;
  logic             half_negative_infinite;
  logic             half_dp;
  logic             slots_ready;

  for (genvar j = 0; j < LANES; j++) begin : g_first_distance
    assign first_distance[j] = half_max - slot_exponent[j];
  end

  always_ff @(posedge clk) begin
    if (last_write) begin
      exponent_max           <= half_max;
      half_nan               <= prior_nan | group_nan;
      half_positive_infinite <= prior_positive_infinite | group_positive_infinite;
      half_negative_infinite <= prior_negative_infinite | group_negative_infinite;
      half_dp                <= operand_half;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_ready <= 1'b0;
    end else if (advance) begin
      slots_ready <= operand_valid & last_group;
    end
  end

  // WINDOW CHECK
  // A nonzero product more than 64 exponent steps below the largest one has bits under the
  // window, so the slice goes to the exact path.
  logic [LANES-1:0] first_outside;
  logic [8:0]       second_distance [0:LANES-1];
  logic [LANES-1:0] second_outside;
  logic             any_nan;
  logic             any_infinite;
  logic             need_exact;
  logic             exact_start;

  for (genvar j = 0; j < LANES; j++) begin : g_second_distance
    assign first_outside[j]   = (slot_exponent[j] != 9'd0) & (lane_shift[j] > 9'd64);
    assign second_distance[j] = exponent_max - slot_exponent[LANES + j];
    assign second_outside[j]  = (slot_exponent[LANES + j] != 9'd0) & (second_distance[j] > 9'd64);
  end

  assign any_nan      = half_nan | (half_positive_infinite & half_negative_infinite);
  assign any_infinite = half_positive_infinite | half_negative_infinite;
  assign need_exact   = ((|first_outside) | (|second_outside)) & ~any_nan & ~any_infinite;
  assign exact_start  = advance & slots_ready & need_exact;

  // ROUNDS
  // The four aligners take slots 0 to 3 in the cycle after the last beat's products and slots
  // 4 to 7 in the next. The half registers still hold the slice in the second round, because
  // the next half's last beat is at least two advancing cycles behind.
  logic second_round;
  logic second_exact;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_round <= 1'b0;
    end else if (advance) begin
      second_round <= slots_ready;
    end
  end

  // The shifts load in every advancing cycle, which keeps the stall out of their select. Only
  // the loads at the end of the last beat's product stage and of the first round are used.
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < LANES; j++) begin
        lane_shift[j] <= slots_ready ? second_distance[j] : first_distance[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && slots_ready) begin
      second_exact <= need_exact;
    end
  end

  // ALIGNMENT
  // Negative terms are inverted here. Their +1s enter the free low bits of the carry rows.
  logic [SUM_BITS-1:0] term          [0:LANES-1];
  logic [LANES-1:0]    term_negative;

  for (genvar j = 0; j < LANES; j++) begin : g_align
    logic [15:0] significand;
    logic [79:0] aligned;

    assign significand      = second_round ? slot_significand[LANES + j] : slot_significand[j];
    assign term_negative[j] = second_round ? slot_sign[LANES + j] : slot_sign[j];
    assign aligned          = {significand, 64'd0} >> lane_shift[j][6:0];
    assign term[j]          = {4'd0, aligned} ^ {SUM_BITS{term_negative[j]}};
  end

  // CARRY-SAVE TREE
  // Four terms and the first round's two rows, six rows to two in three levels of 3:2
  // counters. Carries out of the top bit are dropped, because the sum fits the width.
  logic [SUM_BITS-1:0] s2_sum;
  logic [SUM_BITS-1:0] s2_carry;
  logic [SUM_BITS-1:0] partial_sum;
  logic [SUM_BITS-1:0] partial_carry;
  logic [SUM_BITS-1:0] majority1 [0:1];
  logic [SUM_BITS-1:0] majority2;
  logic [SUM_BITS-1:0] majority3;
  logic [SUM_BITS-1:0] level1    [0:3];
  logic [SUM_BITS-1:0] level2    [0:1];
  logic [SUM_BITS-1:0] level3    [0:1];

  assign partial_sum   = s2_sum & {SUM_BITS{second_round}};
  assign partial_carry = s2_carry & {SUM_BITS{second_round}};

  assign majority1[0] = (term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2]);
  assign majority1[1] = (term[3] & partial_sum) | (term[3] & partial_carry) | (partial_sum & partial_carry);
  assign level1[0]    = term[0] ^ term[1] ^ term[2];
  assign level1[1]    = {majority1[0][SUM_BITS-2:0], term_negative[0]};
  assign level1[2]    = term[3] ^ partial_sum ^ partial_carry;
  assign level1[3]    = {majority1[1][SUM_BITS-2:0], term_negative[1]};

  assign majority2 = (level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2]);
  assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
  assign level2[1] = {majority2[SUM_BITS-2:0], term_negative[2]};

  assign majority3 = (level2[0] & level2[1]) | (level2[0] & level1[3]) | (level2[1] & level1[3]);
  assign level3[0] = level2[0] ^ level2[1] ^ level1[3];
  assign level3[1] = {majority3[SUM_BITS-2:0], term_negative[3]};

  // EXACT PATH
  // The exact sum comes back as its leading 64 bits of magnitude and a sticky bit. It is
  // written into stage 2 as if the tree had made it, and the rest of the pipeline rounds it.
  logic [8*16-1:0]     slot_significands;
  logic [8*9-1:0]      slot_exponents;
  logic                exact_finish;
  logic                exact_negative;
  logic [4:0]          exact_index;
  logic [63:0]         exact_window;
  logic                exact_sticky;
  logic [SUM_BITS-1:0] exact_value;
  logic [8:0]          exact_exponent;

  for (genvar i = 0; i < 8; i++) begin : g_slot_bus
    assign slot_significands[16*i +: 16] = slot_significand[i];
    assign slot_exponents[9*i +: 9]      = slot_exponent[i];
  end

  atb_dot_exact u_exact (
    .clk           (clk),
    .reset         (reset),
    .start         (exact_start),
    .significands  (slot_significands),
    .signs         (slot_sign),
    .exponents     (slot_exponents),
    .busy          (hold_req),
    .finish        (exact_finish),
    .sum_negative  (exact_negative),
    .window_index  (exact_index),
    .window        (exact_window),
    .window_sticky (exact_sticky)
  );

  // Window bit 63 is accumulator bit 32 * index + 31, of weight 2^(32 * index - 235). At bit 82
  // of stage 2 that weight needs exponent_max = 32 * index + 15. Indexes of 13 and up always
  // overflow FP32 and would wrap the 9-bit exponent, so they are clamped.
  assign exact_value    = {1'b0, exact_window, exact_sticky, 18'd0};
  assign exact_exponent = (exact_index >= 5'd13) ? 9'h1FF : {exact_index[3:0], 5'd15};

  // STAGE 2
  logic [8:0] s2_exponent_max;
  logic       s2_nan;
  logic       s2_infinite;
  logic       s2_infinite_sign;
  logic       s2_dp;
  logic       s2_valid;

  // The exact result is written while the block is held, with its slice in stage 2 or still
  // waiting for the second round, whose load is then skipped.
  always_ff @(posedge clk) begin
    if (exact_finish) begin
      s2_sum   <= exact_value ^ {SUM_BITS{exact_negative}};
      s2_carry <= {{(SUM_BITS - 1){1'b0}}, exact_negative};
    end else if (advance && (slots_ready || (second_round && !second_exact))) begin
      s2_sum   <= level3[0];
      s2_carry <= level3[1];
    end
  end

  always_ff @(posedge clk) begin
    if (exact_finish) begin
      s2_exponent_max <= exact_exponent;
    end else if (advance && second_round && !second_exact) begin
      s2_exponent_max <= exponent_max;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && second_round) begin
      s2_nan           <= any_nan;
      s2_infinite      <= any_infinite;
      s2_infinite_sign <= half_negative_infinite;
      s2_dp            <= half_dp;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= second_round;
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
  logic                s3_valid;

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      s3_total         <= total;
      s3_exponent_max  <= s2_exponent_max;
      s3_nan           <= s2_nan;
      s3_infinite      <= s2_infinite;
      s3_infinite_sign <= s2_infinite_sign;
      s3_dp            <= s2_dp;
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

  // Negation keeps the trailing zeros, so they are counted on the total in parallel.
  logic [SUM_BITS-1:0] reversed_total;
  logic [6:0]          total_trailing;

  for (genvar i = 0; i < SUM_BITS; i++) begin : g_reverse
    assign reversed_total[i] = s3_total[SUM_BITS-1-i];
  end

  atb_lzc #(
    .WIDTH (SUM_BITS)
  ) u_tzc (
    .value    (reversed_total),
    .count    (total_trailing),
    .all_zero ()
  );

  // STAGE 4
  logic [SUM_BITS-1:0] s4_magnitude;
  logic [6:0]          s4_zeros;
  logic [6:0]          s4_trailing;
  logic                s4_zero;
  logic                s4_negative;
  logic [8:0]          s4_exponent_max;
  logic                s4_nan;
  logic                s4_infinite;
  logic                s4_infinite_sign;
  logic                s4_dp;
  logic                s4_valid;

  always_ff @(posedge clk) begin
    if (advance && s3_valid) begin
      s4_magnitude     <= magnitude;
      s4_zeros         <= magnitude_zeros;
      s4_trailing      <= total_trailing;
      s4_zero          <= magnitude_zero;
      s4_negative      <= s3_negative;
      s4_exponent_max  <= s3_exponent_max;
      s4_nan           <= s3_nan;
      s4_infinite      <= s3_infinite;
      s4_infinite_sign <= s3_infinite_sign;
      s4_dp            <= s3_dp;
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
  // so the biased FP32 exponent is exponent_max - 122 - leading zeros. Only the significand
  // and round bits are shifted. The sticky bit is set when the lowest set bit lies below the
  // round bit, that is when trailing and leading zeros add up to less than 59.
  logic [SUM_BITS-1:0] normalized;
  logic [7:0]          zeros_total;
  logic                sticky;
  logic                round_up;
  logic [24:0]         rounded;
  logic [10:0]         biased;
  logic                underflow;
  logic                overflow;
  logic [31:0]         result;

  assign normalized  = s4_magnitude << s4_zeros;
  assign zeros_total = {1'b0, s4_trailing} + {1'b0, s4_zeros};
  assign sticky      = (zeros_total < 8'd59);
  assign round_up    = normalized[59] & (sticky | normalized[60]);
  assign rounded     = {1'b0, normalized[83:60]} + {24'd0, round_up};
  assign biased      = {2'd0, s4_exponent_max} - 11'd122 - {4'd0, s4_zeros} + {10'd0, rounded[24]};
  assign underflow   = biased[10] | (biased == 11'd0);
  assign overflow    = ~biased[10] & (biased[9:0] >= 10'd255);

  always_comb begin
    if (s4_nan) begin
      result = atb_pkg::FP32_QNAN;
    end else if (s4_infinite) begin
      result = {s4_infinite_sign, 8'hFF, 23'd0};
    end else if (s4_zero | underflow) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {s4_negative, 8'hFF, 23'd0};
    end else begin
      result = {s4_negative, biased[7:0], rounded[22:0]};
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (advance && s4_valid) begin
      part_data  <= result;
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
