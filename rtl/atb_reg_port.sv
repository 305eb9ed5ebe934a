// Register-port side of the four-phase request and toggle handshake, on clk_csr.
module atb_reg_port (
  input  logic        clk_csr,
  input  logic        hs_rst_n,         // either reset, asserted at once
  input  logic        late_rst_n,       // either reset, asserted on a clk_csr edge
  input  logic        core_rst_n,       // core reset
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
  logic accept;
  logic take;
  logic taken;
  logic pending;
  logic answered;
  logic hs_rst_n_q;
  logic hs_rst_n_qq;
  logic csr_req_q;
  logic reset_began;                   // port side's reset first seen at the last edge

  atb_sync u_ack_sync (
    .clk (clk_csr),
    .d   (ack_toggle),
    .q   (ack_toggle_sync)
  );

  // ACCEPT
  // Of the registers that a request sets, only this one sees the reset without a clock edge, so
  // a request is taken whole at the next edge or not at all, however late the reset asserts.
  always_ff @(posedge clk_csr) begin
    if (!hs_rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= csr_req && late_rst_n && !accept && !taken && !pending && !csr_ack;
    end
  end

  assign take = accept && csr_req;

  // HELD REQUESTS
  // The first edge at which the port sees its reset is read from hs_rst_n_q alone, so that no
  // two registers can disagree on it when the reset asserts close to an edge. A request that
  // stood at that edge and still stands is held off like a taken one.
  always_ff @(posedge clk_csr) begin
    hs_rst_n_q  <= hs_rst_n;
    hs_rst_n_qq <= hs_rst_n_q;
    csr_req_q   <= csr_req;
  end

  assign reset_began = hs_rst_n_qq && !hs_rst_n_q;

  // A request stays taken until csr_req falls. Only a core reset forgets it, so that a request
  // held across a register-port reset is not taken again.
  always_ff @(posedge clk_csr) begin
    if (!core_rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= csr_req && (taken || take || (reset_began && csr_req_q));
    end
  end

  always_ff @(posedge clk_csr) begin
    if (!late_rst_n) begin
      req_toggle <= 1'b0;
    end else if (take) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Held fields, stable from the request toggle to the answer
  always_ff @(posedge clk_csr) begin
    if (take) begin
      held_we    <= csr_we;
      held_word  <= csr_addr[7:2];
      held_wdata <= csr_wdata;
    end
  end

  // ANSWER
  assign answered = pending && (ack_toggle_sync == req_toggle);

  always_ff @(posedge clk_csr) begin
    if (!hs_rst_n) begin
      pending <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      if (take) begin
        pending <= 1'b1;
      end

      if (answered) begin
        pending <= 1'b0;
        csr_ack <= 1'b1;
      end

      // Return to zero
      if (csr_ack && !csr_req) begin
        csr_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_csr) begin
    if (!hs_rst_n) begin
      csr_rdata <= '0;
    end else if (answered) begin
      csr_rdata <= core_rdata;
    end
  end

endmodule
