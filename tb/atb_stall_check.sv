`timescale 1ns/1ps

// TOP
// Edge n is a rising edge of clk_core at which m_ret_tready is sampled low while m_ret_tvalid
// is high, so that the ready register takes the low level at n. This is the edge before which
// ready fell, or any later edge at which it is still low with the beat waiting. The stall
// register (all three copies) must be set by edge n+1, that is read 1 just before edge n+2,
// and every tile's stall input must be 1 just before edge n+2, so that the block holds from
// edge n+2.
module atb_stall_check (
  input logic       clk,
  input logic       reset,
  input logic       stall_input,                 // what the three copies take at the edge
  input logic [2:0] stall_copies,                // top, half A, half B
  input logic       advance,
  input logic       out_blocked
);

  // PORTS AND REGISTERS OF THE TOP
  logic             ret_tvalid;
  logic             ret_tready;
  logic [7:0]       tile_stall;
  logic [1:0]       pds_valid;
  logic [1:0]       pds_skip;
  logic [1:0][1:0]  pds_marks;
  logic [1:0][15:0] pds_p;
  logic [1:0][15:0] pds_ds;
  logic             core_reset_n;                // the port, before its synchronizer
  logic [3:0]       band_writes;
  logic [3:0]       stager_writes;

  assign ret_tvalid    = sanya_atb.m_ret_tvalid;
  assign ret_tready    = sanya_atb.m_ret_tready;
  assign tile_stall    = {sanya_atb.u_tile7.stall, sanya_atb.u_tile6.stall, sanya_atb.u_tile5.stall,
                          sanya_atb.u_tile4.stall, sanya_atb.u_tile3.stall, sanya_atb.u_tile2.stall,
                          sanya_atb.u_tile1.stall, sanya_atb.u_tile0.stall};
  assign pds_valid     = sanya_atb.u_softmax.pds_valid;
  assign pds_skip      = sanya_atb.u_softmax.pds_skip;
  assign pds_marks     = {sanya_atb.u_softmax.pds_tag[1][1:0], sanya_atb.u_softmax.pds_tag[0][1:0]};
  assign pds_p         = sanya_atb.u_softmax.pds_p;
  assign pds_ds        = sanya_atb.u_softmax.pds_ds;
  assign core_reset_n  = sanya_atb.rst_core_n;
  assign band_writes   = {sanya_atb.u_band.g_half[1].u_v_ram.u_ram.ce_in & sanya_atb.u_band.g_half[1].u_v_ram.u_ram.we_in,
                          sanya_atb.u_band.g_half[1].u_k_ram.u_ram.ce_in & sanya_atb.u_band.g_half[1].u_k_ram.u_ram.we_in,
                          sanya_atb.u_band.g_half[0].u_v_ram.u_ram.ce_in & sanya_atb.u_band.g_half[0].u_v_ram.u_ram.we_in,
                          sanya_atb.u_band.g_half[0].u_k_ram.u_ram.ce_in & sanya_atb.u_band.g_half[0].u_k_ram.u_ram.we_in};
  assign stager_writes = {sanya_atb.u_stager.g_half[1].u_do_ram.u_ram.ce_in & sanya_atb.u_stager.g_half[1].u_do_ram.u_ram.we_in,
                          sanya_atb.u_stager.g_half[1].u_q_ram.u_ram.ce_in & sanya_atb.u_stager.g_half[1].u_q_ram.u_ram.we_in,
                          sanya_atb.u_stager.g_half[0].u_do_ram.u_ram.ce_in & sanya_atb.u_stager.g_half[0].u_do_ram.u_ram.we_in,
                          sanya_atb.u_stager.g_half[0].u_q_ram.u_ram.ce_in & sanya_atb.u_stager.g_half[0].u_q_ram.u_ram.we_in};

  // CHECKS AND PUBLICATION
  logic armed        = 1'b0;                     // the core reset has been seen
  logic blocked      = 1'b0;                     // the last edge was an edge n
  logic blocked_late = 1'b0;                     // the edge before it was
  logic stall_taken  = 1'b1;                     // stall_input at the last edge

  initial atb_stall_check_pkg::top_present = 1'b1;

  always @(posedge clk) begin
    if (armed && blocked_late) begin
      atb_stall_check_pkg::retire_blocks++;
      assert (stall_copies === 3'b111)
        else atb_stall_check_pkg::fault($sformatf(
          "%m: stall register copies %b two edges after m_ret_tready was taken low with a beat waiting (expected 111)",
          stall_copies));
      assert (tile_stall === 8'hFF)
        else atb_stall_check_pkg::fault($sformatf(
          "%m: tile stall inputs %b two edges after m_ret_tready was taken low with a beat waiting (expected all ones, tile 7 first)",
          tile_stall));
    end

    // The tiles' checkers take the register's value from its input a cycle early, so that
    // input is held to what the copies show.
    if (armed)
      assert (stall_copies === {3{stall_taken}})
        else atb_stall_check_pkg::fault($sformatf("%m: stall register copies %b after taking %b", stall_copies,
                                                  stall_taken));

    blocked      <= (ret_tvalid === 1'b1) && (ret_tready === 1'b0);
    blocked_late <= blocked;
    stall_taken  <= stall_input;
    if (reset === 1'b1)
      armed <= 1'b1;

    atb_stall_check_pkg::stall_next <= stall_input;
    atb_stall_check_pkg::pds_valid  <= pds_valid;
    atb_stall_check_pkg::pds_skip   <= pds_skip;
    atb_stall_check_pkg::pds_marks  <= pds_marks;
    atb_stall_check_pkg::pds_p      <= pds_p;
    atb_stall_check_pkg::pds_ds     <= pds_ds;
  end

  // CORE RESET ASSERTION
  // The port's reset reaches the logic only through its synchronizers, whose registers take it
  // as a nonblocking update. At the assertion this block therefore still reads the stores and
  // the stall as they stood in that cycle.
  always @(negedge core_reset_n) begin
    atb_stall_check_pkg::reset_band_writes   = band_writes;
    atb_stall_check_pkg::reset_stager_writes = stager_writes;
    atb_stall_check_pkg::reset_stall_copies  = stall_copies;
    atb_stall_check_pkg::reset_advance       = advance;
    atb_stall_check_pkg::reset_out_blocked   = out_blocked;
  end

endmodule

// TILE REGISTERS HELD BY THE STALL
// Edge m is held when the top's stall register reads 1 just before m, that is when it was set
// at m-1 or earlier. No register that the stall holds may change at a held edge. The value is
// taken from the register's input at m-1, which the top's checker holds to the three copies,
// so that a group can be copied at the first held edge. The tile's own stall input is not
// used, so that a tile whose stall arrives a cycle late is caught moving at that edge.
module atb_held_edges (
  input  logic clk,
  input  logic tile_reset,
  output logic held,                             // this edge is held
  output logic check,                            // the last edge was held
  output logic check_clk                         // rises only at those edges
);

  logic armed = 1'b0;                            // the tile's reset has been seen
  logic enable_latched;

  assign held = armed && atb_stall_check_pkg::top_present && atb_stall_check_pkg::stall_next === 1'b1
                && tile_reset === 1'b0;

  initial check = 1'b0;

  always @(posedge clk) begin
    check <= held;
    if (tile_reset === 1'b1)
      armed <= 1'b1;
  end

  // The groups are clocked only at the edges that concern them, which keeps the checks cheap
  // in the long runs, where few edges are held. The enable is latched while the clock is low,
  // as in a clock gate, so the groups still see the values from before the edge.
  always_latch
    if (!clk)
      enable_latched = held | check;

  assign check_clk = clk & enable_latched;

endmodule

// The group is copied at the first edge of a run of held edges and compared after each of
// them. A tile's held edges are worked out once, by the update unit's checker, and the
// checkers of the other units take them from there, so that every tile has one checking clock.
`define ATB_HOLD_GROUP(NAME, WIDTH, STATE) \
  logic [(WIDTH)-1:0] NAME``_copy; \
  initial atb_stall_check_pkg::hold_groups++; \
  always @(posedge check_clk) begin : g_``NAME \
    logic moved; \
    moved = check && (STATE) !== NAME``_copy; \
    if (moved) \
      atb_stall_check_pkg::fault($sformatf("%m: %s changed at a held edge (the stall register took 1 at the edge before)", \
                                           `"NAME`")); \
    if (held && (!check || moved)) \
      NAME``_copy <= STATE; \
  end

`define ATB_HOLD_ARRAY(NAME, WIDTH, COUNT, STATE) \
  logic [(WIDTH)-1:0] NAME``_copy [COUNT]; \
  initial atb_stall_check_pkg::hold_groups++; \
  always @(posedge check_clk) begin : g_``NAME \
    logic moved; \
    moved = check && STATE !== NAME``_copy; \
    if (moved) \
      atb_stall_check_pkg::fault($sformatf("%m: %s changed at a held edge (the stall register took 1 at the edge before)", \
                                           `"NAME`")); \
    if (held && (!check || moved)) \
      NAME``_copy <= STATE; \
  end

// The beat, row and pair registers of the tile itself are seen as the inputs of the dot and
// update units. s2_sum, s2_carry and s2_exponent_max also take the exact path's result, which
// arrives while the block is held.
`define ATB_DOT_HELD(P) {P``beat_valid, P``beat_idx, P``beat_data, P``k_row, P``v_row, P``operand_valid, \
  P``operand_half, P``operand_group, P``operand_left, P``operand_right, P``slot_sign, P``prior_max, P``prior_nan, \
  P``prior_positive_infinite, P``prior_negative_infinite, P``exponent_max, P``half_nan, P``half_positive_infinite, \
  P``half_negative_infinite, P``half_dp, P``slots_ready, P``second_round, P``second_exact, P``s2_nan, \
  P``s2_infinite, P``s2_infinite_sign, P``s2_dp, P``s2_valid, P``s3_total, P``s3_exponent_max, P``s3_nan, \
  P``s3_infinite, P``s3_infinite_sign, P``s3_dp, P``s3_valid, P``s4_magnitude, P``s4_zeros, P``s4_trailing, \
  P``s4_zero, P``s4_negative, P``s4_exponent_max, P``s4_nan, P``s4_infinite, P``s4_infinite_sign, P``s4_dp, \
  P``s4_valid, P``part_data, P``part_is_dp, P``part_valid}

`define ATB_DOT_SUM_HELD(P) {P``s2_sum, P``s2_carry, P``s2_exponent_max}

`define ATB_UPDATE_HELD(P) {P``pds_valid, P``pds_skip, P``pds_first, P``pds_last, P``pds_p, P``pds_ds, \
  P``read_busy, P``read_count, P``multiply_valid, P``multiply_part, P``multiply_first, P``multiply_last, \
  P``multiply_skip, P``multiply_scalar, P``multiply_elements, P``first_valid, P``first_part, P``first_last, \
  P``second_valid, P``second_part, P``second_last, P``write_valid, P``write_part, P``write_last}

`define ATB_LANE_HELD(P) {P``product_q, P``addend_q, P``sum}

`define ATB_ADDER_HELD(P) {P``u_adder.total, P``u_adder.total_exponent, P``u_adder.total_sign, P``u_adder.total_nan, \
  P``u_adder.total_infinite, P``u_adder.total_infinite_sign}

module atb_dot_hold_check #(
  parameter int PIPE_WIDTH = 1,
  parameter int SUM_WIDTH  = 1,
  parameter int ELEMS      = 4,
  parameter int LANES      = 4
) (
  input logic exact_finish
);

  logic held;
  logic check;
  logic check_clk;

  assign held      = atb_tile.u_update.u_hold_check.held;
  assign check     = atb_tile.u_update.u_hold_check.check;
  assign check_clk = atb_tile.u_update.u_hold_check.check_clk;

  `ATB_HOLD_GROUP(dot_pipeline, PIPE_WIDTH, `ATB_DOT_HELD(atb_dot_unit.))
  `ATB_HOLD_ARRAY(operand_exponent, 9, ELEMS, atb_dot_unit.operand_exponent)
  `ATB_HOLD_ARRAY(slot_significand, 16, 8, atb_dot_unit.slot_significand)
  `ATB_HOLD_ARRAY(slot_exponent, 9, 8, atb_dot_unit.slot_exponent)
  `ATB_HOLD_ARRAY(lane_shift, 9, LANES, atb_dot_unit.lane_shift)

  // The exact path writes its result into the stage 2 sum while the block is held, so after
  // an edge with exact_finish set the sum is copied again instead of compared.
  logic [SUM_WIDTH-1:0] dot_stage_2_sum_copy;
  logic                 exact_last = 1'b0;

  initial atb_stall_check_pkg::hold_groups++;

  always @(posedge check_clk) begin : g_dot_stage_2_sum
    logic moved;
    moved = check && !exact_last && `ATB_DOT_SUM_HELD(atb_dot_unit.) !== dot_stage_2_sum_copy;
    if (moved)
      atb_stall_check_pkg::fault($sformatf("%m: %s changed at a held edge (the stall register took 1 at the edge before)",
                                           "dot_stage_2_sum"));
    if (held && (!check || moved || exact_last))
      dot_stage_2_sum_copy <= `ATB_DOT_SUM_HELD(atb_dot_unit.);
    exact_last <= exact_finish;
  end

endmodule

module atb_delay_hold_check #(
  parameter int POINTER_WIDTH = 1,
  parameter int WIDTH         = 1,
  parameter int CELLS         = 1
);

  logic held;
  logic check;
  logic check_clk;

  assign held      = atb_tile.u_update.u_hold_check.held;
  assign check     = atb_tile.u_update.u_hold_check.check;
  assign check_clk = atb_tile.u_update.u_hold_check.check_clk;

  `ATB_HOLD_GROUP(delay_pointers, POINTER_WIDTH, {atb_delay_line.write_entry, atb_delay_line.read_entry})
  `ATB_HOLD_ARRAY(delay_entries, WIDTH, CELLS, atb_delay_line.cell_value)

endmodule

// A parameter may not name a register inside a lane, so the widths of the lane's registers
// are written out: three FP32 values and the adder's middle register (sum, exponent and four
// flags).
module atb_update_hold_check #(
  parameter int WIDTH = 1,
  parameter int LANES = 4,
  parameter int PARTS = 4
) (
  input logic clk,
  input logic tile_reset
);

  logic held;
  logic check;
  logic check_clk;

  atb_held_edges u_edges (.clk (clk), .tile_reset (tile_reset), .held (held), .check (check), .check_clk (check_clk));

  `ATB_HOLD_GROUP(pair_and_update_pipeline, WIDTH, `ATB_UPDATE_HELD(atb_update_unit.))

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    `ATB_HOLD_GROUP(lane_registers, 32 * 3 + 28 + 8 + 4,
                    {`ATB_LANE_HELD(atb_update_unit.g_lane[lane].u_lane.), `ATB_ADDER_HELD(atb_update_unit.g_lane[lane].u_lane.)})
    `ATB_HOLD_ARRAY(lane_accumulators, 32, PARTS, atb_update_unit.g_lane[lane].u_lane.entry_value)
  end

endmodule

module atb_flush_hold_check #(
  parameter int VALUES = 16
);

  logic held;
  logic check;
  logic check_clk;

  assign held      = atb_tile.u_update.u_hold_check.held;
  assign check     = atb_tile.u_update.u_hold_check.check;
  assign check_clk = atb_tile.u_update.u_hold_check.check_clk;

  `ATB_HOLD_ARRAY(flush_values, 32, VALUES, atb_flush_reg.slot_value)

endmodule

// TILE P AND DS INPUT REGISTERS
// After every edge at which the tile advanced, its pair registers hold what the top's
// broadcast register of its half held before that edge: valid always, and the values when
// valid is set, which is when they loaded.
module atb_pds_check (
  input logic        clk,
  input logic        tile_reset,
  input logic        tile_advance,
  input logic        pair_valid,
  input logic        pair_skip,
  input logic        pair_first,
  input logic        pair_last,
  input logic [15:0] pair_p,
  input logic [15:0] pair_ds
);

  int   tile         = -1;
  int   half         = 0;
  logic armed        = 1'b0;
  logic reset_last   = 1'b1;
  logic advance_last = 1'b0;

  // The tile's number is taken from the instance path, which names u_tile0 to u_tile7.
  initial begin : find_tile
    string path;
    path = $sformatf("%m");
    for (int k = 0; k + 6 < path.len(); k++)
      if (path.substr(k, k + 5) == "u_tile" && path.getc(k + 6) >= "0" && path.getc(k + 6) <= "7")
        tile = path.getc(k + 6) - "0";
    if (tile >= 0) begin
      half = tile / 4;
      atb_stall_check_pkg::tiles[tile] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (armed && atb_stall_check_pkg::top_present && reset_last === 1'b0) begin
      assert (tile >= 0)
        else atb_stall_check_pkg::fault($sformatf("%m: no tile number in the instance path"));
      if (advance_last === 1'b1) begin
        assert (pair_valid === atb_stall_check_pkg::pds_valid[half])
          else atb_stall_check_pkg::fault($sformatf(
            "%m: pair_valid %b after an advancing edge, the top's broadcast copy %0d held %b before it",
            pair_valid, half, atb_stall_check_pkg::pds_valid[half]));
        if (pair_valid === 1'b1) begin
          if (tile >= 0)
            atb_stall_check_pkg::pair_loads[tile]++;
          assert ({pair_p, pair_ds} === {atb_stall_check_pkg::pds_p[half], atb_stall_check_pkg::pds_ds[half]})
            else atb_stall_check_pkg::fault($sformatf(
              "%m: pair registers loaded p %h ds %h, the top's broadcast copy %0d held p %h ds %h before the edge",
              pair_p, pair_ds, half, atb_stall_check_pkg::pds_p[half], atb_stall_check_pkg::pds_ds[half]));
          assert ({pair_skip, pair_last, pair_first} === {atb_stall_check_pkg::pds_skip[half], atb_stall_check_pkg::pds_marks[half]})
            else atb_stall_check_pkg::fault($sformatf(
              "%m: pair registers loaded skip %b last %b first %b, the top's broadcast copy %0d held skip %b last %b first %b before the edge",
              pair_skip, pair_last, pair_first, half, atb_stall_check_pkg::pds_skip[half],
              atb_stall_check_pkg::pds_marks[half][1], atb_stall_check_pkg::pds_marks[half][0]));
        end
      end
    end
    if (armed && atb_stall_check_pkg::top_present && tile_reset === 1'b0 && tile >= 0
        && atb_stall_check_pkg::stall_next === 1'b1)
      atb_stall_check_pkg::held_edges[tile]++;

    reset_last   <= tile_reset;
    advance_last <= tile_advance;
    if (tile_reset === 1'b1)
      armed <= 1'b1;
  end

endmodule

// BINDS
bind atb_stall atb_stall_check u_stall_check (
  .clk          (clk),
  .reset        (reset),
  .stall_input  (reset | stall_cause | hold_any),
  .stall_copies ({stall_half_b_q, stall_half_a_q, stall_top_q}),
  .advance      (advance),
  .out_blocked  (out_blocked)
);

bind atb_dot_unit atb_dot_hold_check #(
  .PIPE_WIDTH ($bits(`ATB_DOT_HELD())),
  .SUM_WIDTH  ($bits(`ATB_DOT_SUM_HELD())),
  .ELEMS      (ELEMS),
  .LANES      (LANES)
) u_hold_check (.exact_finish (exact_finish));

bind atb_delay_line atb_delay_hold_check #(
  .POINTER_WIDTH ($bits({write_entry, read_entry})),
  .WIDTH         (WIDTH),
  .CELLS         ($size(cell_value))
) u_hold_check ();

bind atb_update_unit atb_update_hold_check #(
  .WIDTH ($bits(`ATB_UPDATE_HELD())),
  .LANES (LANES),
  .PARTS (PARTS)
) u_hold_check (.clk (clk), .tile_reset (reset));

bind atb_flush_reg atb_flush_hold_check #(
  .VALUES (VALUES)
) u_hold_check ();

bind atb_update_unit atb_pds_check u_pds_check (
  .clk          (clk),
  .tile_reset   (reset),
  .tile_advance (advance),
  .pair_valid   (pds_valid),
  .pair_skip    (pds_skip),
  .pair_first   (pds_first),
  .pair_last    (pds_last),
  .pair_p       (pds_p),
  .pair_ds      (pds_ds)
);

`undef ATB_HOLD_GROUP
`undef ATB_HOLD_ARRAY
`undef ATB_DOT_HELD
`undef ATB_DOT_SUM_HELD
`undef ATB_UPDATE_HELD
`undef ATB_LANE_HELD
`undef ATB_ADDER_HELD
