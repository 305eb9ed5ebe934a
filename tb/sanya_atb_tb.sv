`timescale 1ns/1ps

module sanya_atb_tb;

  // STREAM PACKETS
  localparam int KV_PACKET  = 768;
  localparam int QD_PACKET  = 264;
  localparam int RET_PACKET = 512;
  localparam int KV_SEEDS   = 256;                 // first seed beat of a K/V packet
  localparam int MAX_BLOCKS = 32;
  localparam int PAIR_CYCLES_MIN = 1024;           // block pair at four elements per cycle

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h04;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_SEQ_LEN      = 8'h0C;
  localparam logic [7:0] ADDR_PASS         = 8'h10;
  localparam logic [7:0] ADDR_WINDOW       = 8'h14;
  localparam logic [7:0] ADDR_SCALE        = 8'h18;
  localparam logic [7:0] ADDR_ERROR        = 8'h1C;
  localparam logic [7:0] ADDR_CYCLES       = 8'h20;
  localparam logic [7:0] ADDR_STALLS       = 8'h24;
  localparam logic [7:0] ADDR_SLOW_SLICES  = 8'h28;
  localparam logic [7:0] ADDR_RETIRE_WAITS = 8'h2C;
  localparam logic [7:0] ADDR_UNMAPPED     = 8'h30;    // first unmapped address

  localparam logic [31:0] ID_VALUE     = 32'h4154_4231;
  localparam logic [31:0] SCALE_RESET  = 32'h3E38_AA3B;
  localparam logic [31:0] WINDOW_RESET = 32'd128;
  localparam logic [31:0] STATUS_BUSY  = 32'd1;
  localparam logic [31:0] STATUS_DONE  = 32'd2;
  localparam logic [31:0] ERROR_KV     = 32'd1;
  localparam logic [31:0] ERROR_QD     = 32'd2;
  localparam logic [31:0] ERROR_START  = 32'd4;

  // STIMULUS MODES
  localparam int GAPS_NONE       = 0;
  localparam int GAPS_RANDOM     = 1;
  localparam int READY_ALWAYS    = 0;
  localparam int READY_RANDOM    = 1;
  localparam int READY_HOLDS     = 2;
  localparam int READY_FOLLOWS   = 3;              // ready only in cycles with tvalid
  localparam int READY_LAST_HELD = 4;              // last beat held until last_beat_release

  localparam string CASE_DIR = "tests/cases/";

  // CLOCKS
  logic   clk_core   = 1'b0;
  logic   clk_csr    = 1'b0;
  longint core_cycle = 0;

  initial begin : core_clock
    real period_ns;
    period_ns = 1.0416;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The odd start offset keeps the two clock edges from ever lining up.
  initial begin : csr_clock
    #1.373;
    forever #2.5 clk_csr = ~clk_csr;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // DESIGN
  logic         rst_core_n = 1'b0;
  logic         rst_csr_n  = 1'b0;
  logic [127:0] s_kv_tdata = '0;
  logic         s_kv_tvalid;
  logic         s_kv_tready;
  logic         s_kv_tlast = 1'b0;
  logic [127:0] s_qd_tdata = '0;
  logic         s_qd_tvalid;
  logic         s_qd_tready;
  logic         s_qd_tlast = 1'b0;
  logic [127:0] m_ret_tdata;
  logic         m_ret_tvalid;
  logic         m_ret_tready;
  logic         m_ret_tlast;
  logic         csr_req   = 1'b0;
  logic         csr_we    = 1'b0;
  logic [7:0]   csr_addr  = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [36:0]  scan_in   = '0;
  logic [36:0]  scan_out;

  sanya_atb dut (
    .clk_core     (clk_core),
    .clk_csr      (clk_csr),
    .rst_core_n   (rst_core_n),
    .rst_csr_n    (rst_csr_n),
    .s_kv_tdata   (s_kv_tdata),
    .s_kv_tvalid  (s_kv_tvalid),
    .s_kv_tready  (s_kv_tready),
    .s_kv_tlast   (s_kv_tlast),
    .s_qd_tdata   (s_qd_tdata),
    .s_qd_tvalid  (s_qd_tvalid),
    .s_qd_tready  (s_qd_tready),
    .s_qd_tlast   (s_qd_tlast),
    .m_ret_tdata  (m_ret_tdata),
    .m_ret_tvalid (m_ret_tvalid),
    .m_ret_tready (m_ret_tready),
    .m_ret_tlast  (m_ret_tlast),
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

  // PROTOCOL CHECKS
  logic checks_armed = 1'b0;

  atb_stream_check #(.PORT("s_kv_"), .DRIVEN_BY_BLOCK(1'b0)) kv_check (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .armed  (checks_armed),
    .tdata  (s_kv_tdata),
    .tvalid (s_kv_tvalid),
    .tready (s_kv_tready),
    .tlast  (s_kv_tlast)
  );

  atb_stream_check #(.PORT("s_qd_"), .DRIVEN_BY_BLOCK(1'b0)) qd_check (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .armed  (checks_armed),
    .tdata  (s_qd_tdata),
    .tvalid (s_qd_tvalid),
    .tready (s_qd_tready),
    .tlast  (s_qd_tlast)
  );

  atb_stream_check #(.PORT("m_ret_"), .DRIVEN_BY_BLOCK(1'b1)) ret_check (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .armed  (checks_armed),
    .tdata  (m_ret_tdata),
    .tvalid (m_ret_tvalid),
    .tready (m_ret_tready),
    .tlast  (m_ret_tlast)
  );

  atb_csr_check csr_check (
    .clk_csr    (clk_csr),
    .rst_csr_n  (rst_csr_n),
    .rst_core_n (rst_core_n),
    .armed      (checks_armed),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata)
  );

  // CASE DATA
  logic [31:0]  case_cfg [0:15];
  logic [127:0] case_kv  [0:MAX_BLOCKS*KV_PACKET-1];
  logic [127:0] case_qd  [0:MAX_BLOCKS*QD_PACKET-1];
  logic [127:0] case_ret [0:MAX_BLOCKS*RET_PACKET-1];
  logic [127:0] retired  [0:MAX_BLOCKS*RET_PACKET-1];   // m_ret_ beats of the current pass
  logic [127:0] feedback [0:MAX_BLOCKS*RET_PACKET-1];   // seeds taken from an earlier pass

  string       case_name     = "";
  int          seq_len       = 0;
  int          pass_index    = 0;
  int          window        = 0;
  logic [31:0] scale         = '0;
  int          slow_slices   = -1;
  int          block_pairs   = 0;
  int          first_query   = 0;
  int          key_blocks    = 0;

  // PASS CONTROL
  // The test sequence sets these. The feeders and the consumer restart when pass_serial moves.
  int  pass_serial   = 0;
  bit  feed_on       = 1'b0;
  int  kv_total      = 0;
  int  qd_total      = 0;
  int  ret_total     = 0;
  int  kv_gap_mode   = GAPS_NONE;
  int  qd_gap_mode   = GAPS_NONE;
  int  ready_mode    = READY_ALWAYS;
  int  kv_hold       = -1;                         // beat held back until released
  int  qd_hold       = -1;
  int  kv_tlast_flip = -1;                         // beat sent with tlast inverted
  int  qd_tlast_flip = -1;
  bit  seeds_fed_back = 1'b0;
  int  ret_hold_beat   [0:63];
  int  ret_hold_length [0:63];
  int  ret_hold_count  = 0;
  bit  last_beat_release = 1'b0;
  int  unsigned random_seed = 1;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Mostly back to back, with short gaps and now and then a long one.
  function automatic int gap_length(input logic [31:0] draw);
    int pick;
    pick = int'(draw % 1000);
    if (pick < 700)
      return 0;
    if (pick < 940)
      return 1 + int'((draw >> 10) % 4);
    if (pick < 997)
      return 8 + int'((draw >> 10) % 60);
    return 200 + int'((draw >> 10) % 800);
  endfunction

  // K/V FEEDER
  int          kv_serial = 0;
  int          kv_next   = 0;                      // beat on the bus or next to offer
  int          kv_wait   = 0;
  logic [31:0] kv_random = 32'h1;
  logic        kv_valid  = 1'b0;

  assign s_kv_tvalid = kv_valid && rst_core_n;

  function automatic logic [127:0] kv_beat(input int index);
    int slot;
    slot = index % KV_PACKET;
    if (seeds_fed_back && slot >= KV_SEEDS)
      return feedback[(index / KV_PACKET) * RET_PACKET + slot - KV_SEEDS];
    return case_kv[index];
  endfunction

  always @(posedge clk_core) begin : kv_feeder
    int          next;
    int          wait_cycles;
    logic [31:0] draw;
    next        = kv_next;
    wait_cycles = kv_wait;
    draw        = kv_random;
    if (kv_serial != pass_serial || !rst_core_n || !feed_on) begin
      kv_serial <= pass_serial;
      next        = 0;
      wait_cycles = 0;
      draw        = random_seed ^ 32'h6B0F_3A51 ^ pass_serial;
      kv_valid   <= 1'b0;
    end else begin
      if (kv_valid && s_kv_tready) begin
        next = next + 1;
        if (kv_gap_mode == GAPS_RANDOM) begin
          draw        = next_random(draw);
          wait_cycles = gap_length(draw);
        end
      end else if (wait_cycles > 0) begin
        wait_cycles = wait_cycles - 1;
      end
      if (!(kv_valid && !s_kv_tready)) begin
        if (next < kv_total && wait_cycles == 0 && next != kv_hold) begin
          kv_valid   <= 1'b1;
          s_kv_tdata <= kv_beat(next);
          s_kv_tlast <= ((next % KV_PACKET) == KV_PACKET - 1) ^ (next == kv_tlast_flip);
        end else begin
          kv_valid <= 1'b0;
        end
      end
    end
    kv_next   <= next;
    kv_wait   <= wait_cycles;
    kv_random <= draw;
  end

  // Q/DO FEEDER
  int          qd_serial = 0;
  int          qd_next   = 0;
  int          qd_wait   = 0;
  logic [31:0] qd_random = 32'h1;
  logic        qd_valid  = 1'b0;

  assign s_qd_tvalid = qd_valid && rst_core_n;

  always @(posedge clk_core) begin : qd_feeder
    int          next;
    int          wait_cycles;
    logic [31:0] draw;
    next        = qd_next;
    wait_cycles = qd_wait;
    draw        = qd_random;
    if (qd_serial != pass_serial || !rst_core_n || !feed_on) begin
      qd_serial <= pass_serial;
      next        = 0;
      wait_cycles = 0;
      draw        = random_seed ^ 32'h2C9E_11D7 ^ pass_serial;
      qd_valid   <= 1'b0;
    end else begin
      if (qd_valid && s_qd_tready) begin
        next = next + 1;
        if (qd_gap_mode == GAPS_RANDOM) begin
          draw        = next_random(draw);
          wait_cycles = gap_length(draw);
        end
      end else if (wait_cycles > 0) begin
        wait_cycles = wait_cycles - 1;
      end
      if (!(qd_valid && !s_qd_tready)) begin
        if (next < qd_total && wait_cycles == 0 && next != qd_hold) begin
          qd_valid   <= 1'b1;
          s_qd_tdata <= case_qd[next];
          s_qd_tlast <= ((next % QD_PACKET) == QD_PACKET - 1) ^ (next == qd_tlast_flip);
        end else begin
          qd_valid <= 1'b0;
        end
      end
    end
    qd_next   <= next;
    qd_wait   <= wait_cycles;
    qd_random <= draw;
  end

  // RETIRE CONSUMER
  int          ret_serial     = 0;
  int          ret_count      = 0;
  int          ret_mismatches = 0;
  int          ret_strays     = 0;
  int          ret_run        = 0;                 // cycles left in the current ready level
  int          ret_hold_index = 0;
  logic [31:0] ret_random     = 32'h1;
  logic        ret_ready      = 1'b1;
  longint      ret_block_cycle [0:MAX_BLOCKS-1];   // cycle of each key block's first beat

  assign m_ret_tready = (ready_mode == READY_FOLLOWS ? m_ret_tvalid === 1'b1 : ret_ready) && rst_core_n;

  always @(posedge clk_core) begin : ret_consumer
    int          count;
    int          run;
    logic [31:0] draw;
    logic        ready;
    count = ret_count;
    run   = ret_run;
    draw  = ret_random;
    ready = ret_ready;
    if (ret_serial != pass_serial) begin
      ret_serial     <= pass_serial;
      ret_mismatches <= 0;
      ret_hold_index <= 0;
      count = 0;
      run   = 0;
      draw  = random_seed ^ 32'h51A7_C0DE ^ pass_serial;
      ready = 1'b1;
    end else begin

      // check the beat
      if (m_ret_tvalid === 1'b1 && m_ret_tready) begin
        if (!feed_on || count >= ret_total) begin
          ret_strays <= ret_strays + 1;
          if (ret_strays < 4)
            $display("BENCH FAIL m_ret_ beat %0d of case %s is more than the %0d expected (cycle %0d)",
                     count, case_name, ret_total, core_cycle);
        end else begin
          retired[count] <= m_ret_tdata;
          if (count % RET_PACKET == 0)
            ret_block_cycle[count / RET_PACKET] <= core_cycle;
          if (m_ret_tdata !== case_ret[count] || m_ret_tlast !== (count % RET_PACKET == RET_PACKET - 1)) begin
            ret_mismatches <= ret_mismatches + 1;
            if (ret_mismatches < 8)
              $display("BENCH FAIL %s m_ret_ beat %0d (key block %0d, beat %0d): %h tlast %b, expected %h tlast %b",
                       case_name, count, count / RET_PACKET, count % RET_PACKET, m_ret_tdata, m_ret_tlast,
                       case_ret[count], count % RET_PACKET == RET_PACKET - 1);
          end
        end
        count = count + 1;
      end

      // next ready level
      case (ready_mode)
        READY_RANDOM: begin
          if (run > 0) begin
            run = run - 1;
          end else begin
            draw  = next_random(draw);
            ready = !ready;
            if (ready)
              run = 4 + int'(draw % 40);
            else if (draw % 1000 < 860)
              run = int'((draw >> 8) % 4);
            else if (draw % 1000 < 985)
              run = 16 + int'((draw >> 8) % 80);
            else
              run = 300 + int'((draw >> 8) % 900);
          end
        end
        READY_HOLDS: begin
          if (run > 0) begin
            run   = run - 1;
            ready = run == 0;
          end else if (ret_hold_index < ret_hold_count && count == ret_hold_beat[ret_hold_index]) begin
            run   = ret_hold_length[ret_hold_index];
            ready = 1'b0;
            ret_hold_index <= ret_hold_index + 1;
          end else begin
            ready = 1'b1;
          end
        end
        READY_LAST_HELD:
          ready = count != ret_total - 1 || last_beat_release;
        default:
          ready = 1'b1;
      endcase
    end
    ret_count  <= count;
    ret_run    <= run;
    ret_random <= draw;
    ret_ready  <= ready;
  end

  // RETIRE WAITS
  // The count that RETIRE_WAITS must hold in the current core cycle. A cycle with m_ret_tvalid
  // 1 and m_ret_tready 0 at the pins is added at the edge that ends the second cycle after it.
  // BUSY stays 1 until two cycles after the last beat of a pass, and no beat waits outside a
  // pass, so the count needs no copy of BUSY. Late-ready cycles (a beat offered after a cycle
  // of ready low) are what the stall's out_blocked also flags, and are counted for the log.
  longint waits_counted = 0;
  longint late_ready    = 0;
  int     waits_serial  = 0;
  logic   wait_1        = 1'b0;                    // pin condition one and two cycles back
  logic   wait_2        = 1'b0;
  logic   ready_1       = 1'b1;

  always @(posedge clk_core) begin : retire_waits
    if (!rst_core_n) begin
      wait_1        <= 1'b0;
      wait_2        <= 1'b0;
      ready_1       <= 1'b1;
      waits_counted <= 0;
    end else begin
      wait_1  <= m_ret_tvalid === 1'b1 && m_ret_tready === 1'b0;
      wait_2  <= wait_1;
      ready_1 <= m_ret_tready;
      if (waits_serial != pass_serial) begin
        waits_serial  <= pass_serial;
        waits_counted <= 0;
        late_ready    <= 0;
      end else begin
        if (wait_2 && waits_counted < 64'hFFFF_FFFF)
          waits_counted <= waits_counted + 1;
        if (m_ret_tvalid === 1'b1 && !ready_1)
          late_ready <= late_ready + 1;
      end
    end
  end

  // STORE WRITES
  // With the block stalled the stores take each word at once: a band store word in the cycle
  // after its odd K/V beat, and the two stager words of four Q/dO beats in the two cycles after
  // the fourth.
  bit band_write_due    = 1'b0;
  int stager_writes_due = 0;

  always @(posedge clk_core) begin
    band_write_due <= s_kv_tvalid && s_kv_tready && kv_next % KV_PACKET < KV_SEEDS && kv_next % 2 == 1;
    if (s_qd_tvalid && s_qd_tready && qd_next % QD_PACKET < 256 && qd_next % 4 == 3)
      stager_writes_due <= 2;
    else if (stager_writes_due > 0)
      stager_writes_due <= stager_writes_due - 1;
  end

  // QUIET STREAMS
  // While no pass runs the block must not take or offer a beat.
  bit idle_watch = 1'b0;
  int idle_faults = 0;

  always @(posedge clk_core) begin
    if (idle_watch && rst_core_n && (s_kv_tready || s_qd_tready || m_ret_tvalid)) begin
      if (idle_faults < 4)
        $display("BENCH FAIL stream active with no pass running: s_kv_tready %b s_qd_tready %b m_ret_tvalid %b (cycle %0d)",
                 s_kv_tready, s_qd_tready, m_ret_tvalid, core_cycle);
      idle_faults <= idle_faults + 1;
    end
  end

  // REPORTING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, core_cycle);
  endtask

  // The stall checks are bound into the register-transfer design only. A netlist run leaves
  // out one side or both, and its checks then stay idle, but a partial set of tiles means a
  // lost bind.
  task automatic report_stall_checks();
    longint held;
    longint loads;
    held  = atb_stall_check_pkg::held_edges[0];
    loads = atb_stall_check_pkg::pair_loads[0];
    for (int t = 1; t < 8; t++) begin
      if (atb_stall_check_pkg::held_edges[t] < held)
        held = atb_stall_check_pkg::held_edges[t];
      if (atb_stall_check_pkg::pair_loads[t] < loads)
        loads = atb_stall_check_pkg::pair_loads[t];
    end
    $display("stall checks: top side %0s, tiles %b, %0d register groups, %0d blocked retire edges, at least %0d held edges and %0d pair loads in every tile, %0d retire-wait counter steps with %0d additions",
             atb_stall_check_pkg::top_present ? "in" : "out", atb_stall_check_pkg::tiles,
             atb_stall_check_pkg::hold_groups, atb_stall_check_pkg::retire_blocks, held, loads,
             atb_retire_waits_pkg::steps, atb_retire_waits_pkg::added);
    if (atb_stall_check_pkg::tiles != 8'h00 && atb_stall_check_pkg::tiles != 8'hFF)
      fail($sformatf("stall checks bound into tiles %b only", atb_stall_check_pkg::tiles));
    if (atb_stall_check_pkg::top_present && !atb_retire_waits_pkg::present)
      fail("stall checks bound in without the retire-wait counter's checker");
  endtask

  task automatic finish_bench();
    int total;
    report_stall_checks();
    total = errors + ret_strays + idle_faults + kv_check.faults + qd_check.faults + ret_check.faults
            + csr_check.faults + atb_stall_check_pkg::faults;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // Every wait is bounded, and this catches whatever is not.
  longint watchdog_cycles = 64'd4_000_000;

  always @(posedge clk_core) begin
    if (core_cycle >= watchdog_cycles) begin
      fail("watchdog expired");
      finish_bench();
    end
  end

  // REGISTER PORT
  int csr_accesses = 0;                            // completed since the handshake was last cleared
  localparam int CSR_TIMEOUT = 4000;               // clk_csr cycles with both resets released

  // The requester drives a little after the clk_csr edge. Verilator lets a task's update at
  // the edge itself reach the clocked logic of that edge, other simulators do not.
  task automatic drive_request(input logic request, input logic write, input logic [7:0] address,
                               input logic [31:0] data);
    #0.2;
    csr_req   = request;
    csr_we    = write;
    csr_addr  = address;
    csr_wdata = data;
  endtask

  // With at_once the request goes up at once, so that it stands at the first edge after a
  // reset ends.
  task automatic csr_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            input bit at_once, output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = '0;
    if (at_once) begin
      csr_req   = 1'b1;
      csr_we    = write;
      csr_addr  = address;
      csr_wdata = data;
    end else begin
      @(posedge clk_csr);
      waited = 0;
      while ((csr_ack !== 1'b0 || !rst_csr_n) && waited < CSR_TIMEOUT) begin
        @(posedge clk_csr);
        waited++;
      end
      drive_request(1'b1, write, address, data);
    end
    waited = 0;
    do begin
      @(posedge clk_csr);
      if (rst_core_n)
        waited++;
    end while (csr_ack !== 1'b1 && rst_csr_n && waited < CSR_TIMEOUT);
    if (!rst_csr_n) begin
      drive_request(1'b0, write, address, data);
      return;
    end
    if (csr_ack !== 1'b1) begin
      fail($sformatf("register access to 0x%02h not acknowledged", address));
      drive_request(1'b0, write, address, data);
      return;
    end
    read_data = csr_rdata;
    completed = 1'b1;
    drive_request(1'b0, write, address, data);
    waited = 0;
    do begin
      @(posedge clk_csr);
      waited++;
    end while (csr_ack !== 1'b0 && rst_csr_n && waited < CSR_TIMEOUT);
    if (csr_ack === 1'b1)
      fail($sformatf("csr_ack stayed high after the access to 0x%02h", address));
    csr_accesses++;
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          completed;
    csr_access(1'b1, address, data, 1'b0, ignored, completed);
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    csr_access(1'b0, address, '0, 1'b0, data, completed);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    csr_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic expect_first_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          completed;
    csr_access(1'b0, address, '0, 1'b1, value, completed);
    if (!completed || value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // The core performs a read at some cycle between the request and the acknowledge, so
  // RETIRE_WAITS must lie between the bench's counts at those two points.
  task automatic read_retire_waits(input bit at_once, input string what, output logic [31:0] value);
    longint low;
    bit     completed;
    low = waits_counted;
    csr_access(1'b0, ADDR_RETIRE_WAITS, '0, at_once, value, completed);
    if (!completed || $isunknown(value) || value < low || value > waits_counted)
      fail($sformatf("%s: RETIRE_WAITS reads %0d, counted %0d to %0d over the access", what, value, low,
                     waits_counted));
    else
      $display("%s: RETIRE_WAITS %0d, counted %0d to %0d over the access", what, value, low, waits_counted);
  endtask

  // PORT TIMING
  // Pin stamps for the latency figures in the logs. csr_ack is sampled between edges, away
  // from the edge that sets it.
  longint csr_edge        = 0;
  longint request_edge    = 0;                     // last clk_csr edge before csr_req rose
  longint request_cycle   = 0;
  longint ack_edge        = 0;                     // clk_csr edge that raised csr_ack
  longint release_edge    = 0;                     // last clk_csr edge before rst_csr_n rose
  longint last_beat_cycle = 0;                     // cycle of the last m_ret_ beat of a pass
  logic   ack_sampled     = 1'b0;

  always @(posedge clk_csr)
    csr_edge <= csr_edge + 1;

  always @(negedge clk_csr) begin
    if (csr_ack === 1'b1 && !ack_sampled)
      ack_edge <= csr_edge;
    ack_sampled <= csr_ack === 1'b1;
  end

  always @(posedge csr_req) begin
    request_edge  = csr_edge;
    request_cycle = core_cycle;
  end

  always @(posedge rst_csr_n)
    release_edge = csr_edge;

  always @(posedge clk_core)
    if (m_ret_tvalid === 1'b1 && m_ret_tready && m_ret_tlast === 1'b1 && ret_count == ret_total - 1)
      last_beat_cycle <= core_cycle;

  // WORK ORDER
  function automatic int block_count(input int tokens);
    return (tokens + 15) / 16;
  endfunction

  function automatic int window_blocks(input int tokens);
    return (tokens + 14) / 16;
  endfunction

  function automatic bit has_work(input int tokens, input int pass, input int width);
    return 8 * pass < block_count(tokens) && 8 * pass <= window_blocks(width);
  endfunction

  function automatic int pair_count(input int tokens, input int pass, input int width);
    int pairs;
    int low;
    pairs = 0;
    if (!has_work(tokens, pass, width))
      return 0;
    for (int i = 8 * pass; i < block_count(tokens); i++) begin
      low = i - 8 * pass - 7;
      if (low < i - window_blocks(width))
        low = i - window_blocks(width);
      if (low < 0)
        low = 0;
      pairs += i - 8 * pass - low + 1;
    end
    return pairs;
  endfunction

  // Global index of the block pair after which key block j retires.
  function automatic int retire_pair(input int tokens, input int pass, input int width, input int key);
    int pairs;
    int low;
    int last;
    pairs = 0;
    last  = block_count(tokens) - 1;
    if (key + 8 * pass + 7 < last)
      last = key + 8 * pass + 7;
    if (key + window_blocks(width) < last)
      last = key + window_blocks(width);
    for (int i = 8 * pass; i <= last; i++) begin
      low = i - 8 * pass - 7;
      if (low < i - window_blocks(width))
        low = i - window_blocks(width);
      if (low < 0)
        low = 0;
      if (i < last)
        pairs += i - 8 * pass - low + 1;
      else
        pairs += key - low + 1;
    end
    return pairs;
  endfunction

  // CASES
  task automatic load_case(input string name);
    int query_blocks;
    case_name = name;
    for (int k = 0; k < 16; k++)
      case_cfg[k] = 32'hFFFF_FFFF;
    $readmemh({CASE_DIR, name, ".cfg"}, case_cfg);
    seq_len     = int'(case_cfg[0]);
    pass_index  = int'(case_cfg[1]);
    window      = int'(case_cfg[2]);
    scale       = case_cfg[3];
    kv_total    = int'(case_cfg[4]);
    qd_total    = int'(case_cfg[5]);
    ret_total   = int'(case_cfg[6]);
    slow_slices = case_cfg[7] == 32'hFFFF_FFFF ? -1 : int'(case_cfg[7]);
    block_pairs = int'(case_cfg[8]);
    first_query = int'(case_cfg[9]);
    key_blocks  = int'(case_cfg[10]);
    query_blocks = int'(case_cfg[11]);
    if (kv_total > 0)
      $readmemh({CASE_DIR, name, ".kv"}, case_kv);
    if (qd_total > 0)
      $readmemh({CASE_DIR, name, ".qd"}, case_qd);
    if (ret_total > 0)
      $readmemh({CASE_DIR, name, ".ret"}, case_ret);

    // The counts must agree with the work order worked out here.
    if (!has_work(seq_len, pass_index, window)) begin
      if (kv_total != 0 || qd_total != 0 || ret_total != 0 || block_pairs != 0)
        fail($sformatf("case %s has beats for a pass without work", name));
    end else begin
      if (key_blocks != block_count(seq_len) - 8 * pass_index || query_blocks != key_blocks
          || first_query != 8 * pass_index)
        fail($sformatf("case %s takes the wrong blocks", name));
      if (block_pairs != pair_count(seq_len, pass_index, window))
        fail($sformatf("case %s has %0d block pairs, expected %0d", name, block_pairs,
                       pair_count(seq_len, pass_index, window)));
    end
    if (kv_total != key_blocks * KV_PACKET || qd_total != query_blocks * QD_PACKET
        || ret_total != key_blocks * RET_PACKET || key_blocks > MAX_BLOCKS)
      fail($sformatf("case %s has beat counts that do not match its blocks", name));
  endtask

  // PASSES
  longint pass_start_cycle = 0;
  longint pass_deadline    = 0;

  task automatic clear_stimulus();
    kv_gap_mode       = GAPS_NONE;
    qd_gap_mode       = GAPS_NONE;
    ready_mode        = READY_ALWAYS;
    kv_hold           = -1;
    qd_hold           = -1;
    kv_tlast_flip     = -1;
    qd_tlast_flip     = -1;
    seeds_fed_back    = 1'b0;
    ret_hold_count    = 0;
    last_beat_release = 1'b0;
  endtask

  task automatic program_pass();
    csr_write(ADDR_SEQ_LEN, seq_len);
    csr_write(ADDR_PASS, pass_index);
    csr_write(ADDR_WINDOW, window);
    csr_write(ADDR_SCALE, scale);
  endtask

  task automatic open_feeders();
    idle_watch = 1'b0;
    pass_serial++;
    feed_on = 1'b1;
  endtask

  task automatic set_deadline(input longint extra_cycles);
    pass_start_cycle = core_cycle;
    pass_deadline    = core_cycle + 3 * longint'(block_pairs) * PAIR_CYCLES_MIN + 20000 + extra_cycles;
  endtask

  // The case and the stimulus modes are set beforehand.
  task automatic start_pass(input longint extra_cycles);
    logic [31:0] status;
    open_feeders();
    repeat (2) @(posedge clk_core);
    csr_write(ADDR_CTRL, 32'd1);
    set_deadline(extra_cycles);
    if (block_pairs > 0) begin
      csr_read(ADDR_STATUS, status);
      if (status !== STATUS_BUSY)
        fail($sformatf("%s: STATUS 0x%08h just after START, expected BUSY", case_name, status));
    end
  endtask

  task automatic wait_retired();
    while (ret_count < ret_total && core_cycle < pass_deadline)
      @(posedge clk_core);
    if (ret_count < ret_total)
      fail($sformatf("%s: %0d of %0d m_ret_ beats after %0d cycles", case_name, ret_count, ret_total,
                     core_cycle - pass_start_cycle));
  endtask

  task automatic finish_pass(input logic [31:0] expected_error);
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] stalls;
    logic [31:0] waits;
    int          polls;
    wait_retired();
    polls = 0;
    do begin
      csr_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] === 1'b1 && polls < 400);
    if (status !== STATUS_DONE)
      fail($sformatf("%s: STATUS 0x%08h at the end of the pass, expected DONE", case_name, status));
    if (kv_next != kv_total || qd_next != qd_total)
      fail($sformatf("%s: the block took %0d of %0d K/V beats and %0d of %0d Q/dO beats", case_name,
                     kv_next, kv_total, qd_next, qd_total));
    if (ret_mismatches > 0)
      fail($sformatf("%s: %0d m_ret_ beats differ from the model", case_name, ret_mismatches));
    expect_register(ADDR_ERROR, expected_error, case_name);
    if (slow_slices >= 0)
      expect_register(ADDR_SLOW_SLICES, slow_slices, case_name);
    csr_read(ADDR_CYCLES, cycles);
    csr_read(ADDR_STALLS, stalls);
    if (cycles < longint'(block_pairs) * PAIR_CYCLES_MIN || stalls > cycles)
      fail($sformatf("%s: CYCLES %0d and STALLS %0d do not fit %0d block pairs", case_name, cycles, stalls,
                     block_pairs));
    csr_read(ADDR_RETIRE_WAITS, waits);
    if (waits !== waits_counted)
      fail($sformatf("%s: RETIRE_WAITS %0d after the pass, counted %0d at the pins", case_name, waits,
                     waits_counted));
    $display("case %s: %0d block pairs, %0d m_ret_ beats, CYCLES %0d, STALLS %0d, RETIRE_WAITS %0d (counted %0d, late-ready cycles %0d)",
             case_name, block_pairs, ret_count, cycles, stalls, waits, waits_counted, late_ready);
    feed_on    = 1'b0;
    idle_watch = 1'b1;
    repeat (32) @(posedge clk_core);
  endtask

  task automatic run_case(input string name, input int gaps, input int ready);
    load_case(name);
    clear_stimulus();
    kv_gap_mode = gaps;
    qd_gap_mode = gaps;
    ready_mode  = ready;
    program_pass();
    start_pass(gaps != GAPS_NONE || ready != READY_ALWAYS ? 6 * longint'(kv_total + qd_total + ret_total) : 0);
    finish_pass('0);
  endtask

  // STALL WATCH
  // The design is taken to wait once STALLS has risen by most of the cycles between reads
  // twice in a row. The reads cross clock domains, so a few cycles of slack are allowed.
  task automatic wait_for_stall(input string what, input longint limit);
    logic [31:0] first;
    logic [31:0] second;
    longint      first_cycle;
    longint      give_up;
    int          rising;
    give_up = core_cycle + limit;
    rising  = 0;
    csr_read(ADDR_STALLS, first);
    first_cycle = core_cycle;
    while (rising < 2 && core_cycle < give_up) begin
      csr_read(ADDR_STALLS, second);
      if (4 * longint'(second - first) >= 3 * (core_cycle - first_cycle))
        rising++;
      else
        rising = 0;
      first       = second;
      first_cycle = core_cycle;
    end
    if (rising < 2)
      fail($sformatf("%s: no stall seen while %s", case_name, what));
  endtask

  // RESETS
  // The top's stall checker records the stores and the stall as the reset meets them. A
  // netlist of the top has no such checker.
  task automatic pulse_core_reset(input real width_ns);
    feed_on = 1'b0;
    idle_watch = 1'b0;
    rst_core_n = 1'b0;
    #0.05;
    if (atb_stall_check_pkg::top_present)
      $display("core reset at %0.3f ns: band store writes %b, stager writes %b, stall copies %b, top enable %b, output blocked %b",
               $realtime - 0.05, atb_stall_check_pkg::reset_band_writes, atb_stall_check_pkg::reset_stager_writes,
               atb_stall_check_pkg::reset_stall_copies, atb_stall_check_pkg::reset_advance,
               atb_stall_check_pkg::reset_out_blocked);
    #(width_ns - 0.05);
    rst_core_n   = 1'b1;
    csr_accesses = 0;
  endtask

  // The requester shares the port reset, so its request falls with it.
  task automatic pulse_csr_reset(input real width_ns);
    rst_csr_n = 1'b0;
    csr_req   = 1'b0;
    #(width_ns);
    rst_csr_n    = 1'b1;
    csr_accesses = 0;
  endtask

  task automatic pulse_csr_reset_held(input real width_ns);
    rst_csr_n = 1'b0;
    #(width_ns);
    rst_csr_n    = 1'b1;
    csr_accesses = 0;
  endtask

  // A request held through a port reset must stay unanswered for as long as it is held. The
  // requester then lowers it without an acknowledge.
  localparam int HELD_EDGES = 24;

  task automatic withdraw_held_request(input string what);
    int waited;
    for (int edge_count = 0; edge_count < HELD_EDGES; edge_count++) begin
      @(posedge clk_csr);
      #0.1;
      if (csr_ack !== 1'b0) begin
        fail($sformatf("%s: csr_ack %b at clk_csr edge %0d after the port reset, expected no acknowledge", what,
                       csr_ack, csr_edge - release_edge));
        drive_request(1'b0, csr_we, csr_addr, csr_wdata);
        waited = 0;
        do begin
          @(posedge clk_csr);
          waited++;
        end while (csr_ack !== 1'b0 && waited < CSR_TIMEOUT);
        return;
      end
    end
    drive_request(1'b0, csr_we, csr_addr, csr_wdata);
    @(posedge clk_csr);
    #0.1;
    if (csr_ack !== 1'b0)
      fail($sformatf("%s: csr_ack %b as the held request was withdrawn", what, csr_ack));
  endtask

  task automatic make_parity(input int parity);
    logic [31:0] ignored;
    if (csr_accesses % 2 != parity)
      csr_read(ADDR_ID, ignored);
  endtask

  // TESTS
  string no_work_cases [0:2] = '{"nowork_empty", "nowork_len", "nowork_win"};

  task automatic check_reset_values(input string what);
    expect_register(ADDR_ID, ID_VALUE, what);
    expect_register(ADDR_CTRL, '0, what);
    expect_register(ADDR_STATUS, '0, what);
    expect_register(ADDR_SEQ_LEN, '0, what);
    expect_register(ADDR_PASS, '0, what);
    expect_register(ADDR_WINDOW, WINDOW_RESET, what);
    expect_register(ADDR_SCALE, SCALE_RESET, what);
    expect_register(ADDR_ERROR, '0, what);
    expect_register(ADDR_CYCLES, '0, what);
    expect_register(ADDR_STALLS, '0, what);
    expect_register(ADDR_SLOW_SLICES, '0, what);
    expect_register(ADDR_RETIRE_WAITS, '0, what);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] first_count;
    logic [31:0] second_count;
    logic [31:0] waits_before;
    logic [31:0] waits_after;

    // reset values and address decoding
    check_reset_values("reset value");
    expect_register(8'h01, ID_VALUE, "low address bits");
    expect_register(8'h03, ID_VALUE, "low address bits");
    expect_register(8'h17, WINDOW_RESET, "low address bits");
    expect_register(ADDR_RETIRE_WAITS + 8'h3, '0, "low address bits");
    for (int address = ADDR_UNMAPPED; address < 256; address += 4)
      expect_register(address[7:0], '0, "unmapped address");
    csr_write(ADDR_UNMAPPED, 32'hFFFF_FFFF);
    csr_write(8'h80, 32'hFFFF_FFFF);
    csr_write(8'hFC, 32'hFFFF_FFFF);
    expect_register(ADDR_UNMAPPED, '0, "write to an unmapped address");
    expect_register(8'h80, '0, "write to an unmapped address");
    expect_register(8'hFC, '0, "write to an unmapped address");

    // field widths
    csr_write(ADDR_SEQ_LEN, 32'hFFFF_FFFF);
    csr_write(ADDR_PASS, 32'hFFFF_FFFF);
    csr_write(ADDR_WINDOW, 32'hFFFF_FFFF);
    csr_write(ADDR_SCALE, 32'hFFFF_FFFF);
    expect_register(ADDR_SEQ_LEN, 32'h0000_FFFF, "all ones");
    expect_register(ADDR_PASS, 32'h0000_01FF, "all ones");
    expect_register(ADDR_WINDOW, 32'h0000_FFFF, "all ones");
    expect_register(ADDR_SCALE, 32'hFFFF_FFFF, "all ones");
    csr_write(ADDR_SEQ_LEN, 32'h5A5A_A5A5);
    csr_write(ADDR_PASS, 32'h5A5A_A5A5);
    csr_write(ADDR_WINDOW, 32'hA5A5_5A5A);
    csr_write(ADDR_SCALE, 32'h1234_5678);
    expect_register(ADDR_SEQ_LEN, 32'h0000_A5A5, "pattern");
    expect_register(ADDR_PASS, 32'h0000_01A5, "pattern");
    expect_register(ADDR_WINDOW, 32'h0000_5A5A, "pattern");
    expect_register(ADDR_SCALE, 32'h1234_5678, "pattern");
    csr_write(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_register(ADDR_ERROR, '0, "clear of an empty ERROR");

    // read-only registers ignore writes
    csr_write(ADDR_ID, 32'h0);
    csr_write(ADDR_STATUS, 32'hFFFF_FFFF);
    csr_write(ADDR_CYCLES, 32'hFFFF_FFFF);
    csr_write(ADDR_STALLS, 32'hFFFF_FFFF);
    csr_write(ADDR_SLOW_SLICES, 32'hFFFF_FFFF);
    csr_write(ADDR_RETIRE_WAITS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "write to a read-only register");
    expect_register(ADDR_STATUS, '0, "write to a read-only register");
    expect_register(ADDR_CYCLES, '0, "write to a read-only register");
    expect_register(ADDR_STALLS, '0, "write to a read-only register");
    expect_register(ADDR_SLOW_SLICES, '0, "write to a read-only register");
    expect_register(ADDR_RETIRE_WAITS, '0, "write to a read-only register");
    expect_register(ADDR_SEQ_LEN, 32'h0000_A5A5, "after writes elsewhere");

    // passes without work end at once and move no beat
    foreach (no_work_cases[k]) begin
      load_case(no_work_cases[k]);
      clear_stimulus();
      program_pass();
      idle_watch = 1'b1;
      csr_write(ADDR_CTRL, 32'd1);
      expect_register(ADDR_STATUS, STATUS_DONE, no_work_cases[k]);
      expect_register(ADDR_ERROR, '0, no_work_cases[k]);
      repeat (64) @(posedge clk_core);
    end

    // a pass with misplaced tlast, START while busy and writes while busy
    load_case("len1");
    clear_stimulus();
    kv_tlast_flip = 100;
    qd_tlast_flip = QD_PACKET - 1;
    program_pass();
    start_pass(0);
    csr_read(ADDR_CYCLES, first_count);
    csr_write(ADDR_CTRL, 32'd1);
    csr_write(ADDR_SEQ_LEN, 32'd4096);
    csr_write(ADDR_PASS, 32'd3);
    csr_write(ADDR_WINDOW, 32'd1);
    csr_write(ADDR_SCALE, 32'h4000_0000);
    csr_read(ADDR_CYCLES, second_count);
    if (second_count <= first_count)
      fail($sformatf("CYCLES went from %0d to %0d while busy", first_count, second_count));
    expect_register(ADDR_SEQ_LEN, 32'd4096, "write while busy");
    expect_register(ADDR_WINDOW, 32'd1, "write while busy");
    finish_pass(ERROR_KV | ERROR_QD | ERROR_START);

    // CYCLES holds after the pass
    csr_read(ADDR_CYCLES, first_count);
    repeat (200) @(posedge clk_core);
    expect_register(ADDR_CYCLES, first_count, "CYCLES after the pass");

    // ERROR clears by bit
    csr_write(ADDR_ERROR, ERROR_KV);
    expect_register(ADDR_ERROR, ERROR_QD | ERROR_START, "ERROR after clearing bit 0");
    csr_write(ADDR_ERROR, '0);
    expect_register(ADDR_ERROR, ERROR_QD | ERROR_START, "ERROR after writing 0");
    csr_write(ADDR_ERROR, ERROR_QD | ERROR_START);
    expect_register(ADDR_ERROR, '0, "ERROR after clearing bits 1 and 2");

    // START while busy, with retire waits already counted, leaves RETIRE_WAITS counting on.
    // The last beat of the pass waits too, so its waits are counted only if they reach the
    // counter while BUSY is still 1.
    load_case("len1");
    clear_stimulus();
    ready_mode         = READY_HOLDS;
    ret_hold_count     = 4;
    ret_hold_beat[0]   = 1;
    ret_hold_length[0] = 9;
    ret_hold_beat[1]   = 100;
    ret_hold_length[1] = 1;
    ret_hold_beat[2]   = 101;
    ret_hold_length[2] = 30;
    ret_hold_beat[3]   = RET_PACKET - 1;
    ret_hold_length[3] = 6;
    program_pass();
    start_pass(0);
    while ((ret_count < 200 || waits_counted == 0) && core_cycle < pass_deadline)
      @(posedge clk_core);
    read_retire_waits(1'b0, "before START while busy", waits_before);
    if (waits_before == 0)
      fail("RETIRE_WAITS reads 0 after the retire output was held");
    csr_write(ADDR_CTRL, 32'd1);
    read_retire_waits(1'b0, "after START while busy", waits_after);
    if (waits_after < waits_before)
      fail($sformatf("RETIRE_WAITS went from %0d to %0d at START while busy", waits_before, waits_after));
    finish_pass(ERROR_START);

    // unmapped addresses still read 0 with the counters and ERROR nonzero
    for (int address = ADDR_UNMAPPED; address < 256; address += 4)
      expect_register(address[7:0], '0, "unmapped address after a pass");
    csr_write(ADDR_ERROR, ERROR_START);

    // the next START clears DONE and the counters
    load_case("len1");
    clear_stimulus();
    program_pass();
    start_pass(0);
    csr_read(ADDR_CYCLES, value);
    if (value >= first_count)
      fail($sformatf("CYCLES reads %0d after START, the last pass took %0d", value, first_count));
    finish_pass('0);
  endtask

  // The band is full from query block 8 on, where every query block retires one key block
  // and seeds the next. The figure spans from the first m_ret_ beat of key block 1, which
  // follows block pair (8, 1), to the first beat of key block 9, which follows pair (9, 9).
  // That is the 15 block pairs of query blocks 8 and 9 after the first, with the same retire
  // latency at both ends.
  task automatic test_sustained();
    int     first_key;
    int     last_key;
    int     pairs;
    longint span;
    run_case("sustained", GAPS_NONE, READY_ALWAYS);
    if (block_count(seq_len) != 10 || pass_index != 0 || window != 128)
      fail("the sustained case is not a 10-block pass 0 with a full band");
    first_key = 1;
    last_key  = 9;
    pairs = retire_pair(seq_len, pass_index, window, last_key) - retire_pair(seq_len, pass_index, window, first_key);
    span  = ret_block_cycle[last_key] - ret_block_cycle[first_key];
    $display("steady state: %0d cycles over %0d block pairs", span, pairs);
    $display("FIGURE block_pair_cycles %0d", (span + pairs - 1) / pairs);
  endtask

  // The consumer raises m_ret_tready only in cycles in which m_ret_tvalid is 1, so no beat ever
  // waits and RETIRE_WAITS must read 0. Every beat that starts a burst comes after a cycle of
  // ready low, which is where the stall's own blocked flag reads 1.
  task automatic test_ready_follows(input string name);
    run_case(name, GAPS_NONE, READY_FOLLOWS);
    if (late_ready == 0)
      fail($sformatf("%s: no m_ret_ beat was offered after a cycle of m_ret_tready low", name));
  endtask

  // An FP32 value that one addition of +0 leaves as it is.
  function automatic bit survives_zero_add(input logic [31:0] value);
    if (value == 32'h8000_0000)
      return 1'b0;
    if (value[30:23] == 8'h00 && value[22:0] != 0)
      return 1'b0;
    if (value[30:23] == 8'hFF && value[22:0] != 0 && value != 32'h7FC0_0000)
      return 1'b0;
    return 1'b1;
  endfunction

  // The first pass's retire stream goes back in unchanged as the seeds of a pass of the same
  // length in which every pair is masked. Each seed then leaves after one addition of +0, so
  // the block must return exactly the stream it was fed.
  task automatic test_seeded();
    run_case("len2", GAPS_NONE, READY_ALWAYS);
    for (int k = 0; k < ret_total; k++) begin
      feedback[k] = retired[k];
      for (int value = 0; value < 4; value++)
        if (!survives_zero_add(retired[k][32 * value +: 32]))
          fail($sformatf("retired beat %0d holds 0x%08h, which no FP32 result may be", k, retired[k][32 * value +: 32]));
    end
    load_case("win0");
    if (pair_count(seq_len, pass_index, window) == 0 || ret_total != RET_PACKET * block_count(32))
      fail("win0 no longer matches the length of len2");
    for (int k = 0; k < ret_total; k++)
      case_ret[k] = feedback[k];
    case_name = "win0 seeded with the retire stream of len2";
    clear_stimulus();
    seeds_fed_back = 1'b1;
    program_pass();
    start_pass(0);
    finish_pass('0);
  endtask

  // Each hold is listed in the order in which the design needs the data, so the stall that
  // follows belongs to the hold that is parked.
  task automatic test_starve();
    bit on_kv [0:5];
    int beat  [0:5];
    string what [0:5];
    int next_kv;
    int next_qd;
    load_case("win16");
    clear_stimulus();
    on_kv = '{0, 1, 1, 0, 1, 1};
    beat  = '{3 * QD_PACKET - 1,  3 * KV_PACKET + KV_SEEDS - 1, 4 * KV_PACKET - 1,
              9 * QD_PACKET - 1,  8 * KV_PACKET + KV_SEEDS - 1, 9 * KV_PACKET - 1};
    what  = '{"query block 2 started", "key block 3 loaded ahead", "key block 3 seeded",
              "query block 8 started", "key block 8 loaded ahead", "key block 8 seeded"};
    kv_hold = beat[1];
    qd_hold = beat[0];
    program_pass();
    start_pass(64000);
    for (int k = 0; k < 6; k++) begin
      while (!(on_kv[k] ? kv_next == beat[k] && !kv_valid : qd_next == beat[k] && !qd_valid)
             && core_cycle < pass_deadline)
        @(posedge clk_core);
      wait_for_stall($sformatf("the feeder was starved before %s", what[k]), 3 * longint'(block_pairs) * PAIR_CYCLES_MIN);
      next_kv = -1;
      next_qd = -1;
      for (int step = k + 1; step < 6; step++) begin
        if (on_kv[step] && next_kv < 0)
          next_kv = beat[step];
        if (!on_kv[step] && next_qd < 0)
          next_qd = beat[step];
      end
      if (on_kv[k])
        kv_hold = next_kv;
      else
        qd_hold = next_qd;
    end
    finish_pass('0);
  endtask

  // Pass 1 with a 128-token window has one block pair per query block, so every key block
  // retires as its query block ends, and the next key block is loaded ahead in the last key
  // row of the query block. The consumer stops at a different beat of each retire, and the
  // K/V feeder is starved before key blocks 3 and 6, so the block is held at or just past a
  // query-block boundary while the Q/dO feeder runs ahead.
  task automatic test_stall_boundary();
    int offsets [0:7];
    load_case("seed128_p1");
    clear_stimulus();
    offsets = '{0, 1, 5, 40, 130, 300, 470, 511};
    ready_mode = READY_HOLDS;
    ret_hold_count = key_blocks;
    for (int k = 0; k < key_blocks; k++) begin
      ret_hold_beat[k]   = k * RET_PACKET + offsets[k % 8];
      ret_hold_length[k] = 500 + 50 * k;
    end
    kv_hold = 3 * KV_PACKET + KV_SEEDS - 1;
    program_pass();
    start_pass(40000);

    // the consumer's own holds are over before each starved load is awaited
    while (ret_count < 2 * RET_PACKET && core_cycle < pass_deadline)
      @(posedge clk_core);
    wait_for_stall("key block 3 was starved", 8 * PAIR_CYCLES_MIN);
    kv_hold = 6 * KV_PACKET + KV_SEEDS - 1;
    while (ret_count < 5 * RET_PACKET && core_cycle < pass_deadline)
      @(posedge clk_core);
    wait_for_stall("key block 6 was starved", 8 * PAIR_CYCLES_MIN);
    kv_hold = -1;
    finish_pass('0);
  endtask

  // Pass 1 fed with the retire stream of its own pass 0, both passes as the model wrote them.
  task automatic test_seeded_passes(input string first, input string second);
    run_case(first, GAPS_NONE, READY_ALWAYS);
    for (int k = 0; k < ret_total; k++)
      feedback[k] = retired[k];
    load_case(second);
    for (int k = 0; k < kv_total; k++)
      if (k % KV_PACKET >= KV_SEEDS
          && case_kv[k] !== feedback[(k / KV_PACKET) * RET_PACKET + k % KV_PACKET - KV_SEEDS])
        fail($sformatf("seed beat %0d of %s is not the retired beat of %s", k, second, first));
    clear_stimulus();
    seeds_fed_back = 1'b1;
    program_pass();
    start_pass(0);
    finish_pass('0);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    bit          completed;

    // reset during a pass, even parity, a write pending across it
    load_case("len2");
    clear_stimulus();
    kv_gap_mode = GAPS_RANDOM;
    qd_gap_mode = GAPS_RANDOM;
    program_pass();
    start_pass(0);
    while (ret_count < 40 && core_cycle < pass_deadline)
      @(posedge clk_core);
    make_parity(0);
    fork
      csr_access(1'b1, ADDR_SEQ_LEN, 32'h0123, 1'b0, value, completed);
      begin
        @(posedge csr_req);
        #0.7;
        pulse_core_reset(42.3);
      end
    join
    if (!completed)
      fail("write pending across a core reset was not acknowledged");
    expect_register(ADDR_SEQ_LEN, 32'h0123, "write pending across a core reset");
    expect_register(ADDR_STATUS, '0, "STATUS after a core reset");
    expect_register(ADDR_WINDOW, WINDOW_RESET, "WINDOW after a core reset");
    idle_watch = 1'b1;

    // odd parity, a read raised in the first cycle after the reset
    csr_write(ADDR_WINDOW, 32'd77);
    make_parity(1);
    #1.9;
    pulse_core_reset(23.1);
    expect_first_read(ADDR_WINDOW, WINDOW_RESET, "first read after a core reset");
    check_reset_values("after a core reset");

    // odd parity, a read of a written register pending across the reset
    csr_write(ADDR_WINDOW, 32'd77);
    make_parity(1);
    fork
      csr_access(1'b0, ADDR_WINDOW, '0, 1'b0, value, completed);
      begin
        @(posedge csr_req);
        #1.1;
        pulse_core_reset(31.7);
      end
    join
    if (!completed || value !== WINDOW_RESET)
      fail($sformatf("read pending across a core reset returned 0x%08h, expected the reset value", value));

    // a core reset shorter than a clk_csr period with a request pending
    make_parity(0);
    fork
      csr_access(1'b1, ADDR_PASS, 32'd5, 1'b0, value, completed);
      begin
        @(posedge csr_req);
        #0.4;
        pulse_core_reset(3.1);
      end
    join
    if (!completed)
      fail("write pending across a short core reset was not acknowledged");
    expect_register(ADDR_PASS, 32'd5, "write pending across a short core reset");

    // a short core reset with START as the last access must not start a pass again
    for (int parity = 1; parity >= 0; parity--) begin
      load_case("len2");
      clear_stimulus();
      program_pass();
      start_pass(0);
      while (qd_next < 100 && core_cycle < pass_deadline)
        @(posedge clk_core);
      make_parity(1 - parity);
      csr_write(ADDR_CTRL, 32'd1);
      #2.3;
      pulse_core_reset(3.1);
      repeat (200) @(posedge clk_core);
      expect_register(ADDR_STATUS, '0, "STATUS after a short core reset that followed START");
      expect_register(ADDR_ERROR, '0, "ERROR after a short core reset that followed START");
      idle_watch = 1'b1;
      repeat (300) @(posedge clk_core);
    end

    // a core reset while the retire output is blocked, so the stall is set and the gates shut
    load_case("len2");
    clear_stimulus();
    ready_mode         = READY_HOLDS;
    ret_hold_count     = 1;
    ret_hold_beat[0]   = 10;
    ret_hold_length[0] = 1000000;
    program_pass();
    start_pass(0);
    wait_for_stall("the retire output is blocked", 20000);

    // The stall is already set while the block waits for its first K/V data, so the reset
    // waits for beat 10 to be held as well. RETIRE_WAITS is then read in the first cycle
    // after the reset.
    while (waits_counted < 40 && core_cycle < pass_deadline)
      @(posedge clk_core);
    read_retire_waits(1'b0, "retire output blocked before a core reset", value);
    if (value == 0)
      fail("RETIRE_WAITS reads 0 with the retire output blocked");
    pulse_core_reset(17.9);
    read_retire_waits(1'b1, "first read after a core reset during a pass", value);
    expect_register(ADDR_STATUS, '0, "STATUS after a core reset with the stall set");
    expect_register(ADDR_ERROR, '0, "ERROR after a core reset with the stall set");
    idle_watch = 1'b1;

    // a fresh pass after the resets
    run_case("pad20", GAPS_NONE, READY_ALWAYS);
  endtask

  // The retire output is held from beat 20 of key block 0, so the stall holds the block with
  // the pairs of block pair (1, 1) in flight, and only then are the feeders let go of key and
  // query block 2. Their words go to the band store and the stager at once, because a stalled
  // block reads neither. The core reset falls in a cycle that writes both, and the same case
  // then runs from START against the model.
  task automatic test_reset_writes();
    int blocked_cycles;
    int waited;
    load_case("arith_dot");
    if (key_blocks < 3 || window_blocks(window) > 1)
      fail("arith_dot no longer retires key block 0 before key block 2 is needed");
    clear_stimulus();
    ready_mode         = READY_HOLDS;
    ret_hold_count     = 1;
    ret_hold_beat[0]   = 20;
    ret_hold_length[0] = 1000000;
    kv_hold            = 2 * KV_PACKET;
    qd_hold            = 2 * QD_PACKET;
    program_pass();
    start_pass(0);

    // the block holds once the output has been blocked for three cycles
    blocked_cycles = 0;
    while (blocked_cycles < 4 && core_cycle < pass_deadline) begin
      @(posedge clk_core);
      blocked_cycles = (m_ret_tvalid === 1'b1 && m_ret_tready === 1'b0) ? blocked_cycles + 1 : 0;
    end
    if (blocked_cycles < 4 || ret_count != 20)
      fail($sformatf("%s: the retire output was not blocked at beat 20 (%0d beats taken)", case_name, ret_count));
    kv_hold = -1;
    qd_hold = -1;

    // a cycle in which both stores take a word, and the reset within it
    waited = 0;
    do begin
      @(posedge clk_core);
      #0.1;
      waited++;
    end while (!(band_write_due && stager_writes_due > 0) && waited < 200);
    if (waited >= 200)
      fail($sformatf("%s: no cycle in which the band store and the stager are both written", case_name));
    if (m_ret_tvalid !== 1'b1 || m_ret_tready !== 1'b0)
      fail($sformatf("%s: the retire output is no longer blocked at the reset", case_name));
    pulse_core_reset(9.7);

    if (atb_stall_check_pkg::top_present) begin
      if (atb_stall_check_pkg::reset_band_writes === 4'b0000
          || atb_stall_check_pkg::reset_stager_writes === 4'b0000 || atb_stall_check_pkg::reset_stall_copies !== 3'b111
          || atb_stall_check_pkg::reset_advance !== 1'b0 || atb_stall_check_pkg::reset_out_blocked !== 1'b1)
        fail("the core reset did not meet store writes under a set stall with the output blocked");
    end
    expect_register(ADDR_STATUS, '0, "STATUS after a core reset during store writes");
    idle_watch = 1'b1;

    run_case("arith_dot", GAPS_NONE, READY_ALWAYS);
  endtask

  task automatic test_reset_csr();
    logic [31:0] value;
    logic [31:0] waits_after;
    bit          completed;
    load_case("len2");
    clear_stimulus();
    kv_gap_mode = GAPS_RANDOM;
    qd_gap_mode = GAPS_RANDOM;
    ready_mode  = READY_RANDOM;
    program_pass();
    start_pass(6 * longint'(kv_total + qd_total + ret_total));

    // even parity, idle port, a read in the first cycle after the reset
    while (kv_next < 300 && core_cycle < pass_deadline)
      @(posedge clk_core);
    make_parity(0);
    #0.9;
    pulse_csr_reset(13.3);
    expect_first_read(ADDR_STATUS, STATUS_BUSY, "first read after a register-port reset");
    expect_register(ADDR_SEQ_LEN, seq_len, "SEQ_LEN after a register-port reset");

    // odd parity, a read cut off by the reset
    while (ret_count < 20 && core_cycle < pass_deadline)
      @(posedge clk_core);
    make_parity(1);
    fork
      csr_access(1'b0, ADDR_SEQ_LEN, '0, 1'b0, value, completed);
      begin
        @(posedge csr_req);
        @(posedge clk_csr);
        #1.3;
        pulse_csr_reset(11.9);
      end
    join
    expect_first_read(ADDR_WINDOW, window, "first read after a register-port reset");
    expect_register(ADDR_STATUS, STATUS_BUSY, "STATUS after a register-port reset");

    // odd parity, a write cut off by the reset
    make_parity(1);
    fork
      csr_access(1'b1, ADDR_SCALE, 32'h3F80_0000, 1'b0, value, completed);
      begin
        @(posedge csr_req);
        #0.2;
        pulse_csr_reset(7.7);
      end
    join
    expect_first_read(ADDR_PASS, pass_index, "first read after a register-port reset");

    // RETIRE_WAITS keeps its count across a register-port reset, read in the first cycle after it
    while ((ret_count < 300 || waits_counted == 0) && core_cycle < pass_deadline)
      @(posedge clk_core);
    read_retire_waits(1'b0, "before a register-port reset", value);
    if (value == 0)
      fail("RETIRE_WAITS reads 0 with waits counted before a register-port reset");
    #0.7;
    pulse_csr_reset(9.4);
    read_retire_waits(1'b1, "first read after a register-port reset", waits_after);
    if (waits_after < value)
      fail($sformatf("RETIRE_WAITS went from %0d to %0d over a register-port reset", value, waits_after));
    finish_pass('0);
    expect_register(ADDR_SEQ_LEN, seq_len, "SEQ_LEN after the pass");

    // a port reset that meets no clock edge, in function and in scan mode
    short_port_reset(1'b0);
    short_port_reset(1'b1);
    expect_register(ADDR_ID, ID_VALUE, "ID after the short port resets");
  endtask

  // A read of ID stays requested while rst_csr_n pulses low between two edges of both clocks.
  // In function mode the synchronizer still clears the handshake at the next clk_csr edge, and
  // the request, still raised, must not be taken again before the requester has lowered it.
  // Under scan_mode the synchronizers are bypassed and the logic samples the pins at its own
  // edges, so the pulse reaches nothing and the acknowledge stands.
  task automatic short_port_reset(input bit test_mode);
    int waited;
    scan_mode = test_mode;
    @(posedge clk_csr);
    drive_request(1'b1, 1'b0, ADDR_ID, '0);
    waited = 0;
    while (csr_ack !== 1'b1 && waited < CSR_TIMEOUT) begin
      @(posedge clk_csr);
      waited++;
    end
    if (csr_ack !== 1'b1)
      fail("read of ID before the short port reset not acknowledged");

    @(posedge clk_csr);
    @(posedge clk_core);
    #0.2;
    rst_csr_n = 1'b0;
    #0.4;
    rst_csr_n = 1'b1;

    @(posedge clk_csr);
    #0.1;
    if (test_mode) begin
      repeat (3) begin
        if (csr_ack !== 1'b1 || csr_rdata !== ID_VALUE)
          fail($sformatf("scan mode: csr_ack %b, csr_rdata 0x%08h after a port reset between edges, %s",
                         csr_ack, csr_rdata, "expected the read to stand"));
        @(posedge clk_csr);
        #0.1;
      end
    end else begin
      if (csr_ack !== 1'b0 || csr_rdata !== '0)
        fail($sformatf("csr_ack %b, csr_rdata 0x%08h at the first clk_csr edge after a short port reset, %s",
                       csr_ack, csr_rdata, "expected 0"));
      withdraw_held_request("read of ID held through a short port reset");
    end

    drive_request(1'b0, 1'b0, ADDR_ID, '0);
    waited = 0;
    do begin
      @(posedge clk_csr);
      waited++;
    end while (csr_ack !== 1'b0 && waited < CSR_TIMEOUT);
    scan_mode    = 1'b0;
    csr_accesses = test_mode ? csr_accesses + 1 : 0;
  endtask

  // STATUS AT THE END OF A PASS
  // Once a pass has started, STATUS reads BUSY until it reads DONE, and DONE until the next
  // START.
  task automatic check_status_read(input logic [31:0] status, inout bit done_seen, input string what);
    if (done_seen && status !== STATUS_DONE)
      fail($sformatf("%s: STATUS 0x%08h after DONE, expected DONE", what, status));
    else if (!done_seen && status !== STATUS_BUSY && status !== STATUS_DONE)
      fail($sformatf("%s: STATUS 0x%08h after START, expected BUSY or DONE", what, status));
    if (status === STATUS_DONE)
      done_seen = 1'b1;
  endtask

  task automatic wait_last_beat(input string what);
    while (!(ret_count == ret_total - 1 && m_ret_tvalid === 1'b1) && core_cycle < pass_deadline)
      @(posedge clk_core);
    if (ret_count != ret_total - 1 || m_ret_tvalid !== 1'b1)
      fail($sformatf("%s: the last m_ret_ beat is not waiting (%0d beats taken)", what, ret_count));
  endtask

  // The last m_ret_ beat waits while STATUS is read back to back, and is let go offset core
  // cycles after the first of those reads is requested. settle is the distance from that
  // request to the cycle in which the beat transfers.
  task automatic status_over_end(input int offset, inout bit done_seen, output int busy_reads,
                                 output longint settle);
    logic [31:0] status;
    longint      first_request;
    string       what;
    what = $sformatf("status_end, last beat let go %0d cycles after a read", offset);
    wait_last_beat(what);

    busy_reads = 0;
    fork
      begin
        @(posedge csr_req);
        first_request = core_cycle;
        repeat (offset) @(posedge clk_core);
        #0.1;
        last_beat_release = 1'b1;
      end
      begin
        do begin
          csr_read(ADDR_STATUS, status);
          check_status_read(status, done_seen, what);
          if (status[0] === 1'b1)
            busy_reads++;
        end while (status[0] === 1'b1 && busy_reads < 100);
      end
    join
    wait_retired();
    settle = last_beat_cycle - first_request;
    $display("%s: last beat in cycle %0d, %0d reads with BUSY, then STATUS 0x%08h requested %0d cycles from it",
             what, last_beat_cycle, busy_reads, status, request_cycle - last_beat_cycle);
    if (ret_mismatches > 0 || kv_next != kv_total || qd_next != qd_total)
      fail($sformatf("%s: %0d m_ret_ beats differ, %0d K/V and %0d Q/dO beats taken", what, ret_mismatches,
                     kv_next, qd_next));
  endtask

  // The last beat of a one-block pass is let go one core cycle later in each pass, over at
  // least two clk_csr periods, so that some STATUS read is performed in every cycle around the
  // end whatever the latency of the crossing. CYCLES, read while the last beat waits and again
  // after the end, places the core's access in time, and the sweep is centred where a read
  // falls in the second cycle after the last beat. That read must show no BUSY at the early end
  // of the sweep and BUSY at the late end. Each pass after the first is started as soon as
  // STATUS shows the end of the one before.
  task automatic test_status_end();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] second_count;
    logic [31:0] final_count;
    bit          done_seen;
    longint      count_request;
    longint      spacing;
    longint      settle;
    longint      latency;
    longint      stamp;
    int          width;
    int          first_offset;
    int          busy_reads;
    int          busy_early;

    load_case("len1");
    if (key_blocks != 1 || pass_index != 0 || window != WINDOW_RESET || scale != SCALE_RESET)
      fail("len1 is no longer a one-block pass 0 with the reset window and scale");
    clear_stimulus();
    ready_mode = READY_LAST_HELD;
    @(posedge clk_csr);
    stamp = core_cycle;
    repeat (2) @(posedge clk_csr);
    width = int'(core_cycle - stamp) + 1;
    program_pass();
    start_pass(0);
    done_seen = 1'b0;

    // first pass, with CYCLES read on both sides of the end
    wait_last_beat("status_end, first pass");
    csr_read(ADDR_CYCLES, count);
    count_request = request_cycle;
    csr_read(ADDR_CYCLES, second_count);
    spacing = request_cycle - count_request;
    status_over_end(0, done_seen, busy_reads, settle);
    csr_read(ADDR_CYCLES, final_count);
    latency = last_beat_cycle + 2 + longint'(count) - longint'(final_count) - count_request;
    first_offset = int'(latency - settle) - 2 - width / 2;
    while (first_offset < 0)
      first_offset += int'(spacing);
    $display("status_end: reads performed %0d cycles after the request and %0d cycles apart, last beat let go %0d to %0d cycles after a read",
             latency, spacing, first_offset, first_offset + width - 1);

    for (int offset = first_offset; offset < first_offset + width; offset++) begin

      // START at once
      open_feeders();
      last_beat_release = 1'b0;
      csr_write(ADDR_CTRL, 32'd1);
      set_deadline(0);
      done_seen = 1'b0;
      csr_read(ADDR_STATUS, status);
      if (status !== STATUS_BUSY)
        fail($sformatf("status_end: STATUS 0x%08h after a START right after a pass, expected BUSY", status));
      expect_register(ADDR_ERROR, '0, "status_end, START right after a pass");

      status_over_end(offset, done_seen, busy_reads, settle);
      if (offset == first_offset)
        busy_early = busy_reads;
    end
    if (busy_reads <= busy_early)
      fail($sformatf("status_end: %0d reads with BUSY at both ends of the sweep, which missed the end of the pass",
                     busy_reads));
    finish_pass('0);
  endtask

  // REQUESTS HELD THROUGH A PORT RESET
  localparam real CSR_PERIOD_NS = 5.0;

  task automatic test_reset_csr_held();
    real         widths [0:1];
    logic [31:0] value;
    bit          completed;
    longint      latency;
    string       what;
    widths = '{23.7, 1.3};

    // START held through a port reset after the core has performed it
    foreach (widths[k]) begin
      what = $sformatf("START held through a %0.1f ns port reset", widths[k]);
      load_case("len1");
      clear_stimulus();
      program_pass();
      csr_write(ADDR_ERROR, ERROR_KV | ERROR_QD | ERROR_START);
      open_feeders();
      repeat (2) @(posedge clk_core);
      @(posedge clk_csr);
      drive_request(1'b1, 1'b1, ADDR_CTRL, 32'd1);
      set_deadline(0);

      // A feeder is taken from five cycles after the core performs START, and the reset falls
      // in the cycle after that, before the acknowledge.
      while (s_kv_tready !== 1'b1 && s_qd_tready !== 1'b1 && csr_ack !== 1'b1 && core_cycle < pass_deadline)
        @(posedge clk_core);
      #0.1;
      $display("%s: request after clk_csr edge %0d in cycle %0d, feeder taken from cycle %0d, reset after edge %0d",
               what, request_edge, request_cycle, core_cycle - 1, csr_edge);
      if (csr_ack !== 1'b0 || (s_kv_tready !== 1'b1 && s_qd_tready !== 1'b1))
        fail($sformatf("%s: csr_ack %b before a feeder was taken", what, csr_ack));
      pulse_csr_reset_held(widths[k]);
      withdraw_held_request(what);
      expect_register(ADDR_ERROR, '0, what);
      expect_register(ADDR_STATUS, STATUS_BUSY, what);
      finish_pass('0);
    end

    // A clearing write of ERROR is held through a port reset, and the bit that it clears is set
    // by a misplaced tlast while the reset is active. The reset falls two clk_csr edges before
    // the acknowledge that the same write received just before, so the core has most likely
    // performed it.
    what = "write of ERROR held through a port reset with a tlast error in it";
    load_case("len1");
    clear_stimulus();
    kv_tlast_flip = 100;
    kv_hold       = 100;
    program_pass();
    csr_write(ADDR_ERROR, ERROR_KV | ERROR_QD | ERROR_START);
    start_pass(0);
    while (!(kv_next == 100 && !kv_valid) && core_cycle < pass_deadline)
      @(posedge clk_core);
    csr_write(ADDR_ERROR, ERROR_KV);
    latency = ack_edge - request_edge;
    $display("%s: the same write acknowledged at clk_csr edge %0d after the request", what, latency);
    @(posedge clk_csr);
    drive_request(1'b1, 1'b1, ADDR_ERROR, ERROR_KV);
    repeat (latency - 2) @(posedge clk_csr);
    #0.3;
    if (csr_ack !== 1'b0)
      fail($sformatf("%s: csr_ack %b before the reset", what, csr_ack));
    rst_csr_n = 1'b0;
    repeat (8) @(posedge clk_core);
    kv_hold = -1;
    while (kv_next <= 100 && core_cycle < pass_deadline)
      @(posedge clk_core);
    repeat (8) @(posedge clk_core);
    rst_csr_n    = 1'b1;
    csr_accesses = 0;
    withdraw_held_request(what);
    expect_register(ADDR_ERROR, ERROR_KV, what);
    csr_write(ADDR_ERROR, ERROR_KV);
    finish_pass('0);

    // requests raised in the first clk_csr cycle after a port reset, each performed once
    // A pulse shorter than a clk_csr period is first seen at the edge after its release, and a
    // request that stands at that edge is held off. The request then rises just after that edge.
    foreach (widths[k]) begin
      what = $sformatf("write of WINDOW raised as a %0.1f ns port reset ends", widths[k]);
      @(posedge clk_csr);
      #1.7;
      pulse_csr_reset(widths[k]);
      if (widths[k] < CSR_PERIOD_NS) begin
        @(posedge clk_csr);
        #0.2;
      end
      csr_access(1'b1, ADDR_WINDOW, 32'd40 + k, 1'b1, value, completed);
      if (!completed)
        fail($sformatf("%s: not acknowledged", what));
      $display("%s: rst_csr_n rose after clk_csr edge %0d, csr_ack rose at edge %0d", what, release_edge, ack_edge);
      expect_register(ADDR_WINDOW, 32'd40 + k, what);

      what = $sformatf("START raised as a %0.1f ns port reset ends", widths[k]);
      load_case("len1");
      clear_stimulus();
      program_pass();
      csr_write(ADDR_ERROR, ERROR_KV | ERROR_QD | ERROR_START);
      open_feeders();
      @(posedge clk_csr);
      #2.9;
      pulse_csr_reset(widths[k]);
      if (widths[k] < CSR_PERIOD_NS) begin
        @(posedge clk_csr);
        #0.2;
      end
      csr_access(1'b1, ADDR_CTRL, 32'd1, 1'b1, value, completed);
      set_deadline(0);
      if (!completed)
        fail($sformatf("%s: not acknowledged", what));
      expect_register(ADDR_STATUS, STATUS_BUSY, what);
      expect_register(ADDR_ERROR, '0, what);
      if (k == 0)
        finish_pass('0);
    end

    // START pending across a core reset is taken after it, on the reset values
    repeat (200) @(posedge clk_core);
    fork
      csr_access(1'b1, ADDR_CTRL, 32'd1, 1'b0, value, completed);
      begin
        @(posedge csr_req);
        #0.7;
        pulse_core_reset(19.3);
      end
    join
    if (!completed)
      fail("START pending across a core reset was not acknowledged");
    expect_register(ADDR_STATUS, STATUS_DONE, "START pending across a core reset");
    expect_register(ADDR_ERROR, '0, "START pending across a core reset");
    expect_register(ADDR_SEQ_LEN, '0, "START pending across a core reset");
    idle_watch = 1'b1;
    repeat (64) @(posedge clk_core);
  endtask

  // REQUESTS UP AS A PORT RESET ASSERTS
  // A write is taken at the first clk_csr edge after it rises, toggled across at the second and
  // performed before the third, and csr_ack rises at the third edge after that.
  localparam int ACK_EDGES_MIN = 5;

  // START rises just after a clk_csr edge and rst_csr_n falls 1.0 ns after that edge, so the
  // request stands at the first edge at which the port sees its reset. The task returns as
  // rst_csr_n rises.
  task automatic start_into_port_reset(input real width_ns);
    @(posedge clk_csr);
    drive_request(1'b1, 1'b1, ADDR_CTRL, 32'd1);
    #0.8;
    pulse_csr_reset_held(width_ns);
  endtask

  // The feeders stay closed and the idle watch on, so a START that the core performs shows as a
  // stream ready with no pass running.
  task automatic prepare_idle_port(output logic [31:0] status, output logic [31:0] cycles);
    load_case("len1");
    clear_stimulus();
    program_pass();
    csr_write(ADDR_ERROR, ERROR_KV | ERROR_QD | ERROR_START);
    csr_read(ADDR_STATUS, status);
    csr_read(ADDR_CYCLES, cycles);
    idle_watch = 1'b1;
  endtask

  // A pass started in error is fed to its end, so that the next case starts from an idle block.
  task automatic expect_no_start(input logic [31:0] status, input logic [31:0] cycles, input string what);
    logic [31:0] status_now;
    logic [31:0] cycles_now;
    csr_read(ADDR_STATUS, status_now);
    csr_read(ADDR_CYCLES, cycles_now);
    expect_register(ADDR_ERROR, '0, what);
    if (status_now !== status)
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h as before the START", what, status_now, status));
    if (cycles_now !== cycles)
      fail($sformatf("%s: CYCLES reads %0d, expected %0d as before the START", what, cycles_now, cycles));
    if (status_now[0] === 1'b1) begin
      open_feeders();
      set_deadline(0);
      finish_pass('0);
    end
  endtask

  // Case A holds the START up for HELD_EDGES edges and then withdraws it. In case B the
  // requester lowers it just after edge 6 and raises a write of SEQ_LEN just after edge 8, both
  // counted from the last clk_csr edge before rst_csr_n rises. The short pulse lies between
  // edges 0 and 1, the long one spans edges 1 and 2. Each case meets the reset once after an
  // even and once after an odd number of accesses.
  task automatic test_reset_csr_raised();
    real         widths [0:1];
    logic [31:0] status;
    logic [31:0] cycles;
    longint      acks_before;
    longint      start_edge;
    longint      raise_edge;
    longint      answer_edge;
    longint      fall_edge;
    int          waited;
    string       what;
    widths = '{2.0, 12.0};

    foreach (widths[k]) begin

      // case A, START held
      what = $sformatf("START up as a %0.1f ns port reset asserts, held", widths[k]);
      prepare_idle_port(status, cycles);
      make_parity(k);
      acks_before = ack_edge;
      start_into_port_reset(widths[k]);
      start_edge = request_edge;
      withdraw_held_request(what);
      if (ack_edge != acks_before)
        $display("%s: parity %0d, request after clk_csr edge %0d, rst_csr_n rose after edge %0d, csr_ack rose at edge %0d after the release",
                 what, k, start_edge, release_edge, ack_edge - release_edge);
      else
        $display("%s: parity %0d, request after clk_csr edge %0d, rst_csr_n rose after edge %0d, no csr_ack in %0d edges, withdrawn",
                 what, k, start_edge, release_edge, HELD_EDGES);
      expect_no_start(status, cycles, what);

      // case B, START withdrawn for a write
      what = $sformatf("START up as a %0.1f ns port reset asserts, withdrawn for a write of SEQ_LEN", widths[k]);
      prepare_idle_port(status, cycles);
      make_parity(1 - k);
      start_into_port_reset(widths[k]);
      start_edge = request_edge;
      for (int edge_count = 1; edge_count <= 8; edge_count++) begin
        @(posedge clk_csr);
        #0.1;
        if (csr_ack !== 1'b0)
          fail($sformatf("%s: csr_ack %b at clk_csr edge %0d after the port reset, expected no acknowledge", what,
                         csr_ack, csr_edge - release_edge));
        if (edge_count == 6)
          drive_request(1'b0, 1'b1, ADDR_CTRL, 32'd1);
      end
      drive_request(1'b1, 1'b1, ADDR_SEQ_LEN, 32'h20);
      raise_edge = csr_edge - release_edge;

      // four-phase write of SEQ_LEN, csr_ack sampled at the edges
      waited = 0;
      do begin
        @(posedge clk_csr);
        waited++;
      end while (csr_ack !== 1'b1 && waited < CSR_TIMEOUT);
      answer_edge = ack_edge - release_edge;
      if (csr_ack !== 1'b1)
        fail($sformatf("%s: write of SEQ_LEN raised after clk_csr edge %0d not acknowledged in %0d edges", what,
                       raise_edge, CSR_TIMEOUT));
      else if (answer_edge - raise_edge < ACK_EDGES_MIN)
        fail($sformatf("%s: csr_ack rose at clk_csr edge %0d after the port reset with the write of SEQ_LEN raised after edge %0d, expected no earlier than edge %0d",
                       what, answer_edge, raise_edge, raise_edge + ACK_EDGES_MIN));
      if (csr_ack === 1'b1 && csr_rdata !== '0)
        fail($sformatf("%s: csr_rdata 0x%08h with the write's csr_ack at clk_csr edge %0d, expected 0", what, csr_rdata,
                       answer_edge));
      drive_request(1'b0, 1'b1, ADDR_SEQ_LEN, 32'h20);
      waited = 0;
      do begin
        @(posedge clk_csr);
        #0.1;
        waited++;
      end while (csr_ack !== 1'b0 && waited < CSR_TIMEOUT);
      fall_edge = csr_edge - release_edge;
      if (csr_ack !== 1'b0)
        fail($sformatf("%s: csr_ack stayed high up to clk_csr edge %0d after the write of SEQ_LEN", what, fall_edge));
      csr_accesses++;
      $display("%s: parity %0d, request after clk_csr edge %0d, rst_csr_n rose after edge %0d, counted from there START withdrawn after edge 6, the write raised after edge %0d, csr_ack rose at edge %0d and fell at edge %0d",
               what, 1 - k, start_edge, release_edge, raise_edge, answer_edge, fall_edge);
      expect_register(ADDR_SEQ_LEN, 32'h20, what);
      expect_no_start(status, cycles, what);
      expect_register(ADDR_ID, ID_VALUE, what);
    end

    // a pass from START after the four resets
    run_case("len1", GAPS_NONE, READY_ALWAYS);

    // requests raised inside a port reset
    test_reset_csr_inside();
  endtask

  // REQUESTS RAISED INSIDE A PORT RESET
  // The port leaves reset on the fourth clk_csr edge after the release, so a request standing
  // then is taken at that edge or the next, one edge later again when the reset synchronizer
  // resolves late. The acknowledge then follows as for a request raised just before it is taken,
  // with one more edge when the answer resolves late.
  localparam int PORT_OUT_EDGE = 4;
  localparam int RAISED_ACK_FIRST = PORT_OUT_EDGE - 1 + ACK_EDGES_MIN;
  localparam int RAISED_ACK_LAST  = PORT_OUT_EDGE + 2 + ACK_EDGES_MIN;

  // Edges are counted from the last clk_csr edge before rst_csr_n rose.
  task automatic complete_raised_request(input string what, output longint answer_edge, output longint fall_edge);
    int waited;

    // acknowledge
    waited = 0;
    do begin
      @(posedge clk_csr);
      #0.1;
      waited++;
    end while (csr_ack !== 1'b1 && waited < CSR_TIMEOUT);
    answer_edge = csr_edge - release_edge;
    fall_edge   = answer_edge;
    if (csr_ack !== 1'b1) begin
      fail($sformatf("%s: not acknowledged up to clk_csr edge %0d after the port reset, expected csr_ack at edge %0d to %0d",
                     what, answer_edge, RAISED_ACK_FIRST, RAISED_ACK_LAST));
      drive_request(1'b0, csr_we, csr_addr, csr_wdata);
      return;
    end
    if (answer_edge < RAISED_ACK_FIRST || answer_edge > RAISED_ACK_LAST)
      fail($sformatf("%s: csr_ack rose at clk_csr edge %0d after the port reset, expected edge %0d to %0d", what,
                     answer_edge, RAISED_ACK_FIRST, RAISED_ACK_LAST));
    if (csr_rdata !== '0)
      fail($sformatf("%s: csr_rdata 0x%08h with the write's csr_ack at clk_csr edge %0d, expected 0", what, csr_rdata,
                     answer_edge));

    // release of the handshake
    drive_request(1'b0, csr_we, csr_addr, csr_wdata);
    waited = 0;
    do begin
      @(posedge clk_csr);
      #0.1;
      waited++;
    end while (csr_ack !== 1'b0 && waited < CSR_TIMEOUT);
    fall_edge = csr_edge - release_edge;
    if (csr_ack !== 1'b0)
      fail($sformatf("%s: csr_ack stayed high up to clk_csr edge %0d after the port reset", what, fall_edge));
    csr_accesses++;

    // no second acknowledge
    for (int edge_count = 0; edge_count < HELD_EDGES; edge_count++) begin
      @(posedge clk_csr);
      #0.1;
      if (csr_ack !== 1'b0) begin
        fail($sformatf("%s: csr_ack %b again at clk_csr edge %0d after the port reset, expected one acknowledge at edge %0d",
                       what, csr_ack, csr_edge - release_edge, answer_edge));
        return;
      end
    end
  endtask

  // rst_csr_n falls 1.0 ns after a clk_csr edge and stays low over the next two edges. The
  // request rises just after the first of them and is held until csr_ack.
  task automatic raise_in_long_port_reset(input logic [7:0] address, input logic [31:0] data, input string what);
    longint assert_edge;
    longint raise_edge;
    longint answer_edge;
    longint fall_edge;
    @(posedge clk_csr);
    #1.0;
    assert_edge = csr_edge;
    fork
      pulse_csr_reset_held(12.0);
      begin
        @(posedge clk_csr);
        if (csr_req !== 1'b0 || rst_csr_n !== 1'b0)
          fail($sformatf("%s: csr_req %b, rst_csr_n %b at clk_csr edge %0d, expected 0 and 0", what, csr_req,
                         rst_csr_n, csr_edge));
        drive_request(1'b1, 1'b1, address, data);
        raise_edge = csr_edge;
        if (rst_csr_n !== 1'b0)
          fail($sformatf("%s: the request rose after rst_csr_n, expected it inside the reset", what));
      end
    join
    complete_raised_request(what, answer_edge, fall_edge);
    $display("%s: rst_csr_n fell after clk_csr edge %0d, the request rose after edge %0d, rst_csr_n rose after edge %0d, counted from there csr_ack rose at edge %0d and fell at edge %0d",
             what, assert_edge, raise_edge, release_edge, answer_edge, fall_edge);
  endtask

  // A request raised strictly inside a long port reset is taken once the port leaves reset.
  // A request raised just after a pulse shorter than a clk_csr period stands at the edge that
  // first sees the pulse, so it is held off like one that was up as the reset asserted.
  task automatic test_reset_csr_inside();
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] value;
    logic [31:0] length;
    longint      acks_before;
    longint      raise_edge;
    bit          completed;
    string       what;

    // write of SEQ_LEN raised inside a 12.0 ns port reset
    what = "write of SEQ_LEN raised inside a 12.0 ns port reset";
    make_parity(0);
    csr_read(ADDR_SEQ_LEN, value);
    length = {16'd0, value[15:0] + 16'd23};
    raise_in_long_port_reset(ADDR_SEQ_LEN, length, what);
    expect_register(ADDR_SEQ_LEN, length, what);

    // START raised inside a 12.0 ns port reset
    what = "START raised inside a 12.0 ns port reset";
    prepare_idle_port(status, cycles);
    make_parity(1);
    open_feeders();
    raise_in_long_port_reset(ADDR_CTRL, 32'd1, what);
    set_deadline(0);
    expect_register(ADDR_STATUS, STATUS_BUSY, what);
    finish_pass('0);

    // START raised 0.5 ns after a 2.0 ns port reset, before the next clk_csr edge
    what = "START raised just after a 2.0 ns port reset";
    prepare_idle_port(status, cycles);
    make_parity(0);
    acks_before = ack_edge;
    @(posedge clk_csr);
    #1.0;
    pulse_csr_reset_held(2.0);
    #0.5;
    csr_req   = 1'b1;
    csr_we    = 1'b1;
    csr_addr  = ADDR_CTRL;
    csr_wdata = 32'd1;
    raise_edge = csr_edge;
    withdraw_held_request(what);
    if (ack_edge != acks_before)
      $display("%s: rst_csr_n low after clk_csr edge %0d, START raised after the release in the same cycle, csr_ack rose at edge %0d after the release",
               what, release_edge, ack_edge - release_edge);
    else
      $display("%s: rst_csr_n low after clk_csr edge %0d, START raised after the release in the same cycle, no csr_ack in %0d edges, withdrawn",
               what, release_edge, HELD_EDGES);
    if (raise_edge != release_edge)
      fail($sformatf("%s: START raised after clk_csr edge %0d, expected in the cycle of the release after edge %0d", what,
                     raise_edge, release_edge));
    expect_no_start(status, cycles, what);

    // a normal access after the withdrawn START
    what = "write of SEQ_LEN after the withdrawn START";
    csr_access(1'b1, ADDR_SEQ_LEN, length + 32'd1, 1'b0, value, completed);
    if (!completed)
      fail($sformatf("%s: not acknowledged", what));
    expect_register(ADDR_SEQ_LEN, length + 32'd1, what);
  endtask

  // MAIN
  string test_name = "";
  string case_choice = "";
  string first_choice = "";

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_choice));
    void'($value$plusargs("first=%s", first_choice));
    void'($value$plusargs("seed=%d", seed));
    random_seed = seed;
    for (int k = 0; k < MAX_BLOCKS; k++)
      ret_block_cycle[k] = 0;

    // both resets, then arm the checks once the reset has reached every register
    // The design's own assertions hold from the reset on, so they wait for it too, since a
    // start from random register values gives the pipeline states that no reset leaves.
    $assertoff(0, dut);
    #20.3;
    checks_armed = 1'b1;
    $asserton(0, dut);
    #17.9;
    rst_core_n = 1'b1;
    #3.1;
    rst_csr_n = 1'b1;
    idle_watch = 1'b1;
    repeat (8) @(posedge clk_csr);

    if (test_name == "registers") begin
      test_registers();
      test_status_end();
    end else if (test_name == "lengths") begin
      run_case("len7", GAPS_NONE, READY_ALWAYS);
      test_ready_follows("len8");
    end else if (test_name == "sustained_workload")
      test_sustained();
    else if (test_name == "seeded")
      test_seeded();
    else if (test_name == "backpressure")
      run_case(case_choice, GAPS_RANDOM, READY_RANDOM);
    else if (test_name == "plain")
      run_case(case_choice, GAPS_NONE, READY_ALWAYS);
    else if (test_name == "seeded_passes")
      test_seeded_passes(first_choice, case_choice);
    else if (test_name == "starve")
      test_starve();
    else if (test_name == "stall_boundary")
      test_stall_boundary();
    else if (test_name == "arithmetic") begin
      run_case("arith_dot", GAPS_NONE, READY_ALWAYS);
      run_case("arith_edge", GAPS_NONE, READY_ALWAYS);
      run_case("arith_scale", GAPS_NONE, READY_ALWAYS);
      run_case("arith_exp2", GAPS_NONE, READY_ALWAYS);
      run_case("arith_mix", GAPS_NONE, READY_ALWAYS);
      run_case("win0", GAPS_NONE, READY_ALWAYS);
      run_case("arith_cancel", GAPS_NONE, READY_ALWAYS);

      // With thirteen key blocks the pass ends with the retire order on slot 5, which block 5
      // left earlier in the pass, so a slot still marked as retiring would send stray beats.
      run_case("arith_window", GAPS_NONE, READY_ALWAYS);
    end else if (test_name == "reset_core")
      test_reset_core();
    else if (test_name == "reset_writes")
      test_reset_writes();
    else if (test_name == "reset_csr") begin
      test_reset_csr();
      test_reset_csr_held();
      test_reset_csr_raised();
    end else if (test_name == "status_end")
      test_status_end();
    else if (test_name == "reset_csr_held") begin
      test_reset_csr_held();
      test_reset_csr_raised();
    end else
      fail($sformatf("unknown test '%s'", test_name));
    finish_bench();
  end

endmodule
