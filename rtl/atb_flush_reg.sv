// Finished key row of dK and dV, drained one value a pop to the partial-sum buffer.
module atb_flush_reg #(
  parameter int LANES = 4,                       // values loaded per part
  parameter int PARTS = 4                        // parts per key row
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     advance,
  input  logic                     scan_en,
  input  logic                     load_valid,
  input  logic [$clog2(PARTS)-1:0] load_part,
  input  logic [32*LANES-1:0]      load_data,
  input  logic                     flush_pop,
  output logic                     flush_valid,
  output logic [31:0]              flush_data
);

  localparam int VALUES     = LANES * PARTS;
  localparam int PART_BITS  = $clog2(PARTS);
  localparam int INDEX_BITS = $clog2(VALUES);

  // VALUES
  // Value LANES*part+lane is loaded by that lane in that part, so the row leaves in element
  // order, dK[0] to dK[7] and then dV[0] to dV[7].
  logic [31:0] slot_value [VALUES];

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic                load_enable;
    logic                part_clk;
    logic [32*LANES-1:0] value;

    assign load_enable = advance & load_valid & (load_part == PART_BITS'(part));

    atb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_enable | reset),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      value <= load_data;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign slot_value[LANES*part+lane] = value[32*lane +: 32];
    end
  end

  // DRAIN
  // The pop side runs free of the stall, so that the partial-sum buffer can empty the
  // register while the pipeline is held. flush_data comes straight from a register, and the
  // value behind it is selected one pop ahead.
  logic                  row_loaded;
  logic                  taken;
  logic [INDEX_BITS-1:0] next_index;

  assign row_loaded = advance & load_valid & (load_part == PART_BITS'(PARTS - 1));
  assign taken      = flush_pop & flush_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_valid <= 1'b0;
    end else if (row_loaded) begin
      flush_valid <= 1'b1;
    end else if (taken & (next_index == '0)) begin
      flush_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_index <= '0;
    end else if (row_loaded) begin
      next_index <= INDEX_BITS'(1);
    end else if (taken) begin
      next_index <= next_index + 1'b1;
    end
  end

  // Value 0 belongs to the first part, which is loaded before the last one, so it can be
  // copied out as the row completes.
  always_ff @(posedge clk) begin
    if (row_loaded) begin
      flush_data <= slot_value[0];
    end else if (taken) begin
      flush_data <= slot_value[next_index];
    end
  end

endmodule
