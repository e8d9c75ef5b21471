diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -27,6 +27,7 @@
   output logic [55:0]   loc_argument_shift,
   output logic [63:0]   loc_argument_mask,
   output logic [7:0]    pass_port,
+  output logic          rh_strict,
   input  logic [5:0]    credit_count,
   input  logic          restart,
 
@@ -291,10 +292,13 @@
 
   // Control register
   logic control_clk;
+  logic control_load;
+
+  assign control_load = rst | (write_enable & (page == 8'h00) & (word == 6'd1));
 
   clock_gate u_control_gate (
     .clk         (clk),
-    .enable      (rst | (write_enable & (page == 8'h00) & (word == 6'd1))),
+    .enable      (control_load),
     .test_enable (scan_en),
     .gclk        (control_clk)
   );
@@ -303,6 +307,15 @@
     pass_port <= write_value[7:0];
   end
 
+  // CONTROL.RH_STRICT, held in a spare flop on the core clock: it loads the
+  // control word's bit 17 whenever the control word loads (reset included),
+  // and holds otherwise.
+  always_ff @(posedge clk) begin
+    if (control_load) begin
+      rh_strict <= write_value[17];
+    end
+  end
+
   // Locators
   logic        locator_valid [LOCATORS];
   logic [31:0] prefix_word [LOCATORS][4];
@@ -514,7 +527,7 @@
       8'h00: begin
         case (word)
           6'd0: read_data = ID_VALUE;
-          6'd1: read_data = {15'd0, clear_active, 8'd0, pass_port};
+          6'd1: read_data = {14'd0, rh_strict, clear_active, 8'd0, pass_port};
           6'd2: read_data = {23'd0, restart, 2'd0, credit_count};
           6'd4: read_data = counter[0];
           6'd5: read_data = counter[1];
diff -ru a/rtl/header_engine.sv b/rtl/header_engine.sv
--- a/rtl/header_engine.sv
+++ b/rtl/header_engine.sv
@@ -22,6 +22,7 @@
   input  logic          hdr_close,
   input  logic [2:0]    hdr_close_engine,
   output logic          idle,
+  input  logic          rh_strict,
 
   input  logic [1023:0] loc_prefix_ones,
   input  logic [1023:0] loc_prefix_zeros,
@@ -271,7 +272,10 @@
           step_done = 1'b1;
           step_status = 4'd5;
         end else if (header_ready) begin
-          if (cur_routing & ~entry_type_ok) begin
+          // A routing header of another type than 4 with Segments Left
+          // zero is walked as any other extension header, unless
+          // CONTROL.RH_STRICT asks for the code 6 of release 1.1.
+          if (cur_routing & ~entry_type_ok & (~entry_sl_zero | rh_strict)) begin
             step_done = 1'b1;
             step_status = 4'd6;
           end else if (cur_routing & ~entry_sl_zero) begin
diff -ru a/rtl/slider_decap.sv b/rtl/slider_decap.sv
--- a/rtl/slider_decap.sv
+++ b/rtl/slider_decap.sv
@@ -115,6 +115,7 @@
   logic [55:0]   loc_argument_shift;
   logic [63:0]   loc_argument_mask;
   logic [7:0]    pass_port;
+  logic          rh_strict;
   logic [5:0]    credit_count;
 
   // Handshake between the fabric and core domains
@@ -263,6 +264,7 @@
     .loc_argument_shift (loc_argument_shift),
     .loc_argument_mask  (loc_argument_mask),
     .pass_port          (pass_port),
+    .rh_strict          (rh_strict),
     .credit_count       (credit_count),
     .restart            (out_restart),
     .cnt_pkt_in         (cnt_pkt_in),
@@ -344,6 +346,7 @@
       .hdr_close          (hdr_close),
       .hdr_close_engine   (hdr_close_engine),
       .idle               (eng_idle[e]),
+      .rh_strict          (rh_strict),
       .loc_prefix_ones    (loc_prefix_ones),
       .loc_prefix_zeros   (loc_prefix_zeros),
       .loc_function_shift (loc_function_shift),
