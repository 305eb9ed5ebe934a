// Update lanes that add p*dO into dV and ds*q into dK for the current key row.
module atb_update_unit #(
  parameter int LANES = 4,                       // elements per cycle
  parameter int PARTS = 4                        // beats per pair
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     advance,
  input  logic                     scan_en,

  // p and ds, held from their arrival until the next pair
  input  logic                     pds_valid,
  input  logic                     pds_skip,
  input  logic                     pds_first,
  input  logic                     pds_last,
  input  logic [15:0]              pds_p,
  input  logic [15:0]              pds_ds,

  // delay line
  output logic [$clog2(PARTS)-1:0] read_part,
  output logic                     read_done,
  input  logic [16*LANES-1:0]      read_data,

  // finished key row
  output logic                     row_valid,
  output logic [$clog2(PARTS)-1:0] row_part,
  output logic [32*LANES-1:0]      row_data
);

  localparam int PART_BITS = $clog2(PARTS);

  // READ STAGE
  // Beat b of a pair updates, in every lane, the accumulator of the element that beat b of
  // the delay line holds. The first half of the beats carry q (dK, with ds), the second dO
  // (dV, with p).
  logic                 read_busy;
  logic [PART_BITS-1:0] read_count;
  logic                 read_active;
  logic                 read_end;

  assign read_active = pds_valid | read_busy;
  assign read_part   = read_busy ? read_count : '0;
  assign read_end    = read_active & (read_part == PART_BITS'(PARTS - 1));
  assign read_done   = read_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_busy <= 1'b0;
    end else if (advance) begin
      read_busy <= read_active & ~read_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_count <= read_part + 1'b1;
    end
  end

  // MULTIPLY STAGE
  // The operands are registered first, because the delay line's read multiplexer and the
  // multiplier do not fit one cycle together.
  logic                 multiply_valid;
  logic [PART_BITS-1:0] multiply_part;
  logic                 multiply_first;
  logic                 multiply_last;
  logic                 operand_clk;
  logic                 multiply_skip;
  logic [15:0]          multiply_scalar;
  logic [16*LANES-1:0]  multiply_elements;

  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_valid <= 1'b0;
    end else if (advance) begin
      multiply_valid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      multiply_part  <= read_part;
      multiply_first <= pds_first;
      multiply_last  <= pds_last;
    end
  end

  atb_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((advance & read_active) | reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    multiply_skip     <= pds_skip;
    multiply_scalar   <= read_part[PART_BITS-1] ? pds_p : pds_ds;
    multiply_elements <= read_data;
  end

  // FIRST ADD STAGE
  logic                 first_valid;
  logic [PART_BITS-1:0] first_part;
  logic                 first_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first_part <= multiply_part;
      first_last <= multiply_last;
    end
  end

  // SECOND ADD STAGE
  logic                 second_valid;
  logic [PART_BITS-1:0] second_part;
  logic                 second_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else if (advance) begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      second_part <= first_part;
      second_last <= first_last;
    end
  end

  // WRITE STAGE
  logic                 write_valid;
  logic [PART_BITS-1:0] write_part;
  logic                 write_last;
  logic [PARTS-1:0]     accumulator_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else if (advance) begin
      write_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      write_part <= second_part;
      write_last <= second_last;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_write
    assign accumulator_write[part] = (advance & write_valid & (write_part == PART_BITS'(part))) | reset;
  end

  // LANES
  logic product_enable;
  logic add_enable;

  assign product_enable = (advance & multiply_valid) | reset;
  assign add_enable     = (advance & (first_valid | second_valid)) | reset;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    atb_fma_lane #(
      .ENTRIES (PARTS)
    ) u_lane (
      .clk               (clk),
      .scan_en           (scan_en),
      .product_enable    (product_enable),
      .add_enable        (add_enable),
      .accumulator_write (accumulator_write),
      .scalar            (multiply_scalar),
      .element           (multiply_elements[16*lane +: 16]),
      .skip              (multiply_skip),
      .read_entry        (multiply_part),
      .clear             (multiply_first),
      .sum               (row_data[32*lane +: 32])
    );
  end

  // FINISHED ROW
  assign row_valid = write_valid & write_last;
  assign row_part  = write_part;

endmodule
