diff -ruN a/rtl/atb_dot_exact.sv b/rtl/atb_dot_exact.sv
--- a/rtl/atb_dot_exact.sv
+++ b/rtl/atb_dot_exact.sv
@@ -2,6 +2,7 @@
 module atb_dot_exact (
   input  logic             clk,
   input  logic             reset,
+  input  logic             scan_en,
   input  logic             start,
   input  logic [8*16-1:0]  significands,
   input  logic [7:0]       signs,
@@ -88,22 +89,29 @@
   // PRODUCT CAPTURE
   // The slots are refilled by the next half before the hold takes effect, so the products
   // are copied at the start.
+  logic            held_clk;
   logic [8*16-1:0] held_significands;
   logic [7:0]      held_signs;
   logic [8*9-1:0]  held_exponents;
 
-  always_ff @(posedge clk) begin
-    if (start) begin
-      held_significands <= significands;
-      held_signs        <= signs;
-      held_exponents    <= exponents;
-    end
+  atb_clock_gate u_held_gate (
+    .clk         (clk),
+    .enable      (start),
+    .test_enable (scan_en),
+    .gated_clk   (held_clk)
+  );
+
+  always_ff @(posedge held_clk) begin
+    held_significands <= significands;
+    held_signs        <= signs;
+    held_exponents    <= exponents;
   end
 
   // PRODUCT PLACEMENT
   // Product k is picked and shifted in step 2k. Its low word is added in step 2k+1 and its
   // high word in step 2k+2.
   logic [2:0]  pick;
+  logic        lane_clk;
   logic [15:0] pick_significand;
   logic [8:0]  pick_exponent;
   logic [8:0]  place_offset;
@@ -119,13 +127,18 @@
   assign place_offset     = pick_exponent - 9'd2;
   assign place_shifted    = {32'd0, pick_significand} << place_offset[4:0];
 
-  always_ff @(posedge clk) begin
-    if (state == ACCUMULATE && !step[0]) begin
-      lane_index    <= place_offset[8:5];
-      lane_low      <= place_shifted[31:0];
-      lane_high     <= place_shifted[47:32];
-      lane_negative <= held_signs[pick];
-    end
+  atb_clock_gate u_lane_gate (
+    .clk         (clk),
+    .enable      ((state == ACCUMULATE) & ~step[0]),
+    .test_enable (scan_en),
+    .gated_clk   (lane_clk)
+  );
+
+  always_ff @(posedge lane_clk) begin
+    lane_index    <= place_offset[8:5];
+    lane_low      <= place_shifted[31:0];
+    lane_high     <= place_shifted[47:32];
+    lane_negative <= held_signs[pick];
   end
 
   // WORD ADDER
@@ -182,16 +195,13 @@
   logic             resolved_valid;
 
   assign resolved_index = step - 5'd2;
+  logic             resolve_clk;
   logic             seen_nonzero;
   logic [WORDS-1:0] nonzero_below;               // some word under this one is nonzero
   logic [4:0]       top_nonzero;
   logic [4:0]       top_not_ones;
 
   always_ff @(posedge clk) begin
-    resolved_word <= add_total[31:0];
-  end
-
-  always_ff @(posedge clk) begin
     if (reset) begin
       resolved_valid <= 1'b0;
     end else begin
@@ -199,16 +209,29 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (state == IDLE) begin
+  // These registers are cleared in CLEAR, the state before every IDLE, rather than in IDLE,
+  // so that their gate stays closed while the path waits for a start.
+  atb_clock_gate u_resolve_gate (
+    .clk         (clk),
+    .enable      ((state == CLEAR) | resolve_active | resolved_valid),
+    .test_enable (scan_en),
+    .gated_clk   (resolve_clk)
+  );
+
+  always_ff @(posedge resolve_clk) begin
+    resolved_word <= add_total[31:0];
+  end
+
+  always_ff @(posedge resolve_clk) begin
+    if (state == CLEAR) begin
       resolve_carry <= '0;
     end else if (resolve_active) begin
       resolve_carry <= carries_next;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (state == IDLE) begin
+  always_ff @(posedge resolve_clk) begin
+    if (state == CLEAR) begin
       seen_nonzero <= 1'b0;
       top_nonzero  <= '0;
       top_not_ones <= '0;
@@ -226,21 +249,36 @@
 
   // ACCUMULATOR WORDS
   for (genvar i = 0; i < WORDS; i++) begin : g_word
-    always_ff @(posedge clk) begin
+    logic        word_clk;
+    logic [31:0] value;
+    logic [5:0]  count;
+
+    atb_clock_gate u_gate (
+      .clk         (clk),
+      .enable      ((state == CLEAR) | ((add_active | resolve_active) & (read_index == 5'(i)))),
+      .test_enable (scan_en),
+      .gated_clk   (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
       if (state == CLEAR) begin
-        word[i]    <= '0;
-        carries[i] <= '0;
-      end else if ((add_active || resolve_active) && read_index == 5'(i)) begin
-        word[i]    <= add_total[31:0];
-        carries[i] <= carries_next;
+        value <= '0;
+        count <= '0;
+      end else begin
+        value <= add_total[31:0];
+        count <= carries_next;
       end
     end
+
+    assign word[i]    = value;
+    assign carries[i] = count;
   end
 
   // LEADING WORDS
   // A negative sum is read as its magnitude ~w + 1 word by word: the +1 reaches a word only
   // when every word below it is zero. Step 0 fetches the leading word, step 1 takes it and
   // fetches the word below, step 2 takes that one.
+  logic        extract_clk;
   logic [31:0] raw_word;
   logic        raw_below;
   logic        below_nonzero;
@@ -252,20 +290,25 @@
   assign below_nonzero  = (read_index < 5'(WORDS)) ? nonzero_below[read_index] : 1'b1;
   assign magnitude_word = negative ? ~raw_word + {31'd0, ~raw_below} : raw_word;
 
-  always_ff @(posedge clk) begin
-    if (state == EXTRACT) begin
-      raw_word  <= read_word;
-      raw_below <= below_nonzero;
-    end
+  atb_clock_gate u_extract_gate (
+    .clk         (clk),
+    .enable      (state == EXTRACT),
+    .test_enable (scan_en),
+    .gated_clk   (extract_clk)
+  );
+
+  always_ff @(posedge extract_clk) begin
+    raw_word  <= read_word;
+    raw_below <= below_nonzero;
   end
 
-  always_ff @(posedge clk) begin
-    if (state == EXTRACT && step == 5'd1) begin
+  always_ff @(posedge extract_clk) begin
+    if (step == 5'd1) begin
       window[63:32]     <= magnitude_word;
       window_index      <= extract_index;
       negative_overflow <= negative & (raw_word == 32'd0) & ~raw_below;
       sum_negative      <= negative;
-    end else if (state == EXTRACT && step == 5'd2) begin
+    end else if (step == 5'd2) begin
       if (negative_overflow) begin
         window        <= {32'd1, 32'd0};
         window_sticky <= 1'b0;
diff -ruN a/rtl/atb_dot_unit.sv b/rtl/atb_dot_unit.sv
--- a/rtl/atb_dot_unit.sv
+++ b/rtl/atb_dot_unit.sv
@@ -5,6 +5,7 @@
   input  logic                         clk,
   input  logic                         reset,
   input  logic                         advance,
+  input  logic                         scan_en,
   input  logic                         beat_valid,
   input  logic [2:0]                   beat_idx,
   input  logic [16*ELEMS_PER_CYCLE-1:0] beat_data,
@@ -23,6 +24,9 @@
   localparam int LANES      = 4;                 // aligners, each taking two products of a half
   localparam int SUM_BITS   = 84;                // 80-bit window, three carry bits and the sign
 
+  // Each register group that loads on a valid is clocked through a gate whose enable is the
+  // group's load condition, advance included, so the stall holds the groups at their gates.
+
   // OPERAND REGISTER
   // The row elements are selected and registered with the beat, so the multipliers start
   // from flops. The exponent sums are formed here as well, because the half's largest
@@ -38,6 +42,7 @@
   logic [16*ELEMS-1:0]   operand_left;
   logic [16*ELEMS-1:0]   operand_right;
   logic [8:0]            operand_exponent [0:ELEMS-1];
+  logic                  operand_clk;
   logic                  operand_write;
 
   assign beat_half  = beat_idx[GROUP_BITS];
@@ -55,14 +60,19 @@
     assign beat_exponent[m] = ((left_field == 8'd0) || (right_field == 8'd0)) ? 9'd0 : {1'b0, left_field} + {1'b0, right_field};
   end
 
-  always_ff @(posedge clk) begin
-    if (advance && beat_valid) begin
-      operand_half     <= beat_half;
-      operand_group    <= beat_group;
-      operand_left     <= beat_data;
-      operand_right    <= beat_right;
-      operand_exponent <= beat_exponent;
-    end
+  atb_clock_gate u_operand_gate (
+    .clk         (clk),
+    .enable      (advance & beat_valid),
+    .test_enable (scan_en),
+    .gated_clk   (operand_clk)
+  );
+
+  always_ff @(posedge operand_clk) begin
+    operand_half     <= beat_half;
+    operand_group    <= beat_group;
+    operand_left     <= beat_data;
+    operand_right    <= beat_right;
+    operand_exponent <= beat_exponent;
   end
 
   always_ff @(posedge clk) begin
@@ -128,23 +138,36 @@
   logic        group_negative_infinite;
   logic        first_group;
   logic        last_group;
-  logic        last_write;
 
   assign group_nan               = |product_nan;
   assign group_positive_infinite = |(product_infinite & ~product_sign);
   assign group_negative_infinite = |(product_infinite & product_sign);
   assign last_group              = (operand_group == GROUP_BITS'(LAST_GROUP));
-  assign last_write              = operand_write & last_group;
 
-  always_ff @(posedge clk) begin
-    for (int g = 0; g < HALF_BEATS; g++) begin
-      if (operand_write && operand_group == GROUP_BITS'(g)) begin
-        for (int m = 0; m < ELEMS; m++) begin
-          slot_significand[g*ELEMS + m] <= product_significand[m];
-          slot_exponent[g*ELEMS + m]    <= operand_exponent[m];
-          slot_sign[g*ELEMS + m]        <= product_sign[m];
-        end
-      end
+  logic [HALF_BEATS-1:0] slot_clk;
+
+  for (genvar g = 0; g < HALF_BEATS; g++) begin : g_slot_group
+    logic [15:0]      significand [0:ELEMS-1];
+    logic [8:0]       exponent    [0:ELEMS-1];
+    logic [ELEMS-1:0] sign;
+
+    atb_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (operand_write & (operand_group == GROUP_BITS'(g))),
+      .test_enable (scan_en),
+      .gated_clk   (slot_clk[g])
+    );
+
+    always_ff @(posedge slot_clk[g]) begin
+      significand <= product_significand;
+      exponent    <= operand_exponent;
+      sign        <= product_sign;
+    end
+
+    for (genvar m = 0; m < ELEMS; m++) begin : g_slot
+      assign slot_significand[g*ELEMS + m] = significand[m];
+      assign slot_exponent[g*ELEMS + m]    = exponent[m];
+      assign slot_sign[g*ELEMS + m]        = sign[m];
     end
   end
 
@@ -162,8 +185,9 @@
   end
 
   // HALF REGISTER
-  // The half's largest exponent is known with its last beat's products. Slots 0 to 3 always
-  // hold earlier beats, so their distances are formed here for the first round.
+  // The half's largest exponent is known with its last beat's products, so this register
+  // shares the clock of the last group's slots. Slots 0 to 3 always hold earlier beats, so
+  // their distances are formed here for the first round.
   logic [8:0]       exponent_max;
   logic [8:0]       first_distance [0:LANES-1];
   logic [8:0]       lane_shift     [0:LANES-1];
@@ -177,14 +201,12 @@
     assign first_distance[j] = half_max - slot_exponent[j];
   end
 
-  always_ff @(posedge clk) begin
-    if (last_write) begin
-      exponent_max           <= half_max;
-      half_nan               <= prior_nan | group_nan;
-      half_positive_infinite <= prior_positive_infinite | group_positive_infinite;
-      half_negative_infinite <= prior_negative_infinite | group_negative_infinite;
-      half_dp                <= operand_half;
-    end
+  always_ff @(posedge slot_clk[LAST_GROUP]) begin
+    exponent_max           <= half_max;
+    half_nan               <= prior_nan | group_nan;
+    half_positive_infinite <= prior_positive_infinite | group_positive_infinite;
+    half_negative_infinite <= prior_negative_infinite | group_negative_infinite;
+    half_dp                <= operand_half;
   end
 
   always_ff @(posedge clk) begin
@@ -316,6 +338,7 @@
   atb_dot_exact u_exact (
     .clk           (clk),
     .reset         (reset),
+    .scan_en       (scan_en),
     .start         (exact_start),
     .significands  (slot_significands),
     .signs         (slot_sign),
@@ -341,23 +364,32 @@
   logic       s2_infinite_sign;
   logic       s2_dp;
   logic       s2_valid;
+  logic       s2_clk;
 
   // The exact result is written while the block is held, with its slice in stage 2 or still
-  // waiting for the second round, whose load is then skipped.
-  always_ff @(posedge clk) begin
+  // waiting for the second round, whose load is then skipped. Its gate opens on the exact
+  // path's finish as well as on the rounds.
+  atb_clock_gate u_s2_gate (
+    .clk         (clk),
+    .enable      (exact_finish | (advance & (slots_ready | (second_round & ~second_exact)))),
+    .test_enable (scan_en),
+    .gated_clk   (s2_clk)
+  );
+
+  always_ff @(posedge s2_clk) begin
     if (exact_finish) begin
       s2_sum   <= exact_value ^ {SUM_BITS{exact_negative}};
       s2_carry <= {{(SUM_BITS - 1){1'b0}}, exact_negative};
-    end else if (advance && (slots_ready || (second_round && !second_exact))) begin
+    end else begin
       s2_sum   <= level3[0];
       s2_carry <= level3[1];
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge s2_clk) begin
     if (exact_finish) begin
       s2_exponent_max <= exact_exponent;
-    end else if (advance && second_round && !second_exact) begin
+    end else if (second_round && !second_exact) begin
       s2_exponent_max <= exponent_max;
     end
   end
@@ -400,16 +432,22 @@
   logic                s3_infinite_sign;
   logic                s3_dp;
   logic                s3_valid;
+  logic                s3_clk;
 
-  always_ff @(posedge clk) begin
-    if (advance && s2_valid) begin
-      s3_total         <= total;
-      s3_exponent_max  <= s2_exponent_max;
-      s3_nan           <= s2_nan;
-      s3_infinite      <= s2_infinite;
-      s3_infinite_sign <= s2_infinite_sign;
-      s3_dp            <= s2_dp;
-    end
+  atb_clock_gate u_s3_gate (
+    .clk         (clk),
+    .enable      (advance & s2_valid),
+    .test_enable (scan_en),
+    .gated_clk   (s3_clk)
+  );
+
+  always_ff @(posedge s3_clk) begin
+    s3_total         <= total;
+    s3_exponent_max  <= s2_exponent_max;
+    s3_nan           <= s2_nan;
+    s3_infinite      <= s2_infinite;
+    s3_infinite_sign <= s2_infinite_sign;
+    s3_dp            <= s2_dp;
   end
 
   always_ff @(posedge clk) begin
@@ -474,20 +512,26 @@
   logic                s4_infinite_sign;
   logic                s4_dp;
   logic                s4_valid;
+  logic                s4_clk;
 
-  always_ff @(posedge clk) begin
-    if (advance && s3_valid) begin
-      s4_magnitude     <= magnitude;
-      s4_zeros         <= magnitude_zeros;
-      s4_trailing      <= total_trailing;
-      s4_zero          <= magnitude_zero;
-      s4_negative      <= s3_negative;
-      s4_exponent_max  <= s3_exponent_max;
-      s4_nan           <= s3_nan;
-      s4_infinite      <= s3_infinite;
-      s4_infinite_sign <= s3_infinite_sign;
-      s4_dp            <= s3_dp;
-    end
+  atb_clock_gate u_s4_gate (
+    .clk         (clk),
+    .enable      (advance & s3_valid),
+    .test_enable (scan_en),
+    .gated_clk   (s4_clk)
+  );
+
+  always_ff @(posedge s4_clk) begin
+    s4_magnitude     <= magnitude;
+    s4_zeros         <= magnitude_zeros;
+    s4_trailing      <= total_trailing;
+    s4_zero          <= magnitude_zero;
+    s4_negative      <= s3_negative;
+    s4_exponent_max  <= s3_exponent_max;
+    s4_nan           <= s3_nan;
+    s4_infinite      <= s3_infinite;
+    s4_infinite_sign <= s3_infinite_sign;
+    s4_dp            <= s3_dp;
   end
 
   always_ff @(posedge clk) begin
@@ -537,11 +581,18 @@
   end
 
   // OUTPUT
-  always_ff @(posedge clk) begin
-    if (advance && s4_valid) begin
-      part_data  <= result;
-      part_is_dp <= s4_dp;
-    end
+  logic output_clk;
+
+  atb_clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (advance & s4_valid),
+    .test_enable (scan_en),
+    .gated_clk   (output_clk)
+  );
+
+  always_ff @(posedge output_clk) begin
+    part_data  <= result;
+    part_is_dp <= s4_dp;
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/atb_tile.sv b/rtl/atb_tile.sv
--- a/rtl/atb_tile.sv
+++ b/rtl/atb_tile.sv
@@ -177,6 +177,7 @@
     .clk        (clk_core),
     .reset      (reset),
     .advance    (pipe_enable),
+    .scan_en    (scan_en),
     .beat_valid (beat_valid),
     .beat_idx   (3'(beat_index)),
     .beat_data  (beat_data),
