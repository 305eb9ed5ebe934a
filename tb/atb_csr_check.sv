`timescale 1ns/1ps

module atb_csr_check (
  input logic        clk_csr,
  input logic        rst_csr_n,
  input logic        rst_core_n,
  input logic        armed,
  input logic        csr_req,
  input logic        csr_we,
  input logic [7:0]  csr_addr,
  input logic [31:0] csr_wdata,
  input logic        csr_ack,
  input logic [31:0] csr_rdata
);

  int faults = 0;                                // read by the bench for its verdict

  task automatic fault(input string message);
    faults++;
    $error("%s", message);
  endtask

  logic        last_req     = 1'b0;
  logic        last_we      = 1'b0;
  logic [7:0]  last_addr    = '0;
  logic [31:0] last_wdata   = '0;
  logic        last_ack     = 1'b0;
  logic [31:0] last_rdata   = '0;
  logic        core_held    = 1'b0;              // core reset active at the last edge
  logic        port_held    = 1'b0;              // port reset active at the last edge
  int          reset_pulses = 0;
  int          pulses_seen  = 0;
  int          calm_edges   = 0;                 // edges since the last reset activity
  int          port_pulses  = 0;
  int          port_seen    = 0;
  logic        withdrawable = 1'b0;              // request held through a register-port reset

  // A core reset shorter than a clk_csr period may fall between two edges, so every
  // assertion is counted here and excuses the handshake for the next few edges.
  always @(negedge rst_core_n or negedge rst_csr_n)
    reset_pulses <= reset_pulses + 1;

  always @(negedge rst_csr_n)
    port_pulses <= port_pulses + 1;

  always @(posedge clk_csr) begin
    logic quiet;
    quiet = calm_edges >= 3;

    if (armed) begin

      // UNKNOWN OUTPUTS
      assert (!$isunknown(csr_ack))
        else fault("csr_ack unknown");
      if (csr_ack === 1'b1 && !csr_we)
        assert (!$isunknown(csr_rdata))
          else fault("csr_rdata unknown during a read acknowledge");

      // FOUR PHASES, BLOCK SIDE
      if (csr_ack === 1'b1 && !last_ack)
        assert (last_req)
          else fault("csr_ack rose without a request");
      if (csr_ack === 1'b0 && last_ack && quiet)
        assert (!last_req)
          else fault("csr_ack fell while csr_req was still high");
      if (csr_ack === 1'b1 && last_ack && !last_we)
        assert (csr_rdata === last_rdata)
          else fault("csr_rdata changed during a read acknowledge");

      // FOUR PHASES, REQUESTER SIDE
      if (csr_req && !last_req)
        assert (!last_ack)
          else fault("csr_req raised before csr_ack fell");
      if (last_req && !last_ack && rst_csr_n && !port_held && !withdrawable)
        assert (csr_req)
          else fault("csr_req dropped before csr_ack");
      if (last_req && csr_req && !port_held)
        assert (csr_we == last_we && csr_addr == last_addr && csr_wdata == last_wdata)
          else fault("request fields changed while csr_req was high");

      // NO ACKNOWLEDGE IN RESET
      if (core_held && !rst_core_n)
        assert (csr_ack === 1'b0)
          else fault("csr_ack high while the core is in reset");
      if (port_held && !rst_csr_n)
        assert (csr_ack === 1'b0)
          else fault("csr_ack high while the register port is in reset");
    end

    last_req    <= csr_req;
    last_we     <= csr_we;
    last_addr   <= csr_addr;
    last_wdata  <= csr_wdata;
    last_ack    <= csr_ack === 1'b1;
    last_rdata  <= csr_rdata;
    core_held   <= !rst_core_n;
    port_held   <= !rst_csr_n;
    pulses_seen <= reset_pulses;
    port_seen   <= port_pulses;

    // A request held through a register-port reset is never acknowledged (the reset also clears
    // an acknowledge already given) and is not taken until csr_req has been 0, so the requester
    // withdraws it.
    if (!csr_req)
      withdrawable <= 1'b0;
    else if (!rst_csr_n || port_pulses != port_seen)
      withdrawable <= 1'b1;
    if (!rst_core_n || !rst_csr_n || reset_pulses != pulses_seen)
      calm_edges <= 0;
    else if (calm_edges < 3)
      calm_edges <= calm_edges + 1;
  end

endmodule
