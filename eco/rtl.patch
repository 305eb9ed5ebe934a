diff --git a/rtl/atb_regs.sv b/rtl/atb_regs.sv
--- a/rtl/atb_regs.sv
+++ b/rtl/atb_regs.sv
@@ -23,24 +23,26 @@ module atb_regs (
   input  logic        err_kv_tlast,
   input  logic        err_qd_tlast,
   input  logic        stall,
-  input  logic [3:0]  slow_slice_inc
+  input  logic [3:0]  slow_slice_inc,
+  input  logic        retire_wait
 );
 
   import atb_pkg::*;
 
   localparam logic [31:0] BLOCK_ID = 32'h4154_4231;
 
-  localparam logic [5:0] ADDR_ID          = 6'h00;
-  localparam logic [5:0] ADDR_CTRL        = 6'h01;
-  localparam logic [5:0] ADDR_STATUS      = 6'h02;
-  localparam logic [5:0] ADDR_SEQ_LEN     = 6'h03;
-  localparam logic [5:0] ADDR_PASS        = 6'h04;
-  localparam logic [5:0] ADDR_WINDOW      = 6'h05;
-  localparam logic [5:0] ADDR_SCALE       = 6'h06;
-  localparam logic [5:0] ADDR_ERROR       = 6'h07;
-  localparam logic [5:0] ADDR_CYCLES      = 6'h08;
-  localparam logic [5:0] ADDR_STALLS      = 6'h09;
-  localparam logic [5:0] ADDR_SLOW_SLICES = 6'h0A;
+  localparam logic [5:0] ADDR_ID           = 6'h00;
+  localparam logic [5:0] ADDR_CTRL         = 6'h01;
+  localparam logic [5:0] ADDR_STATUS       = 6'h02;
+  localparam logic [5:0] ADDR_SEQ_LEN      = 6'h03;
+  localparam logic [5:0] ADDR_PASS         = 6'h04;
+  localparam logic [5:0] ADDR_WINDOW       = 6'h05;
+  localparam logic [5:0] ADDR_SCALE        = 6'h06;
+  localparam logic [5:0] ADDR_ERROR        = 6'h07;
+  localparam logic [5:0] ADDR_CYCLES       = 6'h08;
+  localparam logic [5:0] ADDR_STALLS       = 6'h09;
+  localparam logic [5:0] ADDR_SLOW_SLICES  = 6'h0A;
+  localparam logic [5:0] ADDR_RETIRE_WAITS = 6'h0B;
 
   logic        req_sync;
   logic        access;
@@ -55,6 +57,7 @@ module atb_regs (
   logic [31:0] cycles;
   logic [31:0] stalls;
   logic [31:0] slow_slices;
+  logic [31:0] retire_waits;
   logic [31:0] read_value;
 
   // HANDSHAKE
@@ -87,17 +90,18 @@ module atb_regs (
   // READ MUX
   always_comb begin
     case (held_word)
-      ADDR_ID:          read_value = BLOCK_ID;
-      ADDR_STATUS:      read_value = {30'd0, done, busy};
-      ADDR_SEQ_LEN:     read_value = {16'd0, seq_len};
-      ADDR_PASS:        read_value = {23'd0, pass_reg};
-      ADDR_WINDOW:      read_value = {16'd0, window};
-      ADDR_SCALE:       read_value = scale;
-      ADDR_ERROR:       read_value = {29'd0, error};
-      ADDR_CYCLES:      read_value = cycles;
-      ADDR_STALLS:      read_value = stalls;
-      ADDR_SLOW_SLICES: read_value = slow_slices;
-      default:          read_value = 32'd0;
+      ADDR_ID:           read_value = BLOCK_ID;
+      ADDR_STATUS:       read_value = {30'd0, done, busy};
+      ADDR_SEQ_LEN:      read_value = {16'd0, seq_len};
+      ADDR_PASS:         read_value = {23'd0, pass_reg};
+      ADDR_WINDOW:       read_value = {16'd0, window};
+      ADDR_SCALE:        read_value = scale;
+      ADDR_ERROR:        read_value = {29'd0, error};
+      ADDR_CYCLES:       read_value = cycles;
+      ADDR_STALLS:       read_value = stalls;
+      ADDR_SLOW_SLICES:  read_value = slow_slices;
+      ADDR_RETIRE_WAITS: read_value = retire_waits;
+      default:           read_value = 32'd0;
     endcase
   end
 
@@ -191,4 +195,14 @@ module atb_regs (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      retire_waits <= '0;
+    end else if (start_request && !busy) begin
+      retire_waits <= '0;
+    end else if (busy && retire_wait && (retire_waits != 32'hFFFF_FFFF)) begin
+      retire_waits <= retire_waits + 32'd1;
+    end
+  end
+
 endmodule
diff --git a/rtl/atb_retire_out.sv b/rtl/atb_retire_out.sv
--- a/rtl/atb_retire_out.sv
+++ b/rtl/atb_retire_out.sv
@@ -18,8 +18,9 @@ module atb_retire_out (
   output logic         m_ret_tlast,
   input  logic         m_ret_tready,
 
-  // STALL
-  output logic         out_blocked
+  // STALL AND COUNTERS
+  output logic         out_blocked,
+  output logic         retire_wait          // the pins' wait of two cycles back
 );
 
   // LOCAL RESET
@@ -155,4 +156,20 @@ module atb_retire_out (
 
   assign out_blocked = out_valid & ~ready_q;
 
+  // RETIRE WAIT
+  // The stall's out_blocked also reads 1 in the cycle in which a beat appears and transfers at
+  // once after a cycle of ready low, so the counted wait is taken from a copy of out_valid of
+  // the same cycle as ready_q. The bit crosses to the register block with no further register.
+  logic out_valid_q;
+
+  always_ff @(posedge clk) begin
+    if (retire_reset) begin
+      out_valid_q <= 1'b0;
+      retire_wait <= 1'b0;
+    end else begin
+      out_valid_q <= out_valid;
+      retire_wait <= out_valid_q & ~ready_q;
+    end
+  end
+
 endmodule
diff --git a/rtl/sanya_atb.sv b/rtl/sanya_atb.sv
--- a/rtl/sanya_atb.sv
+++ b/rtl/sanya_atb.sv
@@ -85,6 +85,7 @@ module sanya_atb (
   logic        err_kv_tlast;
   logic        err_qd_tlast;
   logic [3:0]  slow_slice_inc;
+  logic        retire_wait;
 
   logic        stall_top;
   logic [1:0]  stall_tile;
@@ -127,7 +128,8 @@ module sanya_atb (
     .err_kv_tlast   (err_kv_tlast),
     .err_qd_tlast   (err_qd_tlast),
     .stall          (stall_top),
-    .slow_slice_inc (slow_slice_inc)
+    .slow_slice_inc (slow_slice_inc),
+    .retire_wait    (retire_wait)
   );
 
   // STREAM INPUT
@@ -482,7 +484,8 @@ module sanya_atb (
     .m_ret_tvalid (m_ret_tvalid),
     .m_ret_tlast  (m_ret_tlast),
     .m_ret_tready (m_ret_tready),
-    .out_blocked  (out_blocked)
+    .out_blocked  (out_blocked),
+    .retire_wait  (retire_wait)
   );
 
   // TILE RESETS
