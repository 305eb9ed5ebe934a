module atb_retire_waits_check (
  input logic        clk,
  input logic        rst_n,
  input logic        busy,
  input logic        pass_start,
  input logic [31:0] count
);

  logic ret_tvalid;
  logic ret_tready;

  assign ret_tvalid = sanya_atb.m_ret_tvalid;
  assign ret_tready = sanya_atb.m_ret_tready;

  logic        armed      = 1'b0;
  logic [3:1]  pin_wait   = '0;                  // [k]: the pin condition k cycles back
  logic        rst_n_last = 1'b0;
  logic        busy_last  = 1'b0;
  logic [31:0] count_last = '0;

  initial atb_retire_waits_pkg::present = 1'b1;

  // EDGE BY EDGE
  // RETIRE_WAITS against the pins, edge by edge. The pin condition (m_ret_tvalid 1, m_ret_tready
  // 0) of cycle t is added at the edge that ends cycle t+2 if BUSY is 1 in t+2, and the count
  // stops at 2^32-1. A core reset clears it, and so does a START taken while BUSY is 0, which
  // shows as pass_start in the following cycle, so each step is judged one edge late.
  always @(posedge clk) begin
    logic [31:0] expected;
    logic        added;
    added = 1'b0;
    if (rst_n_last !== 1'b1 || pass_start === 1'b1) begin
      expected = '0;
    end else begin
      added    = busy_last === 1'b1 && pin_wait[3] && count_last != 32'hFFFF_FFFF;
      expected = count_last + {31'd0, added};
    end
    if (armed) begin
      atb_retire_waits_pkg::steps++;
      if (added)
        atb_retire_waits_pkg::added++;
      assert (count === expected)
        else atb_stall_check_pkg::fault($sformatf(
          "%m: RETIRE_WAITS %0d after %0d, expected %0d (BUSY %b, pins waited three cycles back %b, reset %b, START taken %b)",
          count, count_last, expected, busy_last, pin_wait[3], !rst_n_last, pass_start));
    end

    pin_wait   = {pin_wait[2:1], ret_tvalid === 1'b1 && ret_tready === 1'b0};
    rst_n_last = rst_n;
    busy_last  = busy;
    count_last = count;
    if (rst_n === 1'b0)
      armed = 1'b1;
  end

endmodule

bind atb_regs atb_retire_waits_check u_retire_waits_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .busy       (busy),
  .pass_start (pass_start),
  .count      (retire_waits)
);
