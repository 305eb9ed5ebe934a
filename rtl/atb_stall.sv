// Stall register with a copy for the top's pipeline and one for each half's tiles.
module atb_stall (
  input  logic       clk,
  input  logic       reset,
  input  logic       pass_running,
  input  logic       out_blocked,
  input  logic       seq_wait,
  input  logic [7:0] part_hold,
  output logic       stall_top,
  output logic [1:0] stall_tile,           // [0] tiles 0-3, [1] tiles 4-7
  output logic       advance
);

  // CAUSES
  // The tiles' part_hold pins are up to 250 um away, so their OR is kept apart from the
  // other causes and meets them only in the last gate before each register.
  (* keep *) logic stall_cause;
  (* keep *) logic hold_any;

  assign stall_cause = ~pass_running | out_blocked | seq_wait;
  assign hold_any    = |part_hold;

  // REPLICAS
  // Three equal registers on purpose, each driving its own region. The attribute stops
  // synthesis from joining them.
  (* keep *) logic stall_top_q;
  (* keep *) logic stall_half_a_q;
  (* keep *) logic stall_half_b_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_top_q <= 1'b1;
    end else begin
      stall_top_q <= stall_cause | hold_any;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_half_a_q <= 1'b1;
    end else begin
      stall_half_a_q <= stall_cause | hold_any;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_half_b_q <= 1'b1;
    end else begin
      stall_half_b_q <= stall_cause | hold_any;
    end
  end

  assign stall_top     = stall_top_q;
  assign stall_tile[0] = stall_half_a_q;
  assign stall_tile[1] = stall_half_b_q;

  // Reset opens every enable of the top so that the synchronous reset reaches gated registers
  assign advance = ~stall_top | reset;

endmodule
