diff --git a/tb/atb_retire_waits_rule.sv b/tb/atb_retire_waits_rule.sv
new file mode 100644
--- /dev/null
+++ b/tb/atb_retire_waits_rule.sv
@@ -0,0 +1,48 @@
+module atb_retire_waits_rule (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        busy,
+  input logic        retire_wait,
+  input logic        pass_start,
+  input logic [31:0] retire_waits
+);
+
+  logic        past_valid = 1'b0;
+  logic        rst_n_last;
+  logic        busy_last;
+  logic        wait_last;
+  logic [31:0] count_last;
+
+  always_ff @(posedge clk) begin
+    past_valid <= 1'b1;
+    rst_n_last <= rst_n;
+    busy_last  <= busy;
+    wait_last  <= retire_wait;
+    count_last <= retire_waits;
+  end
+
+  // RULE
+  // The proof starts from any state of the register block, with the retire-wait bit, BUSY,
+  // the resets and the handshake free, so it covers the count of 2^32-1 without reaching it.
+  // A START taken while BUSY is 0 clears the count at the edge at which pass_start rises.
+  always_comb begin
+    if (past_valid) begin
+      if (!rst_n_last || pass_start)
+        cleared: assert (retire_waits == 32'd0);
+      else if (count_last == 32'hFFFF_FFFF)
+        saturated: assert (retire_waits == 32'hFFFF_FFFF);
+      else
+        counted: assert (retire_waits == count_last + {31'd0, busy_last & wait_last});
+    end
+  end
+
+endmodule
+
+bind atb_regs atb_retire_waits_rule u_retire_waits_rule (
+  .clk          (clk),
+  .rst_n        (rst_n),
+  .busy         (busy),
+  .retire_wait  (retire_wait),
+  .pass_start   (pass_start),
+  .retire_waits (retire_waits)
+);
diff --git a/tb/atb_stall_check.sv b/tb/atb_stall_check.sv
--- a/tb/atb_stall_check.sv
+++ b/tb/atb_stall_check.sv
@@ -374,7 +374,72 @@ module atb_pds_check (
 
 endmodule
 
+// RETIRE-WAIT COUNTER
+// RETIRE_WAITS against the pins, edge by edge. The pin condition (m_ret_tvalid 1, m_ret_tready
+// 0) of cycle t is added at the edge that ends cycle t+2 if BUSY is 1 in t+2, and the count
+// stops at 2^32-1. A core reset clears it, and so does a START taken while BUSY is 0, which
+// shows as pass_start in the following cycle, so each step is judged one edge late.
+module atb_retire_waits_check (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        busy,
+  input logic        pass_start,
+  input logic [31:0] count
+);
+
+  logic ret_tvalid;
+  logic ret_tready;
+
+  assign ret_tvalid = sanya_atb.m_ret_tvalid;
+  assign ret_tready = sanya_atb.m_ret_tready;
+
+  logic        armed      = 1'b0;
+  logic [3:1]  pin_wait   = '0;                  // [k]: the pin condition k cycles back
+  logic        rst_n_last = 1'b0;
+  logic        busy_last  = 1'b0;
+  logic [31:0] count_last = '0;
+
+  initial atb_stall_check_pkg::waits_present = 1'b1;
+
+  always @(posedge clk) begin
+    logic [31:0] expected;
+    logic        added;
+    added = 1'b0;
+    if (rst_n_last !== 1'b1 || pass_start === 1'b1) begin
+      expected = '0;
+    end else begin
+      added    = busy_last === 1'b1 && pin_wait[3] && count_last != 32'hFFFF_FFFF;
+      expected = count_last + {31'd0, added};
+    end
+    if (armed) begin
+      atb_stall_check_pkg::waits_steps++;
+      if (added)
+        atb_stall_check_pkg::waits_added++;
+      assert (count === expected)
+        else atb_stall_check_pkg::fault($sformatf(
+          "%m: RETIRE_WAITS %0d after %0d, expected %0d (BUSY %b, pins waited three cycles back %b, reset %b, START taken %b)",
+          count, count_last, expected, busy_last, pin_wait[3], !rst_n_last, pass_start));
+    end
+
+    pin_wait   = {pin_wait[2:1], ret_tvalid === 1'b1 && ret_tready === 1'b0};
+    rst_n_last = rst_n;
+    busy_last  = busy;
+    count_last = count;
+    if (rst_n === 1'b0)
+      armed = 1'b1;
+  end
+
+endmodule
+
 // BINDS
+bind atb_regs atb_retire_waits_check u_retire_waits_check (
+  .clk        (clk),
+  .rst_n      (rst_n),
+  .busy       (busy),
+  .pass_start (pass_start),
+  .count      (retire_waits)
+);
+
 bind atb_stall atb_stall_check u_stall_check (
   .clk          (clk),
   .reset        (reset),
diff --git a/tb/atb_stall_check_pkg.sv b/tb/atb_stall_check_pkg.sv
--- a/tb/atb_stall_check_pkg.sv
+++ b/tb/atb_stall_check_pkg.sv
@@ -25,6 +25,9 @@ package atb_stall_check_pkg;
 
   // COUNTS FOR THE BENCH'S SUMMARY
   int               faults = 0;
+  bit               waits_present = 1'b0;        // the retire-wait counter's checker is in the design
+  longint           waits_steps = 0;             // counter steps checked, and of those additions
+  longint           waits_added = 0;
   bit     [7:0]     tiles = '0;                  // tiles whose checkers are in the design
   int               hold_groups = 0;
   longint           retire_blocks = 0;
diff --git a/tb/sanya_atb_tb.sv b/tb/sanya_atb_tb.sv
--- a/tb/sanya_atb_tb.sv
+++ b/tb/sanya_atb_tb.sv
@@ -11,17 +11,19 @@ module sanya_atb_tb;
   localparam int PAIR_CYCLES_MIN = 1024;           // block pair at four elements per cycle
 
   // REGISTER MAP
-  localparam logic [7:0] ADDR_ID          = 8'h00;
-  localparam logic [7:0] ADDR_CTRL        = 8'h04;
-  localparam logic [7:0] ADDR_STATUS      = 8'h08;
-  localparam logic [7:0] ADDR_SEQ_LEN     = 8'h0C;
-  localparam logic [7:0] ADDR_PASS        = 8'h10;
-  localparam logic [7:0] ADDR_WINDOW      = 8'h14;
-  localparam logic [7:0] ADDR_SCALE       = 8'h18;
-  localparam logic [7:0] ADDR_ERROR       = 8'h1C;
-  localparam logic [7:0] ADDR_CYCLES      = 8'h20;
-  localparam logic [7:0] ADDR_STALLS      = 8'h24;
-  localparam logic [7:0] ADDR_SLOW_SLICES = 8'h28;
+  localparam logic [7:0] ADDR_ID           = 8'h00;
+  localparam logic [7:0] ADDR_CTRL         = 8'h04;
+  localparam logic [7:0] ADDR_STATUS       = 8'h08;
+  localparam logic [7:0] ADDR_SEQ_LEN      = 8'h0C;
+  localparam logic [7:0] ADDR_PASS         = 8'h10;
+  localparam logic [7:0] ADDR_WINDOW       = 8'h14;
+  localparam logic [7:0] ADDR_SCALE        = 8'h18;
+  localparam logic [7:0] ADDR_ERROR        = 8'h1C;
+  localparam logic [7:0] ADDR_CYCLES       = 8'h20;
+  localparam logic [7:0] ADDR_STALLS       = 8'h24;
+  localparam logic [7:0] ADDR_SLOW_SLICES  = 8'h28;
+  localparam logic [7:0] ADDR_RETIRE_WAITS = 8'h2C;
+  localparam logic [7:0] ADDR_UNMAPPED     = 8'h30;    // first unmapped address
 
   localparam logic [31:0] ID_VALUE     = 32'h4154_4231;
   localparam logic [31:0] SCALE_RESET  = 32'h3E38_AA3B;
@@ -33,11 +35,12 @@ module sanya_atb_tb;
   localparam logic [31:0] ERROR_START  = 32'd4;
 
   // STIMULUS MODES
-  localparam int GAPS_NONE    = 0;
-  localparam int GAPS_RANDOM  = 1;
-  localparam int READY_ALWAYS = 0;
-  localparam int READY_RANDOM = 1;
-  localparam int READY_HOLDS  = 2;
+  localparam int GAPS_NONE     = 0;
+  localparam int GAPS_RANDOM   = 1;
+  localparam int READY_ALWAYS  = 0;
+  localparam int READY_RANDOM  = 1;
+  localparam int READY_HOLDS   = 2;
+  localparam int READY_FOLLOWS = 3;                // ready only in cycles with tvalid
 
   localparam string CASE_DIR = "tests/cases/";
 
@@ -336,7 +339,7 @@ module sanya_atb_tb;
   logic        ret_ready      = 1'b1;
   longint      ret_block_cycle [0:MAX_BLOCKS-1];   // cycle of each key block's first beat
 
-  assign m_ret_tready = ret_ready && rst_core_n;
+  assign m_ret_tready = (ready_mode == READY_FOLLOWS ? m_ret_tvalid === 1'b1 : ret_ready) && rst_core_n;
 
   always @(posedge clk_core) begin : ret_consumer
     int          count;
@@ -419,6 +422,42 @@ module sanya_atb_tb;
     ret_ready  <= ready;
   end
 
+  // RETIRE WAITS
+  // The count that RETIRE_WAITS must hold in the current core cycle. A cycle with m_ret_tvalid
+  // 1 and m_ret_tready 0 at the pins is added at the edge that ends the second cycle after it.
+  // BUSY stays 1 until two cycles after the last beat of a pass, and no beat waits outside a
+  // pass, so the count needs no copy of BUSY. Late-ready cycles (a beat offered after a cycle
+  // of ready low) are what the stall's out_blocked also flags, and are counted for the log.
+  longint waits_counted = 0;
+  longint late_ready    = 0;
+  int     waits_serial  = 0;
+  logic   wait_1        = 1'b0;                    // pin condition one and two cycles back
+  logic   wait_2        = 1'b0;
+  logic   ready_1       = 1'b1;
+
+  always @(posedge clk_core) begin : retire_waits
+    if (!rst_core_n) begin
+      wait_1        <= 1'b0;
+      wait_2        <= 1'b0;
+      ready_1       <= 1'b1;
+      waits_counted <= 0;
+    end else begin
+      wait_1  <= m_ret_tvalid === 1'b1 && m_ret_tready === 1'b0;
+      wait_2  <= wait_1;
+      ready_1 <= m_ret_tready;
+      if (waits_serial != pass_serial) begin
+        waits_serial  <= pass_serial;
+        waits_counted <= 0;
+        late_ready    <= 0;
+      end else begin
+        if (wait_2 && waits_counted < 64'hFFFF_FFFF)
+          waits_counted <= waits_counted + 1;
+        if (m_ret_tvalid === 1'b1 && !ready_1)
+          late_ready <= late_ready + 1;
+      end
+    end
+  end
+
   // STORE WRITES
   // With the block stalled the stores take each word at once: a band store word in the cycle
   // after its odd K/V beat, and the two stager words of four Q/dO beats in the two cycles after
@@ -470,11 +509,14 @@ module sanya_atb_tb;
       if (atb_stall_check_pkg::pair_loads[t] < loads)
         loads = atb_stall_check_pkg::pair_loads[t];
     end
-    $display("stall checks: top side %0s, tiles %b, %0d register groups, %0d blocked retire edges, at least %0d held edges and %0d pair loads in every tile",
+    $display("stall checks: top side %0s, tiles %b, %0d register groups, %0d blocked retire edges, at least %0d held edges and %0d pair loads in every tile, %0d retire-wait counter steps with %0d additions",
              atb_stall_check_pkg::top_present ? "in" : "out", atb_stall_check_pkg::tiles,
-             atb_stall_check_pkg::hold_groups, atb_stall_check_pkg::retire_blocks, held, loads);
+             atb_stall_check_pkg::hold_groups, atb_stall_check_pkg::retire_blocks, held, loads,
+             atb_stall_check_pkg::waits_steps, atb_stall_check_pkg::waits_added);
     if (atb_stall_check_pkg::tiles != 8'h00 && atb_stall_check_pkg::tiles != 8'hFF)
       fail($sformatf("stall checks bound into tiles %b only", atb_stall_check_pkg::tiles));
+    if (atb_stall_check_pkg::top_present && !atb_stall_check_pkg::waits_present)
+      fail("stall checks bound in without the retire-wait counter's checker");
   endtask
 
   task automatic finish_bench();
@@ -589,6 +631,20 @@ module sanya_atb_tb;
       fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
   endtask
 
+  // The core performs a read at some cycle between the request and the acknowledge, so
+  // RETIRE_WAITS must lie between the bench's counts at those two points.
+  task automatic read_retire_waits(input bit at_once, input string what, output logic [31:0] value);
+    longint low;
+    bit     completed;
+    low = waits_counted;
+    csr_access(1'b0, ADDR_RETIRE_WAITS, '0, at_once, value, completed);
+    if (!completed || $isunknown(value) || value < low || value > waits_counted)
+      fail($sformatf("%s: RETIRE_WAITS reads %0d, counted %0d to %0d over the access", what, value, low,
+                     waits_counted));
+    else
+      $display("%s: RETIRE_WAITS %0d, counted %0d to %0d over the access", what, value, low, waits_counted);
+  endtask
+
   // WORK ORDER
   function automatic int block_count(input int tokens);
     return (tokens + 15) / 16;
@@ -739,6 +795,7 @@ module sanya_atb_tb;
     logic [31:0] status;
     logic [31:0] cycles;
     logic [31:0] stalls;
+    logic [31:0] waits;
     int          polls;
     wait_retired();
     polls = 0;
@@ -761,8 +818,12 @@ module sanya_atb_tb;
     if (cycles < longint'(block_pairs) * PAIR_CYCLES_MIN || stalls > cycles)
       fail($sformatf("%s: CYCLES %0d and STALLS %0d do not fit %0d block pairs", case_name, cycles, stalls,
                      block_pairs));
-    $display("case %s: %0d block pairs, %0d m_ret_ beats, CYCLES %0d, STALLS %0d", case_name,
-             block_pairs, ret_count, cycles, stalls);
+    csr_read(ADDR_RETIRE_WAITS, waits);
+    if (waits !== waits_counted)
+      fail($sformatf("%s: RETIRE_WAITS %0d after the pass, counted %0d at the pins", case_name, waits,
+                     waits_counted));
+    $display("case %s: %0d block pairs, %0d m_ret_ beats, CYCLES %0d, STALLS %0d, RETIRE_WAITS %0d (counted %0d, late-ready cycles %0d)",
+             case_name, block_pairs, ret_count, cycles, stalls, waits, waits_counted, late_ready);
     feed_on    = 1'b0;
     idle_watch = 1'b1;
     repeat (32) @(posedge clk_core);
@@ -853,26 +914,28 @@ module sanya_atb_tb;
     expect_register(ADDR_CYCLES, '0, what);
     expect_register(ADDR_STALLS, '0, what);
     expect_register(ADDR_SLOW_SLICES, '0, what);
+    expect_register(ADDR_RETIRE_WAITS, '0, what);
   endtask
 
   task automatic test_registers();
     logic [31:0] value;
     logic [31:0] first_count;
     logic [31:0] second_count;
+    logic [31:0] waits_before;
+    logic [31:0] waits_after;
 
     // reset values and address decoding
     check_reset_values("reset value");
     expect_register(8'h01, ID_VALUE, "low address bits");
     expect_register(8'h03, ID_VALUE, "low address bits");
     expect_register(8'h17, WINDOW_RESET, "low address bits");
-    for (int address = 8'h2C; address < 256; address += 4) begin
-      if (address < 8'h40 || address % 32 == 12 || address >= 8'hF0)
-        expect_register(address[7:0], '0, "unmapped address");
-    end
-    csr_write(8'h2C, 32'hFFFF_FFFF);
+    expect_register(ADDR_RETIRE_WAITS + 8'h3, '0, "low address bits");
+    for (int address = ADDR_UNMAPPED; address < 256; address += 4)
+      expect_register(address[7:0], '0, "unmapped address");
+    csr_write(ADDR_UNMAPPED, 32'hFFFF_FFFF);
     csr_write(8'h80, 32'hFFFF_FFFF);
     csr_write(8'hFC, 32'hFFFF_FFFF);
-    expect_register(8'h2C, '0, "write to an unmapped address");
+    expect_register(ADDR_UNMAPPED, '0, "write to an unmapped address");
     expect_register(8'h80, '0, "write to an unmapped address");
     expect_register(8'hFC, '0, "write to an unmapped address");
 
@@ -902,11 +965,13 @@ module sanya_atb_tb;
     csr_write(ADDR_CYCLES, 32'hFFFF_FFFF);
     csr_write(ADDR_STALLS, 32'hFFFF_FFFF);
     csr_write(ADDR_SLOW_SLICES, 32'hFFFF_FFFF);
+    csr_write(ADDR_RETIRE_WAITS, 32'hFFFF_FFFF);
     expect_register(ADDR_ID, ID_VALUE, "write to a read-only register");
     expect_register(ADDR_STATUS, '0, "write to a read-only register");
     expect_register(ADDR_CYCLES, '0, "write to a read-only register");
     expect_register(ADDR_STALLS, '0, "write to a read-only register");
     expect_register(ADDR_SLOW_SLICES, '0, "write to a read-only register");
+    expect_register(ADDR_RETIRE_WAITS, '0, "write to a read-only register");
     expect_register(ADDR_SEQ_LEN, 32'h0000_A5A5, "after writes elsewhere");
 
     // passes without work end at once and move no beat
@@ -954,6 +1019,39 @@ module sanya_atb_tb;
     csr_write(ADDR_ERROR, ERROR_QD | ERROR_START);
     expect_register(ADDR_ERROR, '0, "ERROR after clearing bits 1 and 2");
 
+    // START while busy, with retire waits already counted, leaves RETIRE_WAITS counting on.
+    // The last beat of the pass waits too, so its waits are counted only if they reach the
+    // counter while BUSY is still 1.
+    load_case("len1");
+    clear_stimulus();
+    ready_mode         = READY_HOLDS;
+    ret_hold_count     = 4;
+    ret_hold_beat[0]   = 1;
+    ret_hold_length[0] = 9;
+    ret_hold_beat[1]   = 100;
+    ret_hold_length[1] = 1;
+    ret_hold_beat[2]   = 101;
+    ret_hold_length[2] = 30;
+    ret_hold_beat[3]   = RET_PACKET - 1;
+    ret_hold_length[3] = 6;
+    program_pass();
+    start_pass(0);
+    while ((ret_count < 200 || waits_counted == 0) && core_cycle < pass_deadline)
+      @(posedge clk_core);
+    read_retire_waits(1'b0, "before START while busy", waits_before);
+    if (waits_before == 0)
+      fail("RETIRE_WAITS reads 0 after the retire output was held");
+    csr_write(ADDR_CTRL, 32'd1);
+    read_retire_waits(1'b0, "after START while busy", waits_after);
+    if (waits_after < waits_before)
+      fail($sformatf("RETIRE_WAITS went from %0d to %0d at START while busy", waits_before, waits_after));
+    finish_pass(ERROR_START);
+
+    // unmapped addresses still read 0 with the counters and ERROR nonzero
+    for (int address = ADDR_UNMAPPED; address < 256; address += 4)
+      expect_register(address[7:0], '0, "unmapped address after a pass");
+    csr_write(ADDR_ERROR, ERROR_START);
+
     // the next START clears DONE and the counters
     load_case("len1");
     clear_stimulus();
@@ -986,6 +1084,15 @@ module sanya_atb_tb;
     $display("FIGURE block_pair_cycles %0d", (span + pairs - 1) / pairs);
   endtask
 
+  // The consumer raises m_ret_tready only in cycles in which m_ret_tvalid is 1, so no beat ever
+  // waits and RETIRE_WAITS must read 0. Every beat that starts a burst comes after a cycle of
+  // ready low, which is where the stall's own blocked flag reads 1.
+  task automatic test_ready_follows(input string name);
+    run_case(name, GAPS_NONE, READY_FOLLOWS);
+    if (late_ready == 0)
+      fail($sformatf("%s: no m_ret_ beat was offered after a cycle of m_ret_tready low", name));
+  endtask
+
   // An FP32 value that one addition of +0 leaves as it is.
   function automatic bit survives_zero_add(input logic [31:0] value);
     if (value == 32'h8000_0000)
@@ -1204,7 +1311,17 @@ module sanya_atb_tb;
     program_pass();
     start_pass(0);
     wait_for_stall("the retire output is blocked", 20000);
+
+    // The stall is already set while the block waits for its first K/V data, so the reset
+    // waits for beat 10 to be held as well. RETIRE_WAITS is then read in the first cycle
+    // after the reset.
+    while (waits_counted < 40 && core_cycle < pass_deadline)
+      @(posedge clk_core);
+    read_retire_waits(1'b0, "retire output blocked before a core reset", value);
+    if (value == 0)
+      fail("RETIRE_WAITS reads 0 with the retire output blocked");
     pulse_core_reset(17.9);
+    read_retire_waits(1'b1, "first read after a core reset during a pass", value);
     expect_register(ADDR_STATUS, '0, "STATUS after a core reset with the stall set");
     expect_register(ADDR_ERROR, '0, "ERROR after a core reset with the stall set");
     idle_watch = 1'b1;
@@ -1272,6 +1389,7 @@ module sanya_atb_tb;
 
   task automatic test_reset_csr();
     logic [31:0] value;
+    logic [31:0] waits_after;
     bit          completed;
     load_case("len2");
     clear_stimulus();
@@ -1317,6 +1435,18 @@ module sanya_atb_tb;
       end
     join
     expect_first_read(ADDR_PASS, pass_index, "first read after a register-port reset");
+
+    // RETIRE_WAITS keeps its count across a register-port reset, read in the first cycle after it
+    while ((ret_count < 300 || waits_counted == 0) && core_cycle < pass_deadline)
+      @(posedge clk_core);
+    read_retire_waits(1'b0, "before a register-port reset", value);
+    if (value == 0)
+      fail("RETIRE_WAITS reads 0 with waits counted before a register-port reset");
+    #0.7;
+    pulse_csr_reset(9.4);
+    read_retire_waits(1'b1, "first read after a register-port reset", waits_after);
+    if (waits_after < value)
+      fail($sformatf("RETIRE_WAITS went from %0d to %0d over a register-port reset", value, waits_after));
     finish_pass('0);
     expect_register(ADDR_SEQ_LEN, seq_len, "SEQ_LEN after the pass");
 
@@ -1419,7 +1549,7 @@ module sanya_atb_tb;
       test_registers();
     else if (test_name == "lengths") begin
       run_case("len7", GAPS_NONE, READY_ALWAYS);
-      run_case("len8", GAPS_NONE, READY_ALWAYS);
+      test_ready_follows("len8");
     end else if (test_name == "sustained_workload")
       test_sustained();
     else if (test_name == "seeded")
