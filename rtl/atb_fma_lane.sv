// One update lane: a BF16 product rounded to FP32, added into one of its dK and dV accumulators.
module atb_fma_lane #(
  parameter int ENTRIES = 4                      // accumulators, one per beat of a pair
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       product_enable,
  input  logic                       add_enable,
  input  logic [ENTRIES-1:0]         accumulator_write,
  input  logic [15:0]                scalar,           // p or ds
  input  logic [15:0]                element,          // dO or q
  input  logic                       skip,
  input  logic [$clog2(ENTRIES)-1:0] read_entry,
  input  logic                       clear,
  output logic [31:0]                sum
);

  // PRODUCT
  logic [31:0] product;
  logic        product_clk;
  logic [31:0] product_q;
  logic [31:0] addend_q;
  logic [31:0] entry_value [ENTRIES];

  atb_bf16_mul_fp32 u_multiplier (
    .a       (scalar),
    .b       (element),
    .product (product)
  );

  atb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // A masked pair adds +0, which leaves every accumulator value unchanged, so a skipped
  // pair still runs its beats and can start or finish a key row.
  always_ff @(posedge product_clk) begin
    product_q <= skip ? 32'd0 : product;
  end

  // The addend is read in the same stage, a cycle ahead of the adder, so that the
  // accumulator multiplexer stays off the adder's first stage. The accumulator written by
  // the previous pair is ready in time as long as a pair takes four cycles or more.
  always_ff @(posedge product_clk) begin
    addend_q <= clear ? 32'd0 : entry_value[read_entry];
  end

  // ACCUMULATORS
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] value;

    atb_clock_gate u_gate (
      .clk         (clk),
      .enable      (accumulator_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= sum;
    end

    assign entry_value[entry] = value;
  end

  // ADD
  logic add_clk;

  atb_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (add_enable),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  atb_fp32_add #(
    .STAGES (2)
  ) u_adder (
    .clk    (add_clk),
    .enable (1'b1),
    .a      (product_q),
    .b      (addend_q),
    .sum    (sum)
  );

endmodule
