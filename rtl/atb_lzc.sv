// Leading zero count as a binary tree.
module atb_lzc #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] count,
  output logic                     all_zero
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int LEAVES = 1 << LEVELS;

  // Node j of level l covers bits [j*2^l +: 2^l] of the padded value and holds an l-bit count.
  logic [LEAVES-1:0]        padded;
  logic [LEAVES-1:0]        node_any   [0:LEVELS];
  logic [LEAVES*LEVELS-1:0] node_count [0:LEVELS];

  // LEAVES
  assign padded        = {value, {(LEAVES - WIDTH){1'b0}}};
  assign node_any[0]   = padded;
  assign node_count[0] = '0;

  // MERGE TREE
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;
    for (genvar j = 0; j < NODES; j++) begin : g_node
      logic upper_any;
      logic lower_any;
      assign upper_any   = node_any[level-1][2*j+1];
      assign lower_any   = node_any[level-1][2*j];
      if (level == 1) begin : g_leaf
        assign node_count[level][j] = ~upper_any;
      end else begin : g_inner
        logic [level-2:0] upper_count;
        logic [level-2:0] lower_count;
        assign upper_count = node_count[level-1][(2*j+1)*(level-1) +: (level-1)];
        assign lower_count = node_count[level-1][(2*j)*(level-1) +: (level-1)];
        assign node_count[level][j*level +: level] = upper_any ? {1'b0, upper_count} : {1'b1, lower_count};
      end
      assign node_any[level][j] = upper_any | lower_any;
    end
    assign node_any[level][LEAVES-1:NODES] = '0;
    assign node_count[level][LEAVES*LEVELS-1:NODES*level] = '0;
  end

  assign count    = node_count[LEVELS][$clog2(WIDTH)-1:0];
  assign all_zero = ~node_any[LEVELS][0];

endmodule
