`timescale 1ns/1ps

// The top's checker and the tiles' checkers are bound into modules that exist only in the
// register-transfer design (atb_stall at the top, the units inside the tile), so that a run
// on a netlist of either level elaborates without them. The two sides therefore meet in this
// package and not through hierarchical names. The top's side writes it at every clk_core edge
// from values sampled just before that edge.
package atb_stall_check_pkg;

  bit               top_present = 1'b0;          // the top's side is in the design
  logic             stall_next = 1'b1;           // what the stall register took at the last edge
  logic [1:0]       pds_valid = '0;              // broadcast copies before the last edge, [h] for tiles 4h to 4h+3
  logic [1:0]       pds_skip;
  logic [1:0][1:0]  pds_marks;                   // last and first pair of a key row
  logic [1:0][15:0] pds_p;
  logic [1:0][15:0] pds_ds;

  // LAST CORE RESET
  // What the stores and the stall register did in the clk_core cycle in which rst_core_n fell.
  logic [3:0]       reset_band_writes;           // K and V SRAMs of half A, then half B
  logic [3:0]       reset_stager_writes;         // Q and dO SRAMs of half A, then half B
  logic [2:0]       reset_stall_copies;
  logic             reset_advance;               // the top's enable, which the stall closes
  logic             reset_out_blocked;

  // COUNTS FOR THE BENCH'S SUMMARY
  int               faults = 0;
  bit     [7:0]     tiles = '0;                  // tiles whose checkers are in the design
  int               hold_groups = 0;
  longint           retire_blocks = 0;
  longint           held_edges [8];
  longint           pair_loads [8];

  function automatic void fault(input string message);
    faults++;
    $error("%s", message);
  endfunction

endpackage
