// Reset synchronizer: asserts at once, releases on the second edge of its own clock.
module atb_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan bypass: the tester drives the reset straight from the port
  assign rst_sync_n = scan_mode ? rst_async_n : stage2;

endmodule
