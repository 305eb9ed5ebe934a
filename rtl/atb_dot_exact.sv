// Serial exact slice sum on a long two's complement accumulator.
module atb_dot_exact (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic [8*16-1:0]  significands,
  input  logic [7:0]       signs,
  input  logic [8*9-1:0]   exponents,            // ea + eb of each product, 0 for a zero product
  output logic             busy,
  output logic             finish,
  output logic             sum_negative,
  output logic [4:0]       window_index,         // accumulator word of window[63:32]
  output logic [63:0]      window,               // leading two words of the magnitude
  output logic             window_sticky         // a magnitude bit below the window is set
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
    DELIVER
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
          if (step == 5'd16) begin
            state <= RESOLVE;
            step  <= '0;
          end else begin
            step <= step + 5'd1;
          end
        end
        RESOLVE: begin
          if (step == 5'(WORDS + 1)) begin
            state <= EXTRACT;
            step  <= '0;
          end else begin
            step <= step + 5'd1;
          end
        end
        EXTRACT: begin
          if (step == 5'd2) begin
            state <= DELIVER;
          end else begin
            step <= step + 5'd1;
          end
        end
        DELIVER: begin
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

  // PRODUCT CAPTURE
  // The slots are refilled by the next half before the hold takes effect, so the products
  // are copied at the start.
  logic [8*16-1:0] held_significands;
  logic [7:0]      held_signs;
  logic [8*9-1:0]  held_exponents;

  always_ff @(posedge clk) begin
    if (start) begin
      held_significands <= significands;
      held_signs        <= signs;
      held_exponents    <= exponents;
    end
  end

  // PRODUCT PLACEMENT
  // Product k is picked and shifted in step 2k. Its low word is added in step 2k+1 and its
  // high word in step 2k+2.
  logic [2:0]  pick;
  logic [15:0] pick_significand;
  logic [8:0]  pick_exponent;
  logic [8:0]  place_offset;
  logic [47:0] place_shifted;
  logic [3:0]  lane_index;
  logic [31:0] lane_low;
  logic [15:0] lane_high;
  logic        lane_negative;

  assign pick             = step[3:1];
  assign pick_significand = held_significands[16*pick +: 16];
  assign pick_exponent    = held_exponents[9*pick +: 9];
  assign place_offset     = pick_exponent - 9'd2;
  assign place_shifted    = {32'd0, pick_significand} << place_offset[4:0];

  always_ff @(posedge clk) begin
    if (state == ACCUMULATE && !step[0]) begin
      lane_index    <= place_offset[8:5];
      lane_low      <= place_shifted[31:0];
      lane_high     <= place_shifted[47:32];
      lane_negative <= held_signs[pick];
    end
  end

  // WORD ADDER
  // One word and its carry count are read and written back in each step, so a single adder
  // serves the products, the carry counts and the carry resolution.
  logic        negative;
  logic [4:0]  extract_index;
  logic        add_active;
  logic        resolve_active;
  logic [4:0]  add_index;
  logic [4:0]  resolve_index;
  logic [4:0]  read_index;
  logic [31:0] read_word;
  logic [5:0]  read_carries;
  logic [31:0] addend;
  logic [31:0] operand;
  logic        borrow;
  logic [32:0] add_total;
  logic [5:0]  add_adjust;
  logic [5:0]  carries_next;
  logic [5:0]  resolve_carry;                    // signed carry into the word being resolved

  assign add_active     = (state == ACCUMULATE) && (step != 5'd0);
  assign resolve_active = (state == RESOLVE) && (step != 5'd0) && (step <= 5'(WORDS));
  assign add_index      = step[0] ? {1'b0, lane_index} : {1'b0, lane_index} + 5'd1;
  assign resolve_index  = step - 5'd1;
  assign addend         = step[0] ? lane_low : {16'd0, lane_high};

  always_comb begin
    if (state == EXTRACT) begin
      read_index = (step == 5'd0) ? extract_index : extract_index - 5'd1;
    end else if (state == RESOLVE) begin
      read_index = resolve_index;
    end else begin
      read_index = add_index;
    end
  end

  // A negative term is added as its complement plus one, and the borrow of 2^32 goes into
  // the count. A negative carry is added sign-extended with the same borrow.
  assign operand      = resolve_active ? {{26{resolve_carry[5]}}, resolve_carry} : addend ^ {32{lane_negative}};
  assign borrow       = resolve_active ? resolve_carry[5] : lane_negative;
  assign read_word    = (read_index < 5'(WORDS)) ? word[read_index] : 32'd0;
  assign read_carries = (read_index < 5'(WORDS)) ? carries[read_index] : 6'd0;
  assign add_total    = {1'b0, read_word} + {1'b0, operand} + {32'd0, borrow & ~resolve_active};
  assign add_adjust   = {5'd0, add_total[32]} - {5'd0, borrow};
  assign carries_next = read_carries + add_adjust;

  // CARRY RESOLUTION
  // Word r is resolved in step r+1 with the carries counted out of the words below it. Its
  // zero and all-ones checks follow a step later, off the adder's path.
  logic [31:0]      resolved_word;
  logic [4:0]       resolved_index;
  logic             resolved_valid;

  assign resolved_index = step - 5'd2;
  logic             seen_nonzero;
  logic [WORDS-1:0] nonzero_below;               // some word under this one is nonzero
  logic [4:0]       top_nonzero;
  logic [4:0]       top_not_ones;

  always_ff @(posedge clk) begin
    resolved_word <= add_total[31:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resolved_valid <= 1'b0;
    end else begin
      resolved_valid <= resolve_active;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      resolve_carry <= '0;
    end else if (resolve_active) begin
      resolve_carry <= carries_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      seen_nonzero <= 1'b0;
      top_nonzero  <= '0;
      top_not_ones <= '0;
    end else if (resolved_valid) begin
      seen_nonzero                  <= seen_nonzero | (resolved_word != 32'd0);
      nonzero_below[resolved_index] <= seen_nonzero;
      if (resolved_word != 32'd0) begin
        top_nonzero <= resolved_index;
      end
      if (resolved_word != 32'hFFFF_FFFF) begin
        top_not_ones <= resolved_index;
      end
    end
  end

  // ACCUMULATOR WORDS
  for (genvar i = 0; i < WORDS; i++) begin : g_word
    always_ff @(posedge clk) begin
      if (state == CLEAR) begin
        word[i]    <= '0;
        carries[i] <= '0;
      end else if ((add_active || resolve_active) && read_index == 5'(i)) begin
        word[i]    <= add_total[31:0];
        carries[i] <= carries_next;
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
  logic        negative_overflow;

  assign negative       = word[WORDS-1][31];
  assign extract_index  = negative ? top_not_ones : top_nonzero;
  assign below_nonzero  = (read_index < 5'(WORDS)) ? nonzero_below[read_index] : 1'b1;
  assign magnitude_word = negative ? ~raw_word + {31'd0, ~raw_below} : raw_word;

  always_ff @(posedge clk) begin
    if (state == EXTRACT) begin
      raw_word  <= read_word;
      raw_below <= below_nonzero;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXTRACT && step == 5'd1) begin
      window[63:32]     <= magnitude_word;
      window_index      <= extract_index;
      negative_overflow <= negative & (raw_word == 32'd0) & ~raw_below;
      sum_negative      <= negative;
    end else if (state == EXTRACT && step == 5'd2) begin
      if (negative_overflow) begin
        window        <= {32'd1, 32'd0};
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

  assign finish = (state == DELIVER);

endmodule
