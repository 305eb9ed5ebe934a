// Reset synchronizers of both clock domains and of the register-port handshake.
module atb_resets (
  input  logic clk_core,
  input  logic clk_csr,
  input  logic rst_core_n,
  input  logic rst_csr_n,
  input  logic scan_mode,
  output logic core_rst_n,       // core logic
  output logic csr_hs_rst_n,     // register-port side of the handshake, asserted at once
  output logic csr_late_rst_n,   // the same, asserted on a clk_csr edge
  output logic csr_core_rst_n,   // core reset as the register port sees it
  output logic core_hs_rst_n     // core side of the handshake
);

  logic either_rst_n;
  logic hold_sync_n;
  logic armed;

  // CORE
  atb_reset_sync u_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_n)
  );

  // REGISTER PORT
  // Either reset clears the port side at once, however short the pulse.
  assign either_rst_n = rst_csr_n & rst_core_n;

  atb_reset_sync u_csr_hs (
    .clk         (clk_csr),
    .rst_async_n (either_rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (csr_hs_rst_n)
  );

  atb_reset_sync u_csr_core (
    .clk         (clk_csr),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (csr_core_rst_n)
  );

  // The request toggle is cleared only by this copy, which asserts at least one clk_csr
  // period after the reset does, so that the core side below is already held when the
  // cleared toggle reaches it.
  atb_sync u_csr_late (
    .clk (clk_csr),
    .d   (csr_hs_rst_n),
    .q   (csr_late_rst_n)
  );

  // CORE SIDE OF THE HANDSHAKE
  // The port side's reset enters the core through a plain synchronizer, so that the register
  // block's access enable sees it only on a clk_core edge.
  atb_sync u_core_hs (
    .clk (clk_core),
    .d   (csr_late_rst_n),
    .q   (hold_sync_n)
  );

  // After a core reset the core side stays held until it has seen the port side held and
  // released again, since a short core reset ends before the port side clears its toggle.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!hold_sync_n) begin
      armed <= 1'b1;
    end
  end

  // Both copies are plain scan flops, so they need no bypass in test mode: a reset bypass there
  // would also leave a path from the reset pins to the register block's enables.
  assign core_hs_rst_n = core_rst_n & hold_sync_n & armed;

endmodule
