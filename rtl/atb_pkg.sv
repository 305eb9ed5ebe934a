// Sizes shared by the tile and the top.
package atb_pkg;

  // SIZING
  localparam int ELEMS_PER_CYCLE = 4;                        // dot and update elements per cycle
  localparam int HEAD_DIM        = 64;
  localparam int TILES           = 8;
  localparam int TILE_ELEMS      = HEAD_DIM / TILES;         // head elements owned by a tile
  localparam int PAIR_CYCLES     = 2 * TILE_ELEMS / ELEMS_PER_CYCLE;
  localparam int BLOCK_ROWS      = 16;
  localparam int BAND_BLOCKS     = 8;

  // FORMATS
  localparam logic [31:0] FP32_QNAN   = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QNAN   = 16'h7FC0;
  localparam logic [31:0] SCALE_RESET = 32'h3E38_AA3B;       // log2(e)/8

endpackage
