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
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h08;
  localparam logic [7:0] ADDR_SEQ_LEN     = 8'h0C;
  localparam logic [7:0] ADDR_PASS        = 8'h10;
  localparam logic [7:0] ADDR_WINDOW      = 8'h14;
  localparam logic [7:0] ADDR_SCALE       = 8'h18;
  localparam logic [7:0] ADDR_ERROR       = 8'h1C;
  localparam logic [7:0] ADDR_CYCLES      = 8'h20;
  localparam logic [7:0] ADDR_STALLS      = 8'h24;
  localparam logic [7:0] ADDR_SLOW_SLICES = 8'h28;

  localparam logic [31:0] ID_VALUE     = 32'h4154_4231;
  localparam logic [31:0] SCALE_RESET  = 32'h3E38_AA3B;
  localparam logic [31:0] WINDOW_RESET = 32'd128;
  localparam logic [31:0] STATUS_BUSY  = 32'd1;
  localparam logic [31:0] STATUS_DONE  = 32'd2;
  localparam logic [31:0] ERROR_KV     = 32'd1;
  localparam logic [31:0] ERROR_QD     = 32'd2;
  localparam logic [31:0] ERROR_START  = 32'd4;

  // STIMULUS MODES
  localparam int GAPS_NONE    = 0;
  localparam int GAPS_RANDOM  = 1;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLDS  = 2;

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

  assign m_ret_tready = ret_ready && rst_core_n;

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
        default:
          ready = 1'b1;
      endcase
    end
    ret_count  <= count;
    ret_run    <= run;
    ret_random <= draw;
    ret_ready  <= ready;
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

  task automatic finish_bench();
    int total;
    total = errors + ret_strays + idle_faults + kv_check.faults + qd_check.faults + ret_check.faults
            + csr_check.faults;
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
    kv_gap_mode    = GAPS_NONE;
    qd_gap_mode    = GAPS_NONE;
    ready_mode     = READY_ALWAYS;
    kv_hold        = -1;
    qd_hold        = -1;
    kv_tlast_flip  = -1;
    qd_tlast_flip  = -1;
    seeds_fed_back = 1'b0;
    ret_hold_count = 0;
  endtask

  task automatic program_pass();
    csr_write(ADDR_SEQ_LEN, seq_len);
    csr_write(ADDR_PASS, pass_index);
    csr_write(ADDR_WINDOW, window);
    csr_write(ADDR_SCALE, scale);
  endtask

  // The case and the stimulus modes are set beforehand.
  task automatic start_pass(input longint extra_cycles);
    logic [31:0] status;
    idle_watch = 1'b0;
    pass_serial++;
    feed_on = 1'b1;
    repeat (2) @(posedge clk_core);
    csr_write(ADDR_CTRL, 32'd1);
    pass_start_cycle = core_cycle;
    pass_deadline    = core_cycle + 3 * longint'(block_pairs) * PAIR_CYCLES_MIN + 20000 + extra_cycles;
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
    $display("case %s: %0d block pairs, %0d m_ret_ beats, CYCLES %0d, STALLS %0d", case_name,
             block_pairs, ret_count, cycles, stalls);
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
  task automatic pulse_core_reset(input real width_ns);
    feed_on = 1'b0;
    idle_watch = 1'b0;
    rst_core_n = 1'b0;
    #(width_ns);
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
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] first_count;
    logic [31:0] second_count;

    // reset values and address decoding
    check_reset_values("reset value");
    expect_register(8'h01, ID_VALUE, "low address bits");
    expect_register(8'h03, ID_VALUE, "low address bits");
    expect_register(8'h17, WINDOW_RESET, "low address bits");
    for (int address = 8'h2C; address < 256; address += 4) begin
      if (address < 8'h40 || address % 32 == 12 || address >= 8'hF0)
        expect_register(address[7:0], '0, "unmapped address");
    end
    csr_write(8'h2C, 32'hFFFF_FFFF);
    csr_write(8'h80, 32'hFFFF_FFFF);
    csr_write(8'hFC, 32'hFFFF_FFFF);
    expect_register(8'h2C, '0, "write to an unmapped address");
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
    expect_register(ADDR_ID, ID_VALUE, "write to a read-only register");
    expect_register(ADDR_STATUS, '0, "write to a read-only register");
    expect_register(ADDR_CYCLES, '0, "write to a read-only register");
    expect_register(ADDR_STALLS, '0, "write to a read-only register");
    expect_register(ADDR_SLOW_SLICES, '0, "write to a read-only register");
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
    pulse_core_reset(17.9);
    expect_register(ADDR_STATUS, '0, "STATUS after a core reset with the stall set");
    expect_register(ADDR_ERROR, '0, "ERROR after a core reset with the stall set");
    idle_watch = 1'b1;

    // a fresh pass after the resets
    run_case("pad20", GAPS_NONE, READY_ALWAYS);
  endtask

  task automatic test_reset_csr();
    logic [31:0] value;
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
    finish_pass('0);
    expect_register(ADDR_SEQ_LEN, seq_len, "SEQ_LEN after the pass");

    // a port reset that meets no clock edge, in function and in scan mode
    short_port_reset(1'b0);
    short_port_reset(1'b1);
    expect_register(ADDR_ID, ID_VALUE, "ID after the short port resets");
  endtask

  // A read of ID stays requested while rst_csr_n pulses low between two edges of both clocks.
  // In function mode the synchronizer still clears the handshake at the next clk_csr edge, and
  // the request, still raised, is then taken again. Under scan_mode the synchronizers are
  // bypassed and the logic samples the pins at its own edges, so the pulse reaches nothing and
  // the acknowledge stands.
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
      waited = 0;
      while (csr_ack !== 1'b1 && waited < CSR_TIMEOUT) begin
        @(posedge clk_csr);
        waited++;
      end
      if (csr_ack !== 1'b1 || csr_rdata !== ID_VALUE)
        fail($sformatf("read still requested after a short port reset: csr_ack %b, csr_rdata 0x%08h", csr_ack,
                       csr_rdata));
    end

    drive_request(1'b0, 1'b0, ADDR_ID, '0);
    waited = 0;
    do begin
      @(posedge clk_csr);
      waited++;
    end while (csr_ack !== 1'b0 && waited < CSR_TIMEOUT);
    scan_mode    = 1'b0;
    csr_accesses = test_mode ? csr_accesses + 1 : 1;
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

    if (test_name == "registers")
      test_registers();
    else if (test_name == "lengths") begin
      run_case("len7", GAPS_NONE, READY_ALWAYS);
      run_case("len8", GAPS_NONE, READY_ALWAYS);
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
    else if (test_name == "reset_csr")
      test_reset_csr();
    else
      fail($sformatf("unknown test '%s'", test_name));
    finish_bench();
  end

endmodule
