// Serial exact slice sum on a long two's complement accumulator.
module atb_dot_exact (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic [8:0]       exponent_max,         // largest product exponent of the slice
  input  logic [8*16-1:0]  significands,
  input  logic [7:0]       signs,
  input  logic [8*9-1:0]   distances,            // exponent_max minus each product exponent
  output logic             busy,
  output logic             finish,
  output logic [31:0]      result
);

  // Product bit 0 at exponent 2 is accumulator bit 0. Eight products stay below 2^525, so 17
  // words of 32 bits hold every sum with its sign.
  localparam int WORDS = 17;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    ACCUMULATE,
    RESOLVE,
    EXTRACT,
    ROUND
  } state_t;

  state_t      state;
  logic [4:0]  step;
  logic [31:0] word    [0:WORDS-1];
  logic [5:0]  carries [0:WORDS-1];              // signed carries into the next word

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= CLEAR;
      step  <= '0;
      busy  <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          state <= IDLE;
        end
        IDLE: begin
          step <= '0;
          if (start) begin
            state <= ACCUMULATE;
            busy  <= 1'b1;
          end
        end
        ACCUMULATE: begin
          if (step == 5'd17) begin
            state <= RESOLVE;
            step  <= '0;
          end else begin
            step <= step + 5'd1;
          end
        end
        RESOLVE: begin
          if (step == 5'(WORDS)) begin
            state <= EXTRACT;
            step  <= '0;
          end else begin
            step <= step + 5'd1;
          end
        end
        EXTRACT: begin
          if (step == 5'd2) begin
            state <= ROUND;
          end else begin
            step <= step + 5'd1;
          end
        end
        ROUND: begin
          state <= CLEAR;
          busy  <= 1'b0;
        end
        default: begin
          state <= CLEAR;
          busy  <= 1'b0;
        end
      endcase
    end
  end

  // PRODUCT PLACEMENT
  // Product k is picked in step 2k and shifted in step 2k+1. Its low word is added in step
  // 2k+2 and its high word in step 2k+3.
  logic [2:0]  pick;
  logic [15:0] pick_significand;
  logic        pick_negative;
  logic [8:0]  pick_distance;
  logic [8:0]  place_offset;
  logic [47:0] place_shifted;
  logic [3:0]  lane_index;
  logic [31:0] lane_low;
  logic [15:0] lane_high;
  logic        lane_negative;

  assign pick = step[3:1];

  always_ff @(posedge clk) begin
    if (state == ACCUMULATE && !step[0]) begin
      pick_significand <= significands[16*pick +: 16];
      pick_negative    <= signs[pick];
      pick_distance    <= distances[9*pick +: 9];
    end
  end

  assign place_offset  = exponent_max - 9'd2 - pick_distance;
  assign place_shifted = {32'd0, pick_significand} << place_offset[4:0];

  always_ff @(posedge clk) begin
    if (state == ACCUMULATE && step[0]) begin
      lane_index    <= place_offset[8:5];
      lane_low      <= place_shifted[31:0];
      lane_high     <= place_shifted[47:32];
      lane_negative <= pick_negative;
    end
  end

  // WORD ADDER
  logic        negative;
  logic [4:0]  extract_index;
  logic        add_active;
  logic        resolve_active;
  logic [4:0]  read_index;
  logic [31:0] read_word;
  logic [31:0] addend;
  logic [32:0] add_total;
  logic [5:0]  add_adjust;
  logic [4:0]  add_index;

  assign add_active     = (state == ACCUMULATE) && (step >= 5'd2);
  assign resolve_active = (state == RESOLVE) && (step != 5'd0);
  assign add_index      = step[0] ? {1'b0, lane_index} + 5'd1 : {1'b0, lane_index};
  assign addend         = step[0] ? {16'd0, lane_high} : lane_low;

  always_comb begin
    if (state == EXTRACT) begin
      read_index = (step == 5'd0) ? extract_index : extract_index - 5'd1;
    end else if (state == RESOLVE) begin
      read_index = step;
    end else begin
      read_index = add_index;
    end
  end

  assign read_word  = (read_index < 5'(WORDS)) ? word[read_index] : 32'd0;
  assign add_total  = {1'b0, read_word} + {1'b0, addend ^ {32{lane_negative}}} + {32'd0, lane_negative};
  assign add_adjust = {5'd0, add_total[32]} - {5'd0, lane_negative};

  // CARRY RESOLUTION
  // Word r is fetched in step r and resolved in step r+1.
  logic [31:0]      fetched_word;
  logic [5:0]       fetched_carries;
  logic [4:0]       resolve_index;
  logic [5:0]       resolve_carry;
  logic [38:0]      resolve_total;
  logic [31:0]      resolved;
  logic             seen_nonzero;
  logic [WORDS-1:0] nonzero_below;               // some word under this one is nonzero
  logic [4:0]       top_nonzero;
  logic [4:0]       top_not_ones;

  assign resolve_index = step - 5'd1;
  assign resolve_total = {7'd0, fetched_word} + {{33{resolve_carry[5]}}, resolve_carry};
  assign resolved      = resolve_total[31:0];

  always_ff @(posedge clk) begin
    if (state == RESOLVE) begin
      fetched_word    <= read_word;
      fetched_carries <= (step < 5'(WORDS)) ? carries[step] : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      resolve_carry <= '0;
      seen_nonzero  <= 1'b0;
      top_nonzero   <= '0;
      top_not_ones  <= '0;
    end else if (resolve_active) begin
      resolve_carry                <= fetched_carries + resolve_total[37:32];
      seen_nonzero                 <= seen_nonzero | (resolved != 32'd0);
      nonzero_below[resolve_index] <= seen_nonzero;
      if (resolved != 32'd0) begin
        top_nonzero <= resolve_index;
      end
      if (resolved != 32'hFFFF_FFFF) begin
        top_not_ones <= resolve_index;
      end
    end
  end

  // ACCUMULATOR WORDS
  for (genvar i = 0; i < WORDS; i++) begin : g_word
    always_ff @(posedge clk) begin
      if (state == CLEAR) begin
        word[i]    <= '0;
        carries[i] <= '0;
      end else if (add_active && add_index == 5'(i)) begin
        word[i]    <= add_total[31:0];
        carries[i] <= carries[i] + add_adjust;
      end else if (resolve_active && resolve_index == 5'(i)) begin
        word[i] <= resolved;
      end
    end
  end

  // LEADING WORDS
  // A negative sum is read as its magnitude ~w + 1 word by word: the +1 reaches a word only
  // when every word below it is zero. Step 0 fetches the leading word, step 1 takes it and
  // fetches the word below, step 2 takes that one.
  logic [31:0] raw_word;
  logic        raw_below;
  logic        below_nonzero;
  logic [31:0] magnitude_word;
  logic [4:0]  upper_zeros;
  logic        negative_overflow;
  logic [63:0] window;
  logic        window_sticky;
  logic [4:0]  window_index;
  logic [4:0]  window_zeros;
  logic        result_negative;

  assign negative       = word[WORDS-1][31];
  assign extract_index  = negative ? top_not_ones : top_nonzero;
  assign below_nonzero  = (read_index < 5'(WORDS)) ? nonzero_below[read_index] : 1'b1;
  assign magnitude_word = negative ? ~raw_word + {31'd0, ~raw_below} : raw_word;

  atb_lzc #(
    .WIDTH (32)
  ) u_upper_lzc (
    .value    (magnitude_word),
    .count    (upper_zeros),
    .all_zero ()
  );

  always_ff @(posedge clk) begin
    if (state == EXTRACT) begin
      raw_word  <= read_word;
      raw_below <= below_nonzero;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXTRACT && step == 5'd1) begin
      window[63:32]     <= magnitude_word;
      window_zeros      <= upper_zeros;
      window_index      <= extract_index;
      negative_overflow <= negative & (raw_word == 32'd0) & ~raw_below;
      result_negative   <= negative;
    end else if (state == EXTRACT && step == 5'd2) begin
      if (negative_overflow) begin
        window        <= {32'd1, 32'd0};
        window_zeros  <= 5'd31;
        window_sticky <= 1'b0;
        window_index  <= window_index + 5'd1;
      end else if (window_index == 5'd0) begin
        window[31:0]  <= 32'd0;
        window_sticky <= 1'b0;
      end else begin
        window[31:0]  <= magnitude_word;
        window_sticky <= raw_below;
      end
    end
  end

  // ROUNDING
  // The leading word of the magnitude is nonzero unless the whole sum is zero.
  logic        window_zero;
  logic [63:0] normalized;
  logic        round_up;
  logic [24:0] rounded;
  logic [10:0] biased;
  logic        underflow;
  logic        overflow;

  assign window_zero = (window[63:32] == 32'd0);
  assign normalized  = window << window_zeros;
  assign round_up   = normalized[39] & ((|normalized[38:0]) | window_sticky | normalized[40]);
  assign rounded    = {1'b0, normalized[63:40]} + {24'd0, round_up};
  assign biased     = {1'b0, window_index, 5'd0} - 11'd108 - {6'd0, window_zeros} + {10'd0, rounded[24]};
  assign underflow  = biased[10] | (biased == 11'd0);
  assign overflow   = ~biased[10] & (biased[9:0] >= 10'd255);

  assign finish = (state == ROUND);

  always_comb begin
    if (window_zero | underflow) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {result_negative, 8'hFF, 23'd0};
    end else begin
      result = {result_negative, biased[7:0], rounded[22:0]};
    end
  end

endmodule
