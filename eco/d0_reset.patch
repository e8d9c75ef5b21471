diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -1,8 +1,9 @@
 // AHB-Lite slave on the fabric clock. The address phase is sampled at the clock
 // edge and the response comes from registers, so IDLE and BUSY get a zero-wait OKAY
 // and every register access holds the bus until the core side has acknowledged it
-// through the four-phase handshake. While the core is in reset, or has just left it,
-// accesses end with ERROR and drop their request.
+// through the four-phase handshake. The core reports each of its resets through a
+// second handshake. From the report until it has been answered and withdrawn, and
+// while rst_n is seen low, accesses end with ERROR and drop their request.
 module ahb_slave (
   input  logic        clk,
   input  logic        rst,
@@ -27,7 +28,9 @@
   output logic        req_write,
   input  logic        ack_async,
   input  logic [31:0] ack_rdata,
-  input  logic        ack_error
+  input  logic        ack_error,
+  input  logic        reset_report_async,
+  output logic        reset_answer
 );
 
   // Acknowledge synchronizer
@@ -39,23 +42,28 @@
     .q   (ack)
   );
 
-  // Core reset window
-  // Accesses keep failing for 8 cycles after the core leaves reset, which covers
-  // the core's own synchronizer and gives its handshake time to see the request low.
-  logic [3:0] core_hold;
-  logic       core_down;
+  // Core reset report
+  // The answer rises only once the request is down, so the core never sees it
+  // while an access from before its reset can still reach it. core_rst is our
+  // own copy of rst_n and only makes accesses fail sooner.
+  logic reset_report;
+  logic core_down;
+
+  sync_2ff u_reset_report_sync (
+    .clk (clk),
+    .d   (reset_report_async),
+    .q   (reset_report)
+  );
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      core_hold <= '0;
-    end else if (core_rst) begin
-      core_hold <= 4'd8;
-    end else if (core_hold != 4'd0) begin
-      core_hold <= core_hold - 4'd1;
+      reset_answer <= 1'b0;
+    end else begin
+      reset_answer <= reset_report & ~req;
     end
   end
 
-  assign core_down = core_rst | (core_hold != 4'd0);
+  assign core_down = core_rst | reset_report | reset_answer;
 
   // Start-up wait
   // Our reset drops the request at once, but the core may still be waiting on it.
diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -2,8 +2,9 @@
 // synchronized, given one settling cycle for the held address and data, and then
 // performed: register accesses at once, TBL_COMMAND writes by asking the table's
 // owner for a free SRAM cycle. An access still waiting is dropped without an
-// acknowledge when the request falls, and none is taken before the request has
-// been seen low since reset. CONTROL.CLEAR walks all nine tables through the same
+// acknowledge when the request falls. Every core reset is reported to the slave,
+// and no access is taken until the slave has answered the report and the request
+// has been seen low since. CONTROL.CLEAR walks all nine tables through the same
 // owner ports, and TBL_COMMAND writes wait until it has finished.
 module cfg_regs (
   input  logic          clk,
@@ -19,6 +20,8 @@
   output logic          ack,
   output logic [31:0]   ack_rdata,
   output logic          ack_error,
+  output logic          reset_report,
+  input  logic          reset_answer_async,
 
   output logic [1023:0] loc_prefix_ones,
   output logic [1023:0] loc_prefix_zeros,
@@ -69,8 +72,68 @@
     .q   (req)
   );
 
+  // Core reset report
+  // Four-phase handshake with the slave, which drops every access that it holds
+  // when it sees the report. Its flops have no reset, because a core reset must
+  // restart the handshake wherever it stands. A reset while the answer of the
+  // last report is still up waits for it to fall first, so that a stale answer
+  // is never taken for this reset's.
+  typedef enum logic [1:0] {
+    REPORT_WAIT,
+    REPORT_RAISED,
+    REPORT_LOWERED,
+    REPORT_DONE
+  } report_t;
+
+  report_t report;
+  report_t report_next;
+  logic    reset_answer;
+
+  sync_2ff u_reset_answer_sync (
+    .clk (clk),
+    .d   (reset_answer_async),
+    .q   (reset_answer)
+  );
+
+  always_comb begin
+    report_next = report;
+    case (report)
+      REPORT_RAISED: begin
+        if (!rst && reset_answer) begin
+          report_next = REPORT_LOWERED;
+        end
+      end
+
+      REPORT_LOWERED: begin
+        if (rst) begin
+          report_next = REPORT_WAIT;
+        end else if (!reset_answer) begin
+          report_next = REPORT_DONE;
+        end
+      end
+
+      REPORT_DONE: begin
+        if (rst) begin
+          report_next = reset_answer ? REPORT_WAIT : REPORT_RAISED;
+        end
+      end
+
+      default: begin
+        if (!reset_answer) begin
+          report_next = REPORT_RAISED;
+        end
+      end
+    endcase
+  end
+
+  // The report crosses to the fabric from a flop of its own
   always_ff @(posedge clk) begin
-    if (rst) begin
+    report <= report_next;
+    reset_report <= report_next == REPORT_RAISED;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || report == REPORT_WAIT || report == REPORT_RAISED) begin
       armed <= 1'b0;
     end else if (!req) begin
       armed <= 1'b1;
@@ -130,7 +193,7 @@
     end else begin
       case (state)
         IDLE: begin
-          if (req && armed) begin
+          if (req && armed && report == REPORT_DONE) begin
             state <= ACCESS;
           end
         end
diff -ruN a/rtl/slider_decap.sv b/rtl/slider_decap.sv
--- a/rtl/slider_decap.sv
+++ b/rtl/slider_decap.sv
@@ -83,7 +83,8 @@
 
   assign core_rst = core_rst_pipe[1] & ~scan_mode;
 
-  // Core reset as seen by the fabric domain
+  // rst_n as seen by the fabric domain, which fails accesses early. The core's
+  // own report decides when it takes them again.
   logic fabric_core_sync_n;
   logic [1:0] fabric_core_pipe;
   logic fabric_core_rst;
@@ -126,6 +127,8 @@
   logic         cfg_ack;
   logic [31:0]  cfg_ack_rdata;
   logic         cfg_ack_error;
+  logic         cfg_reset_report;
+  logic         cfg_reset_answer;
 
   // Table access
   logic         tbl_write;
@@ -243,7 +246,9 @@
     .req_write     (cfg_req_write),
     .ack_async     (cfg_ack),
     .ack_rdata     (cfg_ack_rdata),
-    .ack_error     (cfg_ack_error)
+    .ack_error     (cfg_ack_error),
+    .reset_report_async (cfg_reset_report),
+    .reset_answer  (cfg_reset_answer)
   );
 
   cfg_regs u_cfg_regs (
@@ -257,6 +262,8 @@
     .ack                (cfg_ack),
     .ack_rdata          (cfg_ack_rdata),
     .ack_error          (cfg_ack_error),
+    .reset_report       (cfg_reset_report),
+    .reset_answer_async (cfg_reset_answer),
     .loc_prefix_ones    (loc_prefix_ones),
     .loc_prefix_zeros   (loc_prefix_zeros),
     .loc_function_shift (loc_function_shift),
