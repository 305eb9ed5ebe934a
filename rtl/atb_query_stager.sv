// Query stager: Q and dO SRAMs of both halves, L and D registers, and the tiles' beat registers.
module atb_query_stager #(
  parameter int ELEMS_PER_CYCLE = atb_pkg::ELEMS_PER_CYCLE
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         scan_en,

  // writes from the stream input
  input  logic         stg_wr_valid,
  output logic         stg_wr_ready,
  input  logic         stg_wr_half,
  input  logic         stg_wr_is_do,
  input  logic [5:0]   stg_wr_addr,           // buffer, row, part
  input  logic [255:0] stg_wr_data,
  input  logic         ld_wr_valid,
  input  logic         ld_wr_buf,
  input  logic         ld_wr_is_d,
  input  logic [1:0]   ld_wr_group,           // rows 4g to 4g+3
  input  logic [127:0] ld_wr_data,

  // buffer flags
  input  logic         stg_set_complete,
  input  logic         stg_set_buf,
  input  logic         stg_release,
  input  logic         stg_release_buf,
  output logic [1:0]   stg_complete,

  // reads from the sequencer, already qualified by advance
  input  logic         rd_valid,
  input  logic         rd_is_do,
  input  logic [5:0]   rd_addr,
  input  logic         rd_upper,              // second beat of a part, two elements a cycle
  input  logic         ld_sel_buf,
  input  logic [3:0]   ld_sel_row,
  output logic [31:0]  ld_l,
  output logic [31:0]  ld_d,

  // beat registers driving the tiles, [h] for tiles 4h to 4h+3
  output logic [1:0][64*ELEMS_PER_CYCLE-1:0] qd_data
);

  localparam int BEAT_WIDTH  = 16 * ELEMS_PER_CYCLE;   // one tile's beat
  localparam int STAGE_WIDTH = 4 * BEAT_WIDTH;         // four tiles of a half

  // SRAM ACCESS
  // A read owns its SRAM for the cycle, and a write waits for a cycle without one.
  logic q_read;
  logic do_read;

  assign q_read       = rd_valid & ~rd_is_do;
  assign do_read      = rd_valid & rd_is_do;
  assign stg_wr_ready = stg_wr_is_do ? ~do_read : ~q_read;

  logic [1:0][255:0] q_rdata;
  logic [1:0][255:0] do_rdata;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic q_write;
    logic do_write;

    assign q_write  = stg_wr_valid & (stg_wr_half == h[0]) & ~stg_wr_is_do & ~q_read;
    assign do_write = stg_wr_valid & (stg_wr_half == h[0]) & stg_wr_is_do & ~do_read;

    atb_sram_64x256 u_q_ram (
      .clk   (clk),
      .ce    (q_read | q_write),
      .we    (q_write),
      .addr  (q_read ? rd_addr : stg_wr_addr),
      .wdata (stg_wr_data),
      .rdata (q_rdata[h])
    );

    atb_sram_64x256 u_do_ram (
      .clk   (clk),
      .ce    (do_read | do_write),
      .we    (do_write),
      .addr  (do_read ? rd_addr : stg_wr_addr),
      .wdata (stg_wr_data),
      .rdata (do_rdata[h])
    );
  end

  // READ CAPTURE
  // Read data lasts one cycle. When the stall holds the beat registers in that cycle, the data
  // waits in the shadow register and the beat registers take it once the stall clears.
  logic read_done;
  logic read_is_do;
  logic read_upper;
  logic shadow_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_is_do <= rd_is_do;
      read_upper <= rd_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_valid <= 1'b0;
    end else if (advance) begin
      shadow_valid <= 1'b0;
    end else if (read_done) begin
      shadow_valid <= 1'b1;
    end
  end

  logic [1:0][STAGE_WIDTH-1:0] read_beat;

  for (genvar h = 0; h < 2; h++) begin : g_select
    logic [255:0] word;

    assign word = read_is_do ? do_rdata[h] : q_rdata[h];

    for (genvar t = 0; t < 4; t++) begin : g_tile
      if (ELEMS_PER_CYCLE == 4) begin : g_full
        assign read_beat[h][BEAT_WIDTH*t +: BEAT_WIDTH] = word[64*t +: 64];
      end else begin : g_split
        assign read_beat[h][BEAT_WIDTH*t +: BEAT_WIDTH] =
          read_upper ? word[64*t+BEAT_WIDTH +: BEAT_WIDTH] : word[64*t +: BEAT_WIDTH];
      end
    end
  end

  logic shadow_clk;
  logic stage_clk;
  logic [1:0][STAGE_WIDTH-1:0] shadow;

  atb_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      ((read_done & ~advance) | reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  atb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((advance & (read_done | shadow_valid)) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= read_beat;
  end

  always_ff @(posedge stage_clk) begin
    qd_data <= shadow_valid ? shadow : read_beat;
  end

  // BUFFER FLAGS
  // The stream input fills only a buffer whose flag is clear, and the flag clears when the
  // softmax-gradient unit has used the block's last pair.
  always_ff @(posedge clk) begin
    if (reset) begin
      stg_complete <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (stg_release && (stg_release_buf == b[0])) begin
          stg_complete[b] <= 1'b0;
        end
        if (stg_set_complete && (stg_set_buf == b[0])) begin
          stg_complete[b] <= 1'b1;
        end
      end
    end
  end

  // L AND D REGISTERS
  // [buffer][0 for L, 1 for D][row group], four rows a group
  logic [1:0][1:0][3:0][127:0] ld_rows;

  for (genvar b = 0; b < 2; b++) begin : g_ld_buf
    for (genvar k = 0; k < 2; k++) begin : g_ld_kind
      for (genvar g = 0; g < 4; g++) begin : g_ld_group
        logic group_clk;

        atb_clock_gate u_group_gate (
          .clk         (clk),
          .enable      ((ld_wr_valid & (ld_wr_buf == b[0]) & (ld_wr_is_d == k[0])
                         & (ld_wr_group == g[1:0])) | reset),
          .test_enable (scan_en),
          .gated_clk   (group_clk)
        );

        logic [127:0] group_rows;

        always_ff @(posedge group_clk) begin
          group_rows <= ld_wr_data;
        end

        assign ld_rows[b][k][g] = group_rows;
      end
    end
  end

  assign ld_l = ld_rows[ld_sel_buf][0][ld_sel_row[3:2]][32*ld_sel_row[1:0] +: 32];
  assign ld_d = ld_rows[ld_sel_buf][1][ld_sel_row[3:2]][32*ld_sel_row[1:0] +: 32];

endmodule
