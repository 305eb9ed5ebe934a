// Reset synchronizers of both clock domains and of the register-port handshake.
module atb_resets (
  input  logic clk_core,
  input  logic clk_csr,
  input  logic rst_core_n,
  input  logic rst_csr_n,
  input  logic scan_mode,
  output logic core_rst_n,       // core logic
  output logic csr_hs_rst_n,     // register-port side of the handshake
  output logic core_hs_rst_n     // core side of the handshake
);

  logic either_rst_n;
  logic csr_side_in_core_n;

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

  // CORE SIDE OF THE HANDSHAKE
  // Released only after the port side has been released, so that the request toggle seen
  // through the core's synchronizer is already the cleared one.
  atb_reset_sync u_core_hs (
    .clk         (clk_core),
    .rst_async_n (csr_hs_rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (csr_side_in_core_n)
  );

  assign core_hs_rst_n = core_rst_n & csr_side_in_core_n;

endmodule
