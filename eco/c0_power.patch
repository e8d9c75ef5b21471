diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv	2026-12-23 02:01:23.763973810 +0000
+++ b/rtl/cfg_regs.sv	2026-12-23 02:01:29.363623884 +0000
@@ -305,15 +305,7 @@
 
   always_ff @(posedge control_clk) begin
     pass_port <= write_value[7:0];
-  end
-
-  // CONTROL.RH_STRICT, held in a spare flop on the core clock: it loads the
-  // control word's bit 17 whenever the control word loads (reset included),
-  // and holds otherwise.
-  always_ff @(posedge clk) begin
-    if (control_load) begin
-      rh_strict <= write_value[17];
-    end
+    rh_strict <= write_value[17];
   end
 
   // Locators
diff -ru a/rtl/repl_buffer.sv b/rtl/repl_buffer.sv
--- a/rtl/repl_buffer.sv	2026-12-23 02:01:23.763149444 +0000
+++ b/rtl/repl_buffer.sv	2026-12-23 02:01:29.363893800 +0000
@@ -1,6 +1,7 @@
 // Replication buffer: 256 beats in two banks by beat address bit 0, eight 64-bit columns each
 module repl_buffer (
   input  logic          clk,
+  input  logic          scan_en,
   input  logic          wr_en,
   input  logic [7:0]    wr_addr,
   input  logic [511:0]  wr_data,
@@ -20,23 +21,67 @@
   assign odd_row = rd_addr[7:1];
   assign even_row = rd_addr[7:1] + {6'd0, rd_addr[0]};
 
+  // Each macro port's clock runs only in the cycles that it reads or writes,
+  // because a free-running macro clock pin costs as much as a busy one. The
+  // gate's enable is the port's own enable, so every access gets its edge.
+  logic even_write;
+  logic odd_write;
+
+  assign even_write = wr_en & ~wr_addr[0];
+  assign odd_write = wr_en & wr_addr[0];
+
   for (genvar c = 0; c < 8; c++) begin : g_column
+    logic even_rclk;
+    logic even_wclk;
+    logic odd_rclk;
+    logic odd_wclk;
+
+    clock_gate u_even_read_gate (
+      .clk         (clk),
+      .enable      (rd_en),
+      .test_enable (scan_en),
+      .gclk        (even_rclk)
+    );
+
+    clock_gate u_even_write_gate (
+      .clk         (clk),
+      .enable      (even_write),
+      .test_enable (scan_en),
+      .gclk        (even_wclk)
+    );
+
+    clock_gate u_odd_read_gate (
+      .clk         (clk),
+      .enable      (rd_en),
+      .test_enable (scan_en),
+      .gclk        (odd_rclk)
+    );
+
+    clock_gate u_odd_write_gate (
+      .clk         (clk),
+      .enable      (odd_write),
+      .test_enable (scan_en),
+      .gclk        (odd_wclk)
+    );
+
     sram_1r1w_128x64 u_even (
-      .clk   (clk),
+      .rclk  (even_rclk),
+      .wclk  (even_wclk),
       .ren   (rd_en),
       .raddr (even_row),
       .rdata (even_data[64*c +: 64]),
-      .wen   (wr_en & ~wr_addr[0]),
+      .wen   (even_write),
       .waddr (wr_addr[7:1]),
       .wdata (wr_data[64*c +: 64])
     );
 
     sram_1r1w_128x64 u_odd (
-      .clk   (clk),
+      .rclk  (odd_rclk),
+      .wclk  (odd_wclk),
       .ren   (rd_en),
       .raddr (odd_row),
       .rdata (odd_data[64*c +: 64]),
-      .wen   (wr_en & wr_addr[0]),
+      .wen   (odd_write),
       .waddr (wr_addr[7:1]),
       .wdata (wr_data[64*c +: 64])
     );
diff -ru a/rtl/slider_decap.sv b/rtl/slider_decap.sv
--- a/rtl/slider_decap.sv	2026-12-23 02:01:23.762974266 +0000
+++ b/rtl/slider_decap.sv	2026-12-23 02:01:29.364040976 +0000
@@ -480,6 +480,7 @@
 
   repl_buffer u_repl_buffer (
     .clk     (core_clk),
+    .scan_en (scan_en),
     .wr_en   (buf_wr_en),
     .wr_addr (buf_wr_addr),
     .wr_data (buf_wr_data),
diff -ru a/rtl/wrappers/sram_1r1w_128x64.sv b/rtl/wrappers/sram_1r1w_128x64.sv
--- a/rtl/wrappers/sram_1r1w_128x64.sv	2026-12-23 02:01:23.763669920 +0000
+++ b/rtl/wrappers/sram_1r1w_128x64.sv	2026-12-23 02:01:29.363788373 +0000
@@ -1,6 +1,7 @@
-// 128 x 64 register file, one read and one write port on one clock
+// 128 x 64 register file, one read and one write port, each on its own gated clock
 module sram_1r1w_128x64 (
-  input  logic        clk,
+  input  logic        rclk,
+  input  logic        wclk,
   input  logic        ren,
   input  logic [6:0]  raddr,
   output logic [63:0] rdata,
@@ -10,11 +11,11 @@
 );
 
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (rclk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (wclk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
