// Kogge-Stone parallel prefix adder.
module atb_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // Topology as in "Exploiting Parallel Prefix Adders in the Approximate Adders for Low-Power
  // SAD Metric", section II.C (Precise Adders), exact form only. The carry input is position 0.
  localparam int POSITIONS = WIDTH + 1;
  localparam int LEVELS    = $clog2(POSITIONS);

  logic [WIDTH-1:0]     half_sum;
  logic [POSITIONS-1:0] group_generate  [0:LEVELS];
  logic [POSITIONS-1:0] group_propagate [0:LEVELS];

  // PRE-PROCESSING
  assign half_sum           = a ^ b;
  assign group_generate[0]  = {a & b, carry_in};
  assign group_propagate[0] = {half_sum, 1'b0};

  // PREFIX TREE
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar i = 0; i < POSITIONS; i++) begin : g_bit
      if (i >= SPAN) begin : g_black
        assign group_generate[level][i]  = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][i-SPAN]);
        assign group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][i-SPAN];
      end else begin : g_pass
        assign group_generate[level][i]  = group_generate[level-1][i];
        assign group_propagate[level][i] = group_propagate[level-1][i];
      end
    end
  end

  // POST-PROCESSING
  assign sum       = half_sum ^ group_generate[LEVELS][WIDTH-1:0];
  assign carry_out = group_generate[LEVELS][WIDTH];

endmodule
