// Register-port side of the four-phase request and toggle handshake, on clk_csr.
module atb_reg_port (
  input  logic        clk_csr,
  input  logic        hs_rst_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        req_toggle,       // to the core
  output logic        held_we,
  output logic [5:0]  held_word,
  output logic [31:0] held_wdata,
  input  logic        ack_toggle,       // from the core
  input  logic [31:0] core_rdata        // held by the core from its ack toggle on
);

  logic ack_toggle_sync;
  logic pending;

  atb_sync u_ack_sync (
    .clk (clk_csr),
    .d   (ack_toggle),
    .q   (ack_toggle_sync)
  );

  always_ff @(posedge clk_csr) begin
    if (!hs_rst_n) begin
      req_toggle <= 1'b0;
      pending    <= 1'b0;
      csr_ack    <= 1'b0;
    end else begin
      // New request
      if (csr_req && !csr_ack && !pending) begin
        req_toggle <= ~req_toggle;
        pending    <= 1'b1;
      end

      // Core has answered
      if (pending && (ack_toggle_sync == req_toggle)) begin
        pending <= 1'b0;
        csr_ack <= 1'b1;
      end

      // Return to zero
      if (csr_ack && !csr_req) begin
        csr_ack <= 1'b0;
      end
    end
  end

  // Held fields, stable from the request toggle to the answer
  always_ff @(posedge clk_csr) begin
    if (csr_req && !csr_ack && !pending) begin
      held_we    <= csr_we;
      held_word  <= csr_addr[7:2];
      held_wdata <= csr_wdata;
    end
  end

  always_ff @(posedge clk_csr) begin
    if (!hs_rst_n) begin
      csr_rdata <= '0;
    end else if (pending && (ack_toggle_sync == req_toggle)) begin
      csr_rdata <= core_rdata;
    end
  end

endmodule
