// Queue of each pair's q and dO slice, held from the dot unit's input until the pair's p and ds arrive.
module atb_delay_line #(
  parameter int WIDTH = 64,                      // one beat
  parameter int PARTS = 4,                       // beats per pair
  parameter int DEPTH = 12                       // pairs
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     advance,
  input  logic                     scan_en,
  input  logic                     write_valid,
  input  logic [$clog2(PARTS)-1:0] write_part,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(PARTS)-1:0] read_part,
  input  logic                     read_done,
  output logic [WIDTH-1:0]         read_data
);

  localparam int PART_BITS  = $clog2(PARTS);
  localparam int ENTRY_BITS = $clog2(DEPTH);

  // POINTERS
  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  write_step;
  logic                  read_step;

  assign write_step = advance & write_valid & (write_part == PART_BITS'(PARTS - 1));
  assign read_step  = advance & read_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry <= '0;
    end else if (write_step) begin
      write_entry <= (write_entry == ENTRY_BITS'(DEPTH - 1)) ? '0 : write_entry + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_entry <= '0;
    end else if (read_step) begin
      read_entry <= (read_entry == ENTRY_BITS'(DEPTH - 1)) ? '0 : read_entry + 1'b1;
    end
  end

  // STORAGE
  // Entries past DEPTH are never read, and read as zero so that every index is defined.
  logic [WIDTH-1:0] cell_value [(2**ENTRY_BITS)*PARTS];

  for (genvar unused = DEPTH*PARTS; unused < (2**ENTRY_BITS)*PARTS; unused++) begin : g_unused
    assign cell_value[unused] = '0;
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    for (genvar part = 0; part < PARTS; part++) begin : g_part
      logic             selected;
      logic             cell_clk;
      logic [WIDTH-1:0] value;

      assign selected = advance & write_valid & (write_entry == ENTRY_BITS'(entry)) & (write_part == PART_BITS'(part));

      atb_clock_gate u_gate (
        .clk         (clk),
        .enable      (selected | reset),
        .test_enable (scan_en),
        .gated_clk   (cell_clk)
      );

      always_ff @(posedge cell_clk) begin
        value <= write_data;
      end

      assign cell_value[entry*PARTS+part] = value;
    end
  end

  // READ
  assign read_data = cell_value[{read_entry, read_part}];

endmodule
