module atb_retire_waits_rule (
  input logic        clk,
  input logic        rst_n,
  input logic        busy,
  input logic        retire_wait,
  input logic        pass_start,
  input logic [31:0] retire_waits
);

  logic        past_valid = 1'b0;
  logic        rst_n_last;
  logic        busy_last;
  logic        wait_last;
  logic [31:0] count_last;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    rst_n_last <= rst_n;
    busy_last  <= busy;
    wait_last  <= retire_wait;
    count_last <= retire_waits;
  end

  // RULE
  // The proof starts from any state of the register block, with the retire-wait bit, BUSY,
  // the resets and the handshake free, so it covers the count of 2^32-1 without reaching it.
  // A START taken while BUSY is 0 clears the count at the edge at which pass_start rises.
  always_comb begin
    if (past_valid) begin
      if (!rst_n_last || pass_start)
        cleared: assert (retire_waits == 32'd0);
      else if (count_last == 32'hFFFF_FFFF)
        saturated: assert (retire_waits == 32'hFFFF_FFFF);
      else
        counted: assert (retire_waits == count_last + {31'd0, busy_last & wait_last});
    end
  end

endmodule

bind atb_regs atb_retire_waits_rule u_retire_waits_rule (
  .clk          (clk),
  .rst_n        (rst_n),
  .busy         (busy),
  .retire_wait  (retire_wait),
  .pass_start   (pass_start),
  .retire_waits (retire_waits)
);
