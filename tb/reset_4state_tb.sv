`timescale 1ns/1ps

module reset_4state_tb;

  localparam int RESET_CSR_CYCLES = 8;
  localparam int RUN_CYCLES       = 200;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_csr  = 1'b0;

  initial begin : core_clock
    forever #0.5208 clk_core = ~clk_core;
  end

  // The odd start offset keeps the two clock edges apart.
  initial begin : csr_clock
    #1.373;
    forever #2.5 clk_csr = ~clk_csr;
  end

  // IDLE INPUTS
  logic         rst_core_n   = 1'b0;
  logic         rst_csr_n    = 1'b0;
  logic [127:0] s_kv_tdata   = '0;
  logic         s_kv_tvalid  = 1'b0;
  logic         s_kv_tlast   = 1'b0;
  logic [127:0] s_qd_tdata   = '0;
  logic         s_qd_tvalid  = 1'b0;
  logic         s_qd_tlast   = 1'b0;
  logic         m_ret_tready = 1'b0;
  logic         csr_req      = 1'b0;
  logic         csr_we       = 1'b0;
  logic [7:0]   csr_addr     = '0;
  logic [31:0]  csr_wdata    = '0;
  logic         scan_en      = 1'b0;
  logic         scan_mode    = 1'b0;
  logic [36:0]  scan_in      = '0;

  // OUTPUTS
  logic         s_kv_tready;
  logic         s_qd_tready;
  logic [127:0] m_ret_tdata;
  logic         m_ret_tvalid;
  logic         m_ret_tlast;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [36:0]  scan_out;

  sanya_atb dut (
    .clk_core     (clk_core),
    .clk_csr      (clk_csr),
    .rst_core_n   (rst_core_n),
    .rst_csr_n    (rst_csr_n),
    .s_kv_tdata   (s_kv_tdata),
    .s_kv_tvalid  (s_kv_tvalid),
    .s_kv_tlast   (s_kv_tlast),
    .s_kv_tready  (s_kv_tready),
    .s_qd_tdata   (s_qd_tdata),
    .s_qd_tvalid  (s_qd_tvalid),
    .s_qd_tlast   (s_qd_tlast),
    .s_qd_tready  (s_qd_tready),
    .m_ret_tdata  (m_ret_tdata),
    .m_ret_tvalid (m_ret_tvalid),
    .m_ret_tlast  (m_ret_tlast),
    .m_ret_tready (m_ret_tready),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Every output but the two data buses, which may carry X while nothing is valid
  logic [41:0] control_outputs;

  assign control_outputs = {s_kv_tready, s_qd_tready, m_ret_tvalid, m_ret_tlast, csr_ack, scan_out};

  // BAD INPUT
  // +x_input=NAME leaves that input unknown, to see the check fail.
  string x_input;

  initial begin
    if ($value$plusargs("x_input=%s", x_input)) begin
      case (x_input)
        "rst_core_n":   rst_core_n   = 1'bx;
        "rst_csr_n":    rst_csr_n    = 1'bx;
        "s_kv_tvalid":  s_kv_tvalid  = 1'bx;
        "s_qd_tvalid":  s_qd_tvalid  = 1'bx;
        "m_ret_tready": m_ret_tready = 1'bx;
        "csr_req":      csr_req      = 1'bx;
        "scan_en":      scan_en      = 1'bx;
        "scan_mode":    scan_mode    = 1'bx;
        default:        $fatal(1, "reset_4state: no input %s to leave unknown", x_input);
      endcase
      $display("reset_4state: %s left unknown", x_input);
    end
  end

  // RESET AND RUN
  int checked = 0;
  int unknown = 0;

  initial begin
    repeat (RESET_CSR_CYCLES) @(posedge clk_csr);
    #1.1;
    if (x_input != "rst_core_n") rst_core_n = 1'b1;
    if (x_input != "rst_csr_n") rst_csr_n = 1'b1;

    repeat (RUN_CYCLES) begin
      @(negedge clk_core);
      checked++;
      if ($isunknown(control_outputs)) begin
        unknown++;
        if (unknown <= 5) begin
          $display("reset_4state: cycle %0d after release: s_kv_tready %b s_qd_tready %b m_ret_tvalid %b m_ret_tlast %b csr_ack %b scan_out %b",
                   checked, s_kv_tready, s_qd_tready, m_ret_tvalid, m_ret_tlast, csr_ack, scan_out);
        end
      end
    end

    if (unknown != 0) begin
      $error("reset_4state: control outputs unknown in %0d of %0d cycles after reset", unknown, checked);
    end
    if (dut.stall_top !== 1'b1 || dut.stall_tile !== 2'b11) begin
      $error("reset_4state: stall %b, tile stalls %b while idle, not 1", dut.stall_top, dut.stall_tile);
    end
    if (unknown == 0 && dut.stall_top === 1'b1 && dut.stall_tile === 2'b11) begin
      $display("reset_4state: PASS, %0d cycles after reset with every control output known and the stall set", checked);
    end
    $finish;
  end

  // The run is a few hundred cycles, so a hang ends here.
  initial begin
    #5000;
    $fatal(1, "reset_4state: no end after 5000 ns");
  end

endmodule
