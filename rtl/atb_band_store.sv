// Band store: K and V SRAMs of both halves, slot flags, and the tiles' k and v row registers.
module atb_band_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         scan_en,

  // writes from the stream input
  input  logic         band_wr_valid,
  output logic         band_wr_ready,
  input  logic         band_wr_half,
  input  logic         band_wr_is_v,
  input  logic [7:0]   band_wr_addr,          // slot, row, part
  input  logic [255:0] band_wr_data,

  // slot flags
  input  logic         band_set_complete,
  input  logic [2:0]   band_set_slot,
  input  logic         band_release,
  input  logic [2:0]   band_release_slot,
  output logic [7:0]   band_complete,

  // reads from the sequencer, already qualified by advance
  input  logic         rd_valid,
  input  logic         rd_is_v,
  input  logic [7:0]   rd_addr,

  // row registers driving the tiles, [h] for tiles 4h to 4h+3
  output logic [1:0][255:0] kv_data
);

  // SRAM ACCESS
  logic k_read;
  logic v_read;

  assign k_read        = rd_valid & ~rd_is_v;
  assign v_read        = rd_valid & rd_is_v;
  assign band_wr_ready = band_wr_is_v ? ~v_read : ~k_read;

  logic [1:0][255:0] k_rdata;
  logic [1:0][255:0] v_rdata;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic k_write;
    logic v_write;

    assign k_write = band_wr_valid & (band_wr_half == h[0]) & ~band_wr_is_v & ~k_read;
    assign v_write = band_wr_valid & (band_wr_half == h[0]) & band_wr_is_v & ~v_read;

    atb_sram_256x256 u_k_ram (
      .clk   (clk),
      .ce    (k_read | k_write),
      .we    (k_write),
      .addr  (k_read ? rd_addr : band_wr_addr),
      .wdata (band_wr_data),
      .rdata (k_rdata[h])
    );

    atb_sram_256x256 u_v_ram (
      .clk   (clk),
      .ce    (v_read | v_write),
      .we    (v_write),
      .addr  (v_read ? rd_addr : band_wr_addr),
      .wdata (band_wr_data),
      .rdata (v_rdata[h])
    );
  end

  // READ CAPTURE
  // Same rule as the stager: a read made just before the stall waits in the shadow register.
  logic read_done;
  logic read_is_v;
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
      read_is_v <= rd_is_v;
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

  logic [1:0][255:0] read_row;

  assign read_row[0] = read_is_v ? v_rdata[0] : k_rdata[0];
  assign read_row[1] = read_is_v ? v_rdata[1] : k_rdata[1];

  logic shadow_clk;
  logic stage_clk;
  logic [1:0][255:0] shadow;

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
    shadow <= read_row;
  end

  always_ff @(posedge stage_clk) begin
    kv_data <= shadow_valid ? shadow : read_row;
  end

  // SLOT FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      band_complete <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (band_release && (band_release_slot == s[2:0])) begin
          band_complete[s] <= 1'b0;
        end
        if (band_set_complete && (band_set_slot == s[2:0])) begin
          band_complete[s] <= 1'b1;
        end
      end
    end
  end

endmodule
