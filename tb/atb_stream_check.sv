`timescale 1ns/1ps

module atb_stream_check #(
  parameter string PORT            = "stream",
  parameter bit    DRIVEN_BY_BLOCK = 1'b0        // the block drives tvalid, tdata and tlast
) (
  input logic         clk,
  input logic         rst_n,                     // reset of the logic behind the port
  input logic         armed,                     // the block's outputs are defined
  input logic [127:0] tdata,
  input logic         tvalid,
  input logic         tready,
  input logic         tlast
);

  int faults = 0;                                // read by the bench for its verdict

  task automatic fault(input string message);
    faults++;
    $error("%s", message);
  endtask

  logic         waiting   = 1'b0;                // a beat was offered and not taken at the last edge
  logic         in_reset  = 1'b0;                // reset was already active at the last edge
  logic [127:0] last_data = '0;
  logic         last_last = 1'b0;

  always @(posedge clk) begin
    if (armed) begin

      // UNKNOWN CONTROLS
      if (DRIVEN_BY_BLOCK) begin
        assert (!$isunknown(tvalid))
          else fault($sformatf("%stvalid unknown", PORT));
        if (tvalid === 1'b1)
          assert (!$isunknown(tlast))
            else fault($sformatf("%stlast unknown on a valid beat", PORT));
      end else begin
        assert (!$isunknown(tready))
          else fault($sformatf("%stready unknown", PORT));
      end

      // BEAT HELD UNTIL TAKEN
      if (waiting && rst_n) begin
        assert (tvalid === 1'b1)
          else fault($sformatf("%stvalid fell before the beat was taken", PORT));
        assert (tdata === last_data && tlast === last_last)
          else fault($sformatf("%stdata or tlast changed while waiting for tready", PORT));
      end

      // NOTHING MOVES IN RESET
      if (!rst_n)
        assert (!(tvalid === 1'b1 && tready === 1'b1))
          else fault($sformatf("%sbeat transferred during reset", PORT));
      if (in_reset && !rst_n) begin
        if (DRIVEN_BY_BLOCK)
          assert (tvalid === 1'b0)
            else fault($sformatf("%stvalid high during reset", PORT));
        else
          assert (tready === 1'b0)
            else fault($sformatf("%stready high during reset", PORT));
      end
    end

    waiting   <= rst_n && tvalid === 1'b1 && tready !== 1'b1;
    in_reset  <= !rst_n;
    last_data <= tdata;
    last_last <= tlast;
  end

endmodule
