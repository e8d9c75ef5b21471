diff -ruN a/rtl/copy_sequencer.sv b/rtl/copy_sequencer.sv
--- a/rtl/copy_sequencer.sv	2026-12-23 07:38:50.895610835 +0000
+++ b/rtl/copy_sequencer.sv	2026-12-23 07:39:18.423996899 +0000
@@ -2,11 +2,13 @@
 //
 // We join each packet's record, lookup result and walk result in dispatch
 // order and turn the packet into one copy per set circuit of its bitmap
-// (lowest first), one pass-through copy, or none. The next circuit is found
-// and its rewrite entry read while the copy before it is still being sent, so
-// copies follow each other without a gap. Each output beat is a pair read
-// from the replication buffer, sent against an egress credit once the beats
-// it needs are written.
+// (lowest first), one pass-through copy, or none. Circuits go through a find
+// stage, a read stage that addresses the rewrite table from a register, and
+// an entry stage that registers the table's output, so the next copies are
+// found and their entries read while the copy before them is still being
+// sent, and copies follow each other without a gap. Each output beat is a
+// pair read from the replication buffer, sent against an egress credit once
+// the beats it needs are written.
 module copy_sequencer #(
   parameter int ENGINES = 4
 ) (
@@ -219,13 +221,13 @@
   assign found_multi = find_busy ? find_held.multi : find_new.multi;
   assign bitmap_cleared = find_busy ? find_held.cleared : find_new.cleared;
 
-  // Token to the next-copy stage
+  // Token to the read stage
   logic       join_ready;
   logic       token_pass;
   logic       token_drop;
   logic       token_copy;
   logic       token_last;
-  logic       next_free;
+  logic       read_free;
   logic       emit;
   logic       join_take;
   logic       table_grant;
@@ -239,7 +241,7 @@
   assign token_drop = ~find_busy & ~pass & ~find_new.any;
   assign token_copy = ~token_pass & ~token_drop;
   assign token_last = ~token_copy | ~found_multi;
-  assign emit = ~rst & ~table_grant & next_free & (find_busy | join_ready);
+  assign emit = ~rst & read_free & (find_busy | join_ready);
   assign join_take = emit & ~find_busy;
 
   assign pkt_take = join_take;
@@ -295,12 +297,53 @@
   logic         table_busy;
   logic         table_after;
 
-  // Without urgency we only take cycles in which no find can start. Every
-  // token reads the table, which keeps the clock gate's enable short.
-  assign table_grant = ~rst & tbl_req & ~table_busy & ~table_after & (tbl_urgent | (~find_busy & ~res_valid));
-  assign rewrite_ce = table_grant | emit;
+  // Read stage
+  logic        read_valid;
+  logic        read_copy;
+  logic        read_pass;
+  logic        read_drop;
+  logic        read_last;
+  logic [8:0]  read_base;
+  logic [8:0]  read_push_base;
+  logic [3:0]  read_lane;
+  logic [1:0]  read_kind;
+  logic [7:0]  read_circuit;
+  logic        read_move;
+  logic        fetch_free;
+
+  assign read_move = read_valid & fetch_free & ~table_grant;
+  assign read_free = ~read_valid | read_move;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      read_valid <= 1'b0;
+    end else begin
+      read_valid <= emit | (read_valid & ~read_move);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (emit) begin
+      read_copy <= token_copy;
+      read_pass <= token_pass;
+      read_drop <= token_drop;
+      read_last <= token_last;
+      read_base <= find_busy ? find_base : join_base;
+      read_push_base <= find_busy ? find_push_base : join_push_base;
+      read_lane <= find_busy ? find_lane : join_lane;
+      read_kind <= find_busy ? find_kind : join_kind;
+      read_circuit <= token_pass ? {4'd0, pass_code} : found_index;
+    end
+  end
+
+  // Without urgency we only take cycles in which no token can be in the read
+  // stage in this cycle or the next. An urgent access holds the read stage
+  // for its cycle. Only copy tokens read the table.
+  assign table_grant = ~rst & tbl_req & ~table_busy & ~table_after
+                       & (tbl_urgent | (~find_busy & ~res_valid & ~read_valid));
+  assign rewrite_ce = table_grant | (read_move & read_copy);
   assign rewrite_we = table_grant & tbl_write;
-  assign rewrite_addr = table_grant ? tbl_index : found_index;
+  assign rewrite_addr = table_grant ? tbl_index : read_circuit;
 
   clock_gate u_rewrite_gate (
     .clk         (clk),
@@ -331,50 +374,57 @@
   assign tbl_done = table_busy;
   assign tbl_rdata = rewrite_rdata;
 
-  // Next copy, with its rewrite entry straight from the table or held
-  logic        next_valid;
-  logic        next_fresh;
-  logic        next_pass;
-  logic        next_drop;
-  logic        next_last;
-  logic [8:0]  next_base;
-  logic [8:0]  next_push_base;
-  logic [3:0]  next_lane;
-  logic [1:0]  next_kind;
-  logic [7:0]  next_circuit;
+  // Entry stage: the table's output arrives and is registered
+  logic        fetch_valid;
+  logic        fetch_fresh;
+  logic        fetch_pass;
+  logic        fetch_drop;
+  logic        fetch_last;
+  logic [8:0]  fetch_base;
+  logic [8:0]  fetch_push_base;
+  logic [3:0]  fetch_lane;
+  logic [1:0]  fetch_kind;
+  logic [7:0]  fetch_circuit;
+  logic        fetch_move;
   logic        held_valid;
   logic [7:0]  held_port;
   logic [1:0]  held_op;
   logic [31:0] held_tag;
-  logic        next_take;
+  logic        fetched_valid;
+  logic [7:0]  fetched_port;
+  logic [1:0]  fetched_op;
+  logic [31:0] fetched_tag;
+  logic        next_free;
 
-  assign next_free = ~next_valid | next_take;
+  assign fetch_move = fetch_valid & next_free;
+  assign fetch_free = ~fetch_valid | fetch_move;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      next_valid <= 1'b0;
-      next_fresh <= 1'b0;
+      fetch_valid <= 1'b0;
+      fetch_fresh <= 1'b0;
     end else begin
-      next_valid <= emit | (next_valid & ~next_take);
-      next_fresh <= emit & token_copy;
+      fetch_valid <= read_move | (fetch_valid & ~fetch_move);
+      fetch_fresh <= read_move & read_copy;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (emit) begin
-      next_pass <= token_pass;
-      next_drop <= token_drop;
-      next_last <= token_last;
-      next_base <= find_busy ? find_base : join_base;
-      next_push_base <= find_busy ? find_push_base : join_push_base;
-      next_lane <= find_busy ? find_lane : join_lane;
-      next_kind <= find_busy ? find_kind : join_kind;
-      next_circuit <= token_pass ? {4'd0, pass_code} : found_index;
+    if (read_move) begin
+      fetch_pass <= read_pass;
+      fetch_drop <= read_drop;
+      fetch_last <= read_last;
+      fetch_base <= read_base;
+      fetch_push_base <= read_push_base;
+      fetch_lane <= read_lane;
+      fetch_kind <= read_kind;
+      fetch_circuit <= read_circuit;
     end
   end
 
+  // A pass or drop token reads nothing and keeps the last entry
   always_ff @(posedge clk) begin
-    if (next_fresh) begin
+    if (fetch_fresh) begin
       held_valid <= rewrite_rdata[63];
       held_port <= rewrite_rdata[47:40];
       held_op <= rewrite_rdata[33:32];
@@ -382,15 +432,53 @@
     end
   end
 
+  assign fetched_valid = fetch_fresh ? rewrite_rdata[63] : held_valid;
+  assign fetched_port = fetch_fresh ? rewrite_rdata[47:40] : held_port;
+  assign fetched_op = fetch_fresh ? rewrite_rdata[33:32] : held_op;
+  assign fetched_tag = fetch_fresh ? rewrite_rdata[31:0] : held_tag;
+
+  // Next copy, with its rewrite entry in registers
+  logic        next_valid;
+  logic        next_pass;
+  logic        next_drop;
+  logic        next_last;
+  logic [8:0]  next_base;
+  logic [8:0]  next_push_base;
+  logic [3:0]  next_lane;
+  logic [1:0]  next_kind;
+  logic [7:0]  next_circuit;
   logic        entry_valid;
   logic [7:0]  entry_port;
   logic [1:0]  entry_op;
   logic [31:0] entry_tag;
+  logic        next_take;
 
-  assign entry_valid = next_fresh ? rewrite_rdata[63] : held_valid;
-  assign entry_port = next_fresh ? rewrite_rdata[47:40] : held_port;
-  assign entry_op = next_fresh ? rewrite_rdata[33:32] : held_op;
-  assign entry_tag = next_fresh ? rewrite_rdata[31:0] : held_tag;
+  assign next_free = ~next_valid | next_take;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      next_valid <= 1'b0;
+    end else begin
+      next_valid <= fetch_move | (next_valid & ~next_take);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (fetch_move) begin
+      next_pass <= fetch_pass;
+      next_drop <= fetch_drop;
+      next_last <= fetch_last;
+      next_base <= fetch_base;
+      next_push_base <= fetch_push_base;
+      next_lane <= fetch_lane;
+      next_kind <= fetch_kind;
+      next_circuit <= fetch_circuit;
+      entry_valid <= fetched_valid;
+      entry_port <= fetched_port;
+      entry_op <= fetched_op;
+      entry_tag <= fetched_tag;
+    end
+  end
 
   // Next copy geometry, worked out for each VLAN operation before the entry arrives
   logic [8:0] written_to;
