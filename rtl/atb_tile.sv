// Compute tile for eight head elements: slice sums of S and dP, and the key row's dK and dV.
module atb_tile #(
  parameter int ELEMS_PER_CYCLE = atb_pkg::ELEMS_PER_CYCLE,
  parameter int DELAY_PAIRS     = (28 + 16 / ELEMS_PER_CYCLE) / (16 / ELEMS_PER_CYCLE) + 1  // round trip of up to 30 cycles
) (
  input  logic                           clk_core,
  input  logic                           rst_core_n,
  input  logic                           stall,

  input  logic [16*ELEMS_PER_CYCLE-1:0]  qd_data,
  input  logic                           ctl_valid,
  input  logic [2:0]                     ctl_beat,
  input  logic                           ctl_row_first,

  input  logic [127:0]                   kv_data,
  input  logic                           kv_load_k,
  input  logic                           kv_load_v,

  input  logic                           pds_valid,
  input  logic                           pds_skip,
  input  logic                           pds_first,
  input  logic                           pds_last,
  input  logic [15:0]                    pds_p,
  input  logic [15:0]                    pds_ds,

  output logic                           part_valid,
  output logic                           part_is_dp,
  output logic [31:0]                    part_data,
  output logic                           part_hold,

  output logic                           flush_valid,
  output logic [31:0]                    flush_data,
  input  logic                           flush_pop,

  input  logic                           scan_en,
  input  logic [3:0]                     scan_in,
  output logic [3:0]                     scan_out
);

  localparam int PAIR_CYCLES = 2 * atb_pkg::TILE_ELEMS / ELEMS_PER_CYCLE;
  localparam int BEAT_BITS   = $clog2(PAIR_CYCLES);
  localparam int BEAT_WIDTH  = 16 * ELEMS_PER_CYCLE;

  // LOCAL RESET
  // One stage for fanout, so the tile leaves reset a cycle after the top.
  logic reset;

  always_ff @(posedge clk_core) begin
    reset <= ~rst_core_n;
  end

  // STALL
  // The stall is a one-cycle path from the top's register, so only a gate or two lies
  // between it and each enable below.
  logic advance;
  logic pipe_enable;

  assign advance     = ~stall;
  assign pipe_enable = advance | reset;

  // BEAT INPUT REGISTERS
  logic                  beat_valid;
  logic [BEAT_BITS-1:0]  beat_index;
  logic                  beat_clk;
  logic [BEAT_WIDTH-1:0] beat_data;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= ctl_valid;
    end
  end

  atb_clock_gate u_beat_gate (
    .clk         (clk_core),
    .enable      ((advance & ctl_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_index <= ctl_beat[BEAT_BITS-1:0];
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= qd_data;
  end

  // K AND V ROWS
  // The next rows load from the port free of the stall. The top holds kv_data while stalled,
  // so a load seen twice writes the same row. Activation, with beat 0 of a row's first pair,
  // follows the stall, because the dot unit may still hold the previous row's last beats.
  logic         next_k_clk;
  logic         next_v_clk;
  logic         active_clk;
  logic [127:0] next_k;
  logic [127:0] next_v;
  logic [127:0] active_k;
  logic [127:0] active_v;

  atb_clock_gate u_next_k_gate (
    .clk         (clk_core),
    .enable      (kv_load_k | reset),
    .test_enable (scan_en),
    .gated_clk   (next_k_clk)
  );

  atb_clock_gate u_next_v_gate (
    .clk         (clk_core),
    .enable      (kv_load_v | reset),
    .test_enable (scan_en),
    .gated_clk   (next_v_clk)
  );

  atb_clock_gate u_active_gate (
    .clk         (clk_core),
    .enable      ((advance & ctl_valid & ctl_row_first) | reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge next_k_clk) begin
    next_k <= kv_data;
  end

  always_ff @(posedge next_v_clk) begin
    next_v <= kv_data;
  end

  always_ff @(posedge active_clk) begin
    active_k <= next_k;
  end

  always_ff @(posedge active_clk) begin
    active_v <= next_v;
  end

  // P AND DS INPUT REGISTERS
  // The values stay until the next pair arrives, which is at least PAIR_CYCLES cycles later,
  // so they serve every beat of the update.
  logic        pair_valid;
  logic        pair_clk;
  logic        pair_skip;
  logic        pair_first;
  logic        pair_last;
  logic [15:0] pair_p;
  logic [15:0] pair_ds;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else if (advance) begin
      pair_valid <= pds_valid;
    end
  end

  atb_clock_gate u_pair_gate (
    .clk         (clk_core),
    .enable      ((advance & pds_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_skip  <= pds_skip;
    pair_first <= pds_first;
    pair_last  <= pds_last;
    pair_p     <= pds_p;
    pair_ds    <= pds_ds;
  end

  // DOT UNIT
  atb_dot_unit #(
    .ELEMS_PER_CYCLE (ELEMS_PER_CYCLE)
  ) u_dot (
    .clk        (clk_core),
    .reset      (reset),
    .advance    (pipe_enable),
    .beat_valid (beat_valid),
    .beat_idx   (3'(beat_index)),
    .beat_data  (beat_data),
    .k_row      (active_k),
    .v_row      (active_v),
    .part_valid (part_valid),
    .part_is_dp (part_is_dp),
    .part_data  (part_data),
    .hold_req   (part_hold)
  );

  // DELAY LINE
  logic [BEAT_BITS-1:0]  read_part;
  logic                  read_done;
  logic [BEAT_WIDTH-1:0] read_data;

  atb_delay_line #(
    .WIDTH (BEAT_WIDTH),
    .PARTS (PAIR_CYCLES),
    .DEPTH (DELAY_PAIRS)
  ) u_delay (
    .clk         (clk_core),
    .reset       (reset),
    .advance     (advance),
    .scan_en     (scan_en),
    .write_valid (beat_valid),
    .write_part  (beat_index),
    .write_data  (beat_data),
    .read_part   (read_part),
    .read_done   (read_done),
    .read_data   (read_data)
  );

  // UPDATE UNIT
  logic                          row_valid;
  logic [BEAT_BITS-1:0]          row_part;
  logic [32*ELEMS_PER_CYCLE-1:0] row_data;

  atb_update_unit #(
    .LANES (ELEMS_PER_CYCLE),
    .PARTS (PAIR_CYCLES)
  ) u_update (
    .clk       (clk_core),
    .reset     (reset),
    .advance   (advance),
    .scan_en   (scan_en),
    .pds_valid (pair_valid),
    .pds_skip  (pair_skip),
    .pds_first (pair_first),
    .pds_last  (pair_last),
    .pds_p     (pair_p),
    .pds_ds    (pair_ds),
    .read_part (read_part),
    .read_done (read_done),
    .read_data (read_data),
    .row_valid (row_valid),
    .row_part  (row_part),
    .row_data  (row_data)
  );

  // FLUSH REGISTER
  atb_flush_reg #(
    .LANES (ELEMS_PER_CYCLE),
    .PARTS (PAIR_CYCLES)
  ) u_flush (
    .clk         (clk_core),
    .reset       (reset),
    .advance     (advance),
    .scan_en     (scan_en),
    .load_valid  (row_valid),
    .load_part   (row_part),
    .load_data   (row_data),
    .flush_pop   (flush_pop),
    .flush_valid (flush_valid),
    .flush_data  (flush_data)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
