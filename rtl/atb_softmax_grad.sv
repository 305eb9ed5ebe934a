// Softmax-gradient unit that turns the tile partials into the broadcast p and ds of each pair.
module atb_softmax_grad #(
  parameter int TAG_WIDTH  = 11,
  parameter int COPIES     = 2,          // broadcast register copies, one per half
  parameter int FIFO_DEPTH = 4           // pairs pushed ahead of their S partials
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  advance,
  input  logic                                  scan_en,
  input  logic [31:0]                           scale,

  input  logic                                  sm_push,
  input  logic [31:0]                           sm_push_l,
  input  logic [31:0]                           sm_push_d,
  input  logic                                  sm_push_masked,
  input  logic [TAG_WIDTH-1:0]                  sm_push_tag,

  input  logic [atb_pkg::TILES-1:0]             part_valid,
  input  logic [atb_pkg::TILES-1:0]             part_is_dp,
  input  logic [atb_pkg::TILES-1:0][31:0]       part_data,

  output logic [COPIES-1:0]                     pds_valid,
  output logic [COPIES-1:0]                     pds_skip,
  output logic [COPIES-1:0][15:0]               pds_p,
  output logic [COPIES-1:0][15:0]               pds_ds,
  output logic [COPIES-1:0][TAG_WIDTH-1:0]      pds_tag
);

  localparam int LAST_STEP   = 18;
  localparam int ENTRY_WIDTH = TAG_WIDTH + 65;
  localparam int POINTER     = (FIFO_DEPTH > 1) ? $clog2(FIFO_DEPTH) : 1;

  // PAIR STEPS
  // pair_step[k] is set in cycle k of a pair, cycle 0 being the one in which its S partials
  // sit in the input registers. Every register below moves only on advancing cycles.
  logic                 clk_run;
  logic                 s_arrive;
  logic                 dp_arrive;
  logic [LAST_STEP:0]   pair_step;

  atb_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_run)
  );

  assign s_arrive  = part_valid[0] & ~part_is_dp[0];
  assign dp_arrive = part_valid[0] & part_is_dp[0];

  always_ff @(posedge clk_run) begin
    if (reset) begin
      pair_step <= '0;
    end else begin
      pair_step <= {pair_step[LAST_STEP-1:0], s_arrive};
    end
  end

  // INPUT REGISTERS
  // Adders 0 and 1 read the first four lanes straight from their registers. The partials of
  // lanes 4 to 7 wait one cycle in their own registers and then move into the first four.
  logic [3:0][31:0] first;
  logic             move;

  assign move = pair_step[0] | pair_step[2];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        clk_first;
    logic        clk_second;
    logic [31:0] first_q;
    logic [31:0] second_q;

    atb_clock_gate u_gate_first (
      .clk         (clk),
      .enable      (advance & (part_valid[lane] | move)),
      .test_enable (scan_en),
      .gated_clk   (clk_first)
    );

    atb_clock_gate u_gate_second (
      .clk         (clk),
      .enable      (advance & part_valid[lane+4]),
      .test_enable (scan_en),
      .gated_clk   (clk_second)
    );

    always_ff @(posedge clk_first) begin
      first_q <= part_valid[lane] ? part_data[lane] : second_q;
    end

    always_ff @(posedge clk_second) begin
      second_q <= part_data[lane+4];
    end

    assign first[lane] = first_q;
  end

  // PUSH FIFO
  logic [ENTRY_WIDTH-1:0] entry [FIFO_DEPTH];
  logic [POINTER-1:0]     write_pointer;
  logic [POINTER-1:0]     read_pointer;
  logic [ENTRY_WIDTH-1:0] head;

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_entry
    logic                   clk_entry;
    logic [ENTRY_WIDTH-1:0] stored;

    atb_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & sm_push & (write_pointer == POINTER'(slot))),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= {sm_push_tag, sm_push_masked, sm_push_d, sm_push_l};
    end

    assign entry[slot] = stored;
  end

  always_ff @(posedge clk_run) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (sm_push) begin
        write_pointer <= (write_pointer == POINTER'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (s_arrive) begin
        read_pointer <= (read_pointer == POINTER'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  assign head = entry[read_pointer];

  // PAIR CONTEXT
  // The head entry leaves the FIFO with the S partials and follows the pair. L is read in
  // cycle 10, D in cycle 12, the mask and tag in cycle 18.
  logic [ENTRY_WIDTH-1:0] context_0;
  logic [ENTRY_WIDTH-1:0] context_1;
  logic [ENTRY_WIDTH-1:0] context_2;
  logic [TAG_WIDTH+32:0]  context_3;
  logic [TAG_WIDTH:0]     context_4;
  logic                   clk_context_0;
  logic                   clk_context_1;
  logic                   clk_context_2;
  logic                   clk_context_3;
  logic                   clk_context_4;

  atb_clock_gate u_gate_context_0 (
    .clk         (clk),
    .enable      (advance & s_arrive),
    .test_enable (scan_en),
    .gated_clk   (clk_context_0)
  );

  atb_clock_gate u_gate_context_1 (
    .clk         (clk),
    .enable      (advance & pair_step[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_context_1)
  );

  atb_clock_gate u_gate_context_2 (
    .clk         (clk),
    .enable      (advance & pair_step[7]),
    .test_enable (scan_en),
    .gated_clk   (clk_context_2)
  );

  atb_clock_gate u_gate_context_3 (
    .clk         (clk),
    .enable      (advance & pair_step[11]),
    .test_enable (scan_en),
    .gated_clk   (clk_context_3)
  );

  atb_clock_gate u_gate_context_4 (
    .clk         (clk),
    .enable      (advance & pair_step[15]),
    .test_enable (scan_en),
    .gated_clk   (clk_context_4)
  );

  always_ff @(posedge clk_context_0) begin
    context_0 <= head;
  end

  always_ff @(posedge clk_context_1) begin
    context_1 <= context_0;
  end

  always_ff @(posedge clk_context_2) begin
    context_2 <= context_1;
  end

  always_ff @(posedge clk_context_3) begin
    context_3 <= context_2[ENTRY_WIDTH-1:32];
  end

  always_ff @(posedge clk_context_4) begin
    context_4 <= context_3[TAG_WIDTH+32:32];
  end

  // ADDERS
  // Cycle  adder 0   adder 1   adder 2          adder 3
  //   0    s0+s1     s2+s3
  //   1    s4+s5     s6+s7
  //   2    d0+d1     d2+d3     S left
  //   3    d4+d5     d6+d7     S right
  //   4                        dP left
  //   5                        dP right
  //   6                                         S = left + right
  //   8                                         dP = left + right
  //  11                                         x = c*S - L
  //  13                                         t = dP - D
  // Each adder takes one operation in each cycle modulo four, so pairs four cycles apart
  // share the adders. Every adder input comes straight from a register because the first
  // adder stage has no time left for a multiplexer; adder 3 gets its operands in registers
  // loaded one cycle ahead.
  logic [3:0][31:0] sum;
  logic [31:0]      left;
  logic [31:0]      operand_a;
  logic [31:0]      operand_b;
  logic [31:0]      dp_total;
  logic [31:0]      scaled;
  logic             clk_left;
  logic             clk_operand;
  logic             clk_dp_total;
  logic             load_operand;

  atb_fp32_add #(
    .STAGES (2)
  ) u_add_0 (
    .clk    (clk_run),
    .enable (1'b1),
    .a      (first[0]),
    .b      (first[1]),
    .sum    (sum[0])
  );

  atb_fp32_add #(
    .STAGES (2)
  ) u_add_1 (
    .clk    (clk_run),
    .enable (1'b1),
    .a      (first[2]),
    .b      (first[3]),
    .sum    (sum[1])
  );

  atb_fp32_add #(
    .STAGES (2)
  ) u_add_2 (
    .clk    (clk_run),
    .enable (1'b1),
    .a      (sum[0]),
    .b      (sum[1]),
    .sum    (sum[2])
  );

  atb_fp32_add #(
    .STAGES (2)
  ) u_add_3 (
    .clk    (clk_run),
    .enable (1'b1),
    .a      (operand_a),
    .b      (operand_b),
    .sum    (sum[3])
  );

  // LEFT HALVES
  atb_clock_gate u_gate_left (
    .clk         (clk),
    .enable      (advance & (pair_step[4] | pair_step[6])),
    .test_enable (scan_en),
    .gated_clk   (clk_left)
  );

  always_ff @(posedge clk_left) begin
    left <= sum[2];
  end

  // ADDER 3 OPERANDS
  assign load_operand = pair_step[5] | pair_step[7] | pair_step[10] | pair_step[12];

  atb_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (advance & load_operand),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    if (pair_step[10]) begin
      operand_a <= scaled;
      operand_b <= {~context_2[31], context_2[30:0]};
    end else if (pair_step[12]) begin
      operand_a <= dp_total;
      operand_b <= {~context_3[31], context_3[30:0]};
    end else begin
      operand_a <= left;
      operand_b <= sum[2];
    end
  end

  atb_clock_gate u_gate_dp_total (
    .clk         (clk),
    .enable      (advance & pair_step[10]),
    .test_enable (scan_en),
    .gated_clk   (clk_dp_total)
  );

  always_ff @(posedge clk_dp_total) begin
    dp_total <= sum[3];
  end

  // SCALE
  // S leaves adder 3 in cycle 8 and c*S is rounded in cycle 10 into the operand register.
  logic [31:0] scale_q;

  always_ff @(posedge clk_run) begin
    scale_q <= scale;
  end

  atb_fp32_mul #(
    .A_SIGNIFICAND      (24),
    .RESULT_SIGNIFICAND (24),
    .STAGES             (2)
  ) u_scale (
    .clk     (clk_run),
    .a       (scale_q),
    .b       (sum[3]),
    .product (scaled)
  );

  // EXP2
  // x leaves adder 3 in cycle 13 and p is ready in cycle 17.
  logic [15:0] p_value;

  atb_exp2 u_exp2 (
    .clk    (clk_run),
    .x      (sum[3]),
    .result (p_value)
  );

  // DS PRODUCT
  // t leaves adder 3 in cycle 15 and is held for the product, which starts in cycle 17 and
  // is rounded in cycle 18 straight into the broadcast register.
  logic        clk_difference;
  logic        clk_p_held;
  logic [31:0] difference;
  logic [15:0] p_held;
  logic [31:0] ds_value;

  atb_clock_gate u_gate_difference (
    .clk         (clk),
    .enable      (advance & pair_step[15]),
    .test_enable (scan_en),
    .gated_clk   (clk_difference)
  );

  atb_clock_gate u_gate_p_held (
    .clk         (clk),
    .enable      (advance & pair_step[17]),
    .test_enable (scan_en),
    .gated_clk   (clk_p_held)
  );

  always_ff @(posedge clk_difference) begin
    difference <= sum[3];
  end

  always_ff @(posedge clk_p_held) begin
    p_held <= p_value;
  end

  atb_fp32_mul #(
    .A_SIGNIFICAND      (8),
    .RESULT_SIGNIFICAND (8),
    .STAGES             (1)
  ) u_ds (
    .clk     (clk_run),
    .a       ({p_value, 16'd0}),
    .b       (difference),
    .product (ds_value)
  );

  // BROADCAST REGISTER
  // The copies are separate registers, one for each half of the tiles, and must not be
  // merged by synthesis.
  logic                 masked;
  logic [15:0]          p_out;
  logic [15:0]          ds_out;
  logic [TAG_WIDTH-1:0] tag_out;

  assign masked  = context_4[0];
  assign tag_out = context_4[TAG_WIDTH:1];
  assign p_out   = masked ? 16'd0 : p_held;
  assign ds_out  = masked ? 16'd0 : ds_value[31:16];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic                 clk_broadcast;
    logic                 valid_q;
    logic                 skip_q;
    logic [15:0]          p_q;
    logic [15:0]          ds_q;
    logic [TAG_WIDTH-1:0] tag_q;

    atb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((advance & pair_step[LAST_STEP]) | reset),
      .test_enable (scan_en),
      .gated_clk   (clk_broadcast)
    );

    (* keep *)
    always_ff @(posedge clk_run) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= pair_step[LAST_STEP];
      end
    end

    // The markers in the tag are reset so that no tile sees an unknown marker.
    (* keep *)
    always_ff @(posedge clk_broadcast) begin
      if (reset) begin
        skip_q <= 1'b0;
        tag_q  <= '0;
      end else begin
        skip_q <= masked;
        tag_q  <= tag_out;
      end
    end

    (* keep *)
    always_ff @(posedge clk_broadcast) begin
      p_q  <= p_out;
      ds_q <= ds_out;
    end

    assign pds_valid[copy] = valid_q;
    assign pds_skip[copy]  = skip_q;
    assign pds_p[copy]     = p_q;
    assign pds_ds[copy]    = ds_q;
    assign pds_tag[copy]   = tag_q;
  end

  // CHECKS
  logic [POINTER:0] fifo_count;

  always_ff @(posedge clk_run) begin
    if (reset) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + (POINTER+1)'(sm_push) - (POINTER+1)'(s_arrive);
    end
  end

  // A pair 5 or 7 cycles after the previous one would meet it on adder 3.
  a_pair_spacing: assert property (@(posedge clk) disable iff (reset)
    advance & s_arrive |-> (pair_step[2:0] == 3'd0) & ~pair_step[4] & ~pair_step[6]);

  a_dp_follows_s: assert property (@(posedge clk) disable iff (reset)
    advance |-> (dp_arrive == pair_step[1]));

  a_fifo_not_empty: assert property (@(posedge clk) disable iff (reset)
    advance & s_arrive |-> (fifo_count != '0));

  a_fifo_not_full: assert property (@(posedge clk) disable iff (reset)
    advance & sm_push |-> (fifo_count < (POINTER+1)'(FIFO_DEPTH)) | s_arrive);

endmodule
