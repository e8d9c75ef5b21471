Bench for the routing-header fix of revisions A1 and B1 (interface document,
sections Pass-through reason codes, Registers and Ordering where requests
meet).

The model holds CONTROL.RH_STRICT (bit 17): written and read back with the
rest of CONTROL, cleared by a core reset. Its walk lets a routing header whose
type is not 4 and whose Segments Left is zero through like any other extension
header while RH_STRICT is 0, and gives code 6 for it while RH_STRICT is 1.

The new run +test=routing sends every case once through each of the five
header engines: routing types 0, 2, 3, 200 and 253 at Segments Left zero and
not zero, type 4 beside them, two or more routing headers in one packet, the
seventh-header rule (code 4) and the window and packet-end rule (code 5)
reached through walked routing headers, types and Segments Left in each lane
and lengths that put the next header in each lane, all with RH_STRICT at 0,
then 1 (written with CLEAR), then 0 again. It changes RH_STRICT both ways
with packets in flight and holds a packet to the new value only when its
beat 0 was taken after the write completed; an earlier one may show any
outcome that the ordering rule allows. It resets the core in mid-traffic
with RH_STRICT at 1, then reads CONTROL, and in a second reset writes it, in
the first cycle after the reset ends. Such an access may get ERROR, and an
ERROR write may or may not have landed; the first read that completes OKAY
must return 0 after the read, and the written value or 0 after the write,
and the packets that follow are walked with the value read back.

To keep twelve runs, +test= takes names joined by "+" and runs their bodies
in order in one run: the lengths and fields runs become the one run
+test=lengths+fields, with every case of both. The walk and registers runs
keep their cases and take their new expected results from the model; the
cases whose result changes are in the list of changed cases that comes with
this patch.

diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -62,12 +62,12 @@
       "+test=workload",
       "+test=traffic",
       "+test=latency",
-      "+test=lengths",
+      "+test=lengths+fields",
       "+test=walk",
       "+test=core_reset",
       "+test=bus_reset",
       "+test=registers",
-      "+test=fields",
+      "+test=routing",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3"
diff -ru a/tb/decap_model_pkg.sv b/tb/decap_model_pkg.sv
--- a/tb/decap_model_pkg.sv
+++ b/tb/decap_model_pkg.sv
@@ -115,6 +115,7 @@
     bit [6:0]  loc_arg_offset [8];
     bit [3:0]  loc_arg_len [8];
     bit [7:0]  pass_port;
+    bit        rh_strict;
     bit [31:0] tbl_data [4];
     bit        tbl_data_known [4];
     bit [31:0] tbl_command;
@@ -150,6 +151,7 @@
         loc_arg_len[l] = '0;
       end
       pass_port = '0;
+      rh_strict = 0;
       clear_running = 0;
       buffer_beats = 0;
       foreach (counters[i]) counters[i] = '0;
@@ -205,7 +207,7 @@
         ADDR_ID: return ID_VALUE;
         ADDR_CONTROL: begin
           known = !clear_running;
-          return {24'h0, pass_port};
+          return {14'h0, rh_strict, 9'h0, pass_port};
         end
         ADDR_STATUS: begin
           known = 0;
@@ -249,6 +251,7 @@
       case (addr)
         ADDR_CONTROL: begin
           pass_port = data[7:0];
+          rh_strict = data[17];
           if (data[16] && !clear_running) clear_tables();
         end
         ADDR_TBL_DATA, ADDR_TBL_DATA + 4, ADDR_TBL_DATA + 8, ADDR_TBL_DATA + 12: begin
@@ -322,12 +325,19 @@
     // Header walk over the capped packet, returning a pass-through code or 0.
     // It stops at its first failure. A next header outside 0, 43, 60 and 143
     // gives code 6 wherever it lies, because no header byte is needed to
-    // reject it.
-    static function int walk(const ref byte unsigned data[$], input int length, output int offset);
+    // reject it. A routing header whose type is not 4 and whose Segments
+    // Left is zero is walked like any other extension header while
+    // RH_STRICT is 0, and gives code 6 while it is 1. A walk that meets a
+    // change of RH_STRICT takes rh_strict for its first switch_after such
+    // headers and rh_strict_after from then on; a negative switch_after
+    // means no change.
+    static function int walk(const ref byte unsigned data[$], input int length, output int offset,
+                             input bit rh_strict = 0, input bit rh_strict_after = 0, input int switch_after = -1);
       int limit = (length < WINDOW_BYTES) ? length : WINDOW_BYTES;
       int pos = 40;
       int next_header = (data.size() > 6) ? data[6] : 0;
       int extensions = 0;
+      int other_routing = 0;
       offset = 0;
       forever begin
         if (next_header == 143) begin
@@ -338,7 +348,12 @@
         if (next_header != 0 && next_header != 43 && next_header != 60) return CODE_NEXT_HDR;
         if (extensions == MAX_EXTENSIONS) return CODE_CHAIN_LONG;
         if (pos + 4 > limit) return CODE_BEYOND;
-        if (next_header == 43 && data[pos + 2] != 4) return CODE_NEXT_HDR;
+        if (next_header == 43 && data[pos + 2] != 4) begin
+          bit strict;
+          strict = (switch_after >= 0 && other_routing >= switch_after) ? rh_strict_after : rh_strict;
+          if (data[pos + 3] != 0 || strict) return CODE_NEXT_HDR;
+          other_routing++;
+        end
         if (next_header == 43 && data[pos + 3] != 0) return CODE_SEG_LEFT;
         extensions++;
         next_header = data[pos];
@@ -362,8 +377,19 @@
       r.unknown_entry = 1;
     endfunction
 
-    // Everything that one packet produces, in egress order
+    // Everything that one packet produces, in egress order, counted
     function decap_result process(decap_packet p);
+      decap_result r = outcome(p, packets, rh_strict);
+      packets++;
+      if (!r.dropped_length) buffer_beats += (r.length + 63) / 64;
+      add_counts(r);
+      return r;
+    endfunction
+
+    // The same for a packet whose walk may meet a change of RH_STRICT (see
+    // walk), without counting it
+    function decap_result outcome(decap_packet p, int unsigned packet, bit strict, bit strict_after = 0,
+                                  int switch_after = -1);
       decap_result r = new;
       int delivered = p.data.size();
       bit version6 = delivered > 0 && p.data[0][7:4] == 4'd6;
@@ -374,7 +400,7 @@
       bit [127:0] address;
       bit [255:0] bitmap;
 
-      r.packet = packets++;
+      r.packet = packet;
       foreach (r.counts[i]) r.counts[i] = '0;
       r.code = CODE_LOCAL;
 
@@ -387,12 +413,10 @@
       if (version6 && payload > MAX_PAYLOAD) begin
         r.dropped_length = 1;
         r.counts[CNT_DROP_LENGTH] = 1;
-        add_counts(r);
         return r;
       end
       r.counts[CNT_PKT_IN] = 1;
       if (r.error) r.counts[CNT_PKT_ERROR] = 1;
-      buffer_beats += (length + 63) / 64;
 
       // Classification
       for (int i = 0; i < 16; i++) address[127 - 8 * i -: 8] = (24 + i < delivered) ? p.data[24 + i] : 8'h00;
@@ -401,7 +425,7 @@
       else begin
         locator = match_locator(address);
         if (locator < 0) r.code = CODE_NO_LOCATOR;
-        else r.code = walk(p.data, length, r.inner_offset);
+        else r.code = walk(p.data, length, r.inner_offset, strict, strict_after, switch_after);
       end
 
       if (r.code == CODE_LOCAL) begin
@@ -478,7 +502,6 @@
           end
         end
       end
-      add_counts(r);
       return r;
     endfunction
 
@@ -486,6 +509,12 @@
       foreach (counters[i]) counters[i] += r.counts[i];
     endfunction
 
+    // The DUT gave another of a packet's possible outcomes than the one
+    // counted
+    function void recount(decap_result counted, decap_result given);
+      foreach (counters[i]) counters[i] += given.counts[i] - counted.counts[i];
+    endfunction
+
   endclass
 
 endpackage
diff -ru a/tb/slider_decap_tb.sv b/tb/slider_decap_tb.sv
--- a/tb/slider_decap_tb.sv
+++ b/tb/slider_decap_tb.sv
@@ -207,6 +207,12 @@
     bit          stray = 0;
     bit          stray_eop = 0;
     int          idle_cycles = 0;
+    // A packet sent while RH_STRICT changes: beat 0's edge, and the outcome
+    // with the new value alone and the others that the ordering rule allows
+    bit          rh_either = 0;
+    real         sop_time = -1.0;
+    decap_result rh_new_result = null;
+    decap_result rh_results[$];
   endclass
 
   packet_track sb_queue[$];
@@ -315,6 +321,7 @@
         open_track = null;
       end
       track.sop_cycle = cycle;
+      track.sop_time = $realtime + core_period / 4.0;
       starts_taken++;
       track.unobstructed = !pending_copies() && cycle - last_zero_copy_sop >= LATENCY_LIMIT
                            && credit_mirror > 0 && !restart_state && !ignore_egress
@@ -385,6 +392,7 @@
         return;
       end
       rx_track = sb_queue[0];
+      if (rx_track.rh_either && rx_track.copies_done == 0) choose_outcome(rx_track);
       rx_copy = rx_track.result.copies[rx_track.copies_done];
       rx_beat = 0;
       rx_active = 1;
@@ -434,6 +442,59 @@
     end
   endfunction
 
+  // A CONTROL write that changes RH_STRICT while packets are in flight
+  // (interface document, section Ordering where requests meet): a packet
+  // whose beat 0 is taken after the write's completion is walked with the
+  // new value. An earlier one may be walked with either, and its walk may
+  // meet routing headers on both sides of the change, the old value first.
+  bit  rh_old = 0;
+  bit  rh_new = 0;
+  real rh_change_done = -1.0;
+  int  rh_judged_new = 0;
+  int  rh_judged_either = 0;
+  int  rh_gave_other = 0;
+
+  function automatic void rh_outcomes(packet_track track);
+    decap_packet p = track.packet;
+    int unsigned n = track.result.packet;
+    track.rh_new_result = model.outcome(p, n, rh_new);
+    track.rh_results.delete();
+    track.rh_results.push_back(track.rh_new_result);
+    for (int k = 1; k <= MAX_EXTENSIONS; k++) track.rh_results.push_back(model.outcome(p, n, rh_old, rh_new, k));
+    track.rh_results.push_back(model.outcome(p, n, rh_old));
+    foreach (track.rh_results[i])
+      if (track.rh_results[i].copies.size() == 0 || track.rh_results[i].unknown_entry)
+        fail($sformatf("bench: %s has an outcome with no copy or an unwritten entry", track.label));
+  endfunction
+
+  // Judged at the first beat of the packet's first copy
+  function automatic void choose_outcome(packet_track track);
+    decap_result given = null;
+    string allowed = "";
+    if (rh_change_done >= 0.0 && track.sop_time > rh_change_done) begin
+      rh_judged_new++;
+      given = track.rh_new_result;
+    end else begin
+      rh_judged_either++;
+      foreach (track.rh_results[i]) begin
+        decap_copy c = track.rh_results[i].copies[0];
+        allowed = {allowed, $sformatf(" %0d/%0d/%0d", c.port, c.circuit, c.kind)};
+        if (given == null && out_port === c.port && out_circuit === c.circuit && out_kind === c.kind)
+          given = track.rh_results[i];
+      end
+      if (given == null) begin
+        fail($sformatf("%s, taken before the RH_STRICT write completed: got port/circuit/kind %0d/%0d/%0d, allowed%s",
+                       track.label, out_port, out_circuit, out_kind, allowed));
+        return;
+      end
+      if (given != track.rh_new_result) rh_gave_other++;
+    end
+    if (given != track.result) begin
+      model.recount(track.result, given);
+      track.result = given;
+    end
+  endfunction
+
   function automatic void first_copy_started();
     int latency = int'(cycle - 1 - rx_track.sop_cycle);
     if (rx_track.unobstructed && rx_track.consecutive) begin
@@ -610,6 +671,7 @@
     bit        error;
     bit [31:0] rdata;
     int        waits;
+    real       done_at;
   } ahb_response_t;
 
   function automatic ahb_request_t ahb_request(bit write, bit [15:0] address, bit [31:0] wdata = 0,
@@ -642,7 +704,7 @@
     int issue = 0;
     int data = -1;
     responses.delete();
-    foreach (requests[i]) responses.push_back('{0, 0, 0, 0});
+    foreach (requests[i]) responses.push_back('{0, 0, 0, 0, -1.0});
     @(negedge ahb_hclk);
     if (release_reset) ahb_hresetn = 1;
     forever begin
@@ -664,6 +726,7 @@
           responses[data].done = 1;
           responses[data].error = ahb_hresp;
           responses[data].rdata = ahb_hrdata;
+          responses[data].done_at = $realtime + fabric_period / 4.0;
         end
         if (issue < requests.size()) begin
           data = issue;
@@ -1333,8 +1396,9 @@
     do begin
       asked = cycle;
       reg_read(ADDR_CONTROL, value);
-      if (value[31:17] !== '0 || value[15:0] !== {8'h0, port})
-        fail($sformatf("CONTROL during a clear: expected port %h, got %h", port, value));
+      if (value[31:18] !== '0 || value[17] !== model.rh_strict || value[15:0] !== {8'h0, port})
+        fail($sformatf("CONTROL during a clear: expected port %h and RH_STRICT %0d, got %h", port,
+                       model.rh_strict, value));
       if (value[16] && asked - done > CLEAR_CYCLES_MAX) begin
         fail($sformatf("CLEAR still reads 1 %0d cycles after it was written", asked - done));
         break;
@@ -1423,6 +1487,7 @@
                                       : $sformatf("packet %0d (%s)", track.result.packet, track.label);
     if (track.result.unknown_entry) fail($sformatf("bench: %s reads %s, which was never written", track.label,
                                                    track.result.unknown_what));
+    if (track.rh_either) rh_outcomes(track);
     for (int b = 0; b < beats; b++) begin
       if (b > 0 && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
         drive_idle_ingress();
@@ -1460,12 +1525,14 @@
     end
   end
 
-  task automatic send(decap_packet p, string label = "", bit latency_required = 0, bit measured = 0);
+  task automatic send(decap_packet p, string label = "", bit latency_required = 0, bit measured = 0,
+                      bit rh_either = 0);
     packet_track track = new;
     track.packet = p;
     track.label = label;
     track.latency_required = latency_required;
     track.measured = measured;
+    track.rh_either = rh_either;
     send_queue.push_back(track);
     send_posted++;
     last_posted_open = p.open_end;
@@ -2484,6 +2551,7 @@
       if (response.error || (response.rdata !== 0 && response.rdata !== value))
         fail($sformatf("CONTROL after an interrupted write: %h", response.rdata));
       model.pass_port = response.rdata[7:0];
+      model.rh_strict = response.rdata[17];
     end
     reg_check(ADDR_LOCATOR + 16'h0008);
     reg_check(ADDR_ID);
@@ -2648,7 +2716,7 @@
     check_status(CREDITS);
 
     // Late, because a stray effect of unused CONTROL bits would spoil the
-    // checks above
+    // checks above. Bit 17 is RH_STRICT, which the model reads back as 1.
     note("registers: unused CONTROL bits");
     reg_write(ADDR_CONTROL, 32'hFFFE_FF5A);
     reg_check(ADDR_CONTROL);
@@ -2925,6 +2993,355 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Routing headers
+  // ---------------------------------------------------------------------
+
+  // Interface document, section Pass-through reason codes (Routing headers
+  // by revision), the CONTROL register and section Ordering where requests
+  // meet, for revisions A1 and B1. With RH_STRICT at 0 a routing header whose
+  // type is not 4 and whose Segments Left is zero is walked like the other
+  // extension headers; at 1, and with Segments Left not zero, it gives code
+  // 6. The model gives every expected code from the RH_STRICT that it holds.
+  // Each case goes once through each header engine.
+
+  function automatic extension_t routing(int routing_type, int segments_left, int length = 24);
+    return stim.extension(43, length, routing_type, segments_left);
+  endfunction
+
+  task automatic write_rh_strict(bit value, bit [7:0] port);
+    reg_write(ADDR_CONTROL, {14'h0, value, 9'h0, port});
+    reg_check(ADDR_CONTROL);
+  endtask
+
+  task automatic routing_cases();
+    int types [$] = '{0, 2, 3, 200, 253};
+    chain_t six;
+    chain_t chain;
+    decap_packet p;
+    note($sformatf("routing: directed cases, RH_STRICT %0d, gaps %0d%%", model.rh_strict, gap_percent));
+    foreach (types[i]) begin
+      int t = types[i];
+      send_each_engine(stim.dx2('h0001, 60, '{routing(t, 0)}), $sformatf("type %0d, segments left 0", t));
+      send_each_engine(stim.dx2('h0002, 60, '{routing(t, 0, 8), stim.extension(60, 16)}),
+                       $sformatf("type %0d of 8 bytes, segments left 0, then options", t));
+      send_each_engine(stim.dx2('h000C, 100, '{stim.extension(0, 8), routing(t, 0, 80)}),
+                       $sformatf("hop-by-hop, then type %0d of 80 bytes, segments left 0", t));
+      send_each_engine(stim.dx2('h0001, 60, '{routing(t, 1)}), $sformatf("type %0d, segments left 1", t));
+      send_each_engine(stim.dx2('h0001, 60, '{stim.extension(60, 8), routing(t, 255, 40)}),
+                       $sformatf("options, then type %0d, segments left 255", t));
+      send_each_engine(stim.dx2('h0001, 60, '{routing(t, 0), routing(4, 1)}),
+                       $sformatf("type %0d, segments left 0, then an SRH with segments left 1", t));
+    end
+
+    // Type 4 beside the others, and two routing headers in one packet
+    send_each_engine(stim.dx2('h0001, 60, '{routing(4, 0)}), "SRH, segments left 0");
+    send_each_engine(stim.dx2('h0001, 60, '{routing(4, 2)}), "SRH, segments left 2");
+    send_each_engine(stim.dx2('h0001, 60, '{routing(4, 0), routing(2, 0)}), "SRH, then type 2, segments left 0");
+    send_each_engine(stim.dx2('h0001, 60, '{routing(4, 0, 40), routing(0, 0, 8)}),
+                     "SRH, then type 0, segments left 0");
+    send_each_engine(stim.dx2('h0001, 60, '{routing(2, 0), routing(4, 0)}), "type 2, then SRH, segments left 0");
+    send_each_engine(stim.dx2('h0001, 60, '{routing(0, 0), routing(253, 0, 16)}),
+                     "type 0, then type 253, segments left 0");
+    send_each_engine(stim.dx2('h0001, 60, '{routing(2, 0), routing(3, 5)}),
+                     "type 2 with segments left 0, then type 3 with 5");
+    send_each_engine(stim.dx2('h0001, 60, '{routing(3, 0, 8), stim.extension(60, 8), routing(0, 0, 16)}),
+                     "type 3, options, type 0, segments left 0");
+
+    // What follows a walked header
+    send_each_engine(stim.dt2m('h0003, 8'h01, 100, '{routing(2, 0)}), "DT2M after type 2, segments left 0");
+    send_each_engine(stim.dx2('h00FF, 60, '{routing(0, 0)}), "SID miss after type 0, segments left 0");
+    send_each_engine(stim.sid_packet(0, 'h0005, 0, '{routing(3, 0)}, 60), "behavior 3 after type 3, segments left 0");
+    send_each_engine(stim.build(stim.sid_address(0, 'h0001, 0), '{routing(0, 0)}, 60, 17),
+                     "UDP after type 0, segments left 0");
+    send_each_engine(stim.build(stim.sid_address(0, 'h0001, 0), '{routing(253, 0)}, 60, 59),
+                     "no next header after type 253, segments left 0");
+    send_each_engine(stim.build(stim.foreign_address(), '{routing(0, 1)}, 60),
+                     "no locator and type 0 with segments left 1");
+
+    // The seventh extension header, reached through walked routing headers
+    six = '{stim.extension(0, 8), routing(0, 0, 8), stim.extension(60, 8), routing(2, 0, 16), routing(253, 0, 8),
+            stim.extension(60, 8)};
+    send_each_engine(stim.dx2('h0001, 60, six), "six headers, three routing of types 0, 2, 253");
+    chain = six;
+    chain.push_back(stim.extension(60, 8));
+    send_each_engine(stim.dx2('h0001, 60, chain), "seventh header, options, after walked routing headers");
+    chain = six;
+    chain.push_back(routing(0, 0));
+    send_each_engine(stim.dx2('h0001, 60, chain), "seventh header, type 0 with segments left 0");
+    chain = six;
+    chain.push_back(routing(2, 1));
+    send_each_engine(stim.dx2('h0001, 60, chain), "seventh header, type 2 with segments left 1");
+    chain = six;
+    chain.push_back(routing(4, 1));
+    send_each_engine(stim.dx2('h0001, 60, chain), "seventh header, SRH with segments left 1");
+    chain.delete();
+    for (int i = 0; i < 6; i++) chain.push_back(routing(i % 2 == 0 ? 0 : 200, 0, 8));
+    send_each_engine(stim.dx2('h0002, 60, chain), "six routing headers of types 0 and 200");
+    chain.push_back(routing(3, 0, 8));
+    send_each_engine(stim.dx2('h0002, 60, chain), "seven routing headers of types 0, 200 and 3");
+    p = stim.dx2('h0001, 60, chain);
+    stim.resize(p, 88);
+    stim.set_payload(p, 48);
+    send_each_engine(p, "seventh routing header beyond the packet");
+
+    // The window and the packet's end, reached through walked routing headers
+    send_each_engine(stim.dx2('h0001, 300, '{stim.extension(60, 192), routing(2, 0, 8)}),
+                     "type 2 at 232, inner frame at 240");
+    send_each_engine(stim.dx2('h0001, 300, '{stim.extension(60, 200), routing(2, 0, 8)}),
+                     "type 2 at 240, inner frame at 248");
+    send_each_engine(stim.dx2('h0001, 300, '{stim.extension(60, 208), routing(0, 0)}),
+                     "type 0 at 248, inner frame at 272");
+    send_each_engine(stim.dx2('h0001, 300, '{stim.extension(60, 208), routing(0, 3)}),
+                     "type 0 with segments left 3 at 248");
+    send_each_engine(stim.dx2('h0001, 300, '{stim.extension(60, 216), routing(0, 0)}), "type 0 at 256");
+    send_each_engine(stim.dx2('h0001, 300, '{stim.extension(60, 216), routing(0, 3)}),
+                     "type 0 with segments left 3 at 256");
+    send_each_engine(stim.dx2('h0001, 300, '{routing(253, 0, 192), stim.extension(60, 8)}),
+                     "type 253 of 192 bytes, options at 232");
+    send_each_engine(stim.dx2('h0001, 300, '{routing(253, 0, 200), stim.extension(60, 8)}),
+                     "type 253 of 200 bytes, options at 240");
+    send_each_engine(stim.dx2('h0001, 300, '{routing(3, 0, 216), stim.extension(60, 8)}),
+                     "type 3 of 216 bytes, options at 256");
+    p = stim.dx2('h0001, 0, '{routing(0, 0)});
+    stim.set_payload(p, 24);
+    send_each_engine(p, "type 0 ending with the packet, inner frame at 64");
+    p = stim.dx2('h0001, 60, '{routing(2, 0), stim.extension(60, 8)});
+    stim.resize(p, 64);
+    stim.set_payload(p, 24);
+    send_each_engine(p, "type 2 ending with the packet, options at 64");
+    p = stim.dx2('h0001, 60, '{stim.extension(60, 16), routing(2, 0)});
+    stim.resize(p, 60);
+    stim.set_payload(p, 20);
+    send_each_engine(p, "type 2 at 56 in a 60-byte packet");
+    p = stim.dx2('h0001, 60, '{stim.extension(60, 16), routing(2, 0)});
+    stim.resize(p, 59);
+    stim.set_payload(p, 19);
+    send_each_engine(p, "type 2 at 56 in a 59-byte packet");
+    p = stim.dx2('h0001, 60, '{stim.extension(60, 16), routing(0, 1)});
+    stim.resize(p, 60);
+    stim.set_payload(p, 20);
+    send_each_engine(p, "type 0 with segments left 1 at 56 in a 60-byte packet");
+    p = stim.dx2('h0001, 60, '{routing(0, 0, 64)});
+    stim.resize(p, 60);
+    stim.set_payload(p, 20);
+    send_each_engine(p, "one-beat packet, type 0 pointing past its end");
+    send_each_engine(stim.dx2('h0001, 16, '{routing(0, 0, 128)}), "type 0 of 128 bytes, inner frame at 168");
+    p = stim.dx2('h0001, 16, '{routing(0, 0, 128)});
+    stim.resize(p, 170);
+    send_each_engine(p, "type 0 of 128 bytes, shortened before its inner frame ends");
+    wait_idle();
+  endtask
+
+  // Routing types and segments left in each lane of a beat, and lengths of
+  // walked routing headers that put the next header in each lane
+  task automatic routing_lanes();
+    int types [$] = '{0, 2, 3, 253};
+    note($sformatf("routing: types and segments left in each lane, RH_STRICT %0d", model.rh_strict));
+    for (int lane = 0; lane < 8; lane++) begin
+      int positions [$];
+      for (int position = 5; position < 32; position++) if (position % 8 == lane) positions.push_back(position);
+      foreach (types[v]) begin
+        int position = positions[(v + lane) % positions.size()];
+        int segments = 1 << ((v + 2 * lane) % 8);
+        send_each_engine(stim.header_at(position, 43, 143, 2, types[v], 0),
+                         $sformatf("type %0d, segments left 0 at %0d", types[v], 8 * position));
+        send_each_engine(stim.header_at(position, 43, 143, 2, types[v], segments),
+                         $sformatf("type %0d, segments left %0d at %0d", types[v], segments, 8 * position));
+      end
+      wait_idle();
+    end
+    note($sformatf("routing: lengths of walked routing headers, RH_STRICT %0d", model.rh_strict));
+    foreach (types[v])
+      for (int length_byte = 0; length_byte < 9; length_byte++) begin
+        int position = 5 + 9 * ((v + length_byte) % 3);
+        decap_packet p = stim.header_at(position, 43, 60, length_byte, types[v], 0);
+        stim.decoy_after(p, 8 * (position + length_byte + 1));
+        send_each_engine(p, $sformatf("type %0d at %0d, next header at %0d", types[v], 8 * position,
+                                      8 * (position + length_byte + 1)));
+      end
+    wait_idle();
+  endtask
+
+  // Packets whose outcome depends on RH_STRICT, and two that do not. Eight
+  // kinds, so that forty in a row take each kind through each engine.
+  function automatic decap_packet strict_packet(int i, int inner_length = 40);
+    case (i % 8)
+      0: return stim.dx2('h0001, inner_length + 8 * (i % 5), '{routing(0, 0)});
+      1: return stim.dx2('h0002, inner_length, '{routing(2, 0, 8), routing(253, 0, 16)});
+      2: return stim.dx2('h0001, inner_length, '{routing(3, 1)});
+      3: return stim.dx2('h0010, inner_length, '{routing(4, 0)});
+      4: return stim.dx2('h0001, inner_length, '{routing(0, 0, 8), routing(4, 1)});
+      5: return stim.dx2('h00FF, inner_length, '{stim.extension(60, 8), routing(200, 0)});
+      6: return stim.dt2m('h0004, 8'h00, inner_length, '{routing(2, 0)});
+      default: return stim.dx2('h000C, inner_length,
+                               '{routing(0, 0, 8), stim.extension(0, 8), routing(2, 0, 8), routing(3, 0, 8)});
+    endcase
+  endfunction
+
+  // A CONTROL write that changes RH_STRICT while packets stream in. Only
+  // the packets whose beat 0 is taken after the write's completion must
+  // follow the new value.
+  task automatic rh_change_in_flight(bit value, int count);
+    ahb_request_t requests[$];
+    ahb_response_t responses[$];
+    int judged_new = rh_judged_new;
+    int judged_either = rh_judged_either;
+    int gave_other = rh_gave_other;
+    bit [31:0] data = {14'h0, value, 9'h0, model.pass_port};
+    wait_idle();
+    rh_old = model.rh_strict;
+    rh_new = value;
+    rh_change_done = -1.0;
+    note($sformatf("routing: RH_STRICT from %0d to %0d with packets in flight", rh_old, rh_new));
+    requests.push_back(ahb_request(1, ADDR_CONTROL, data));
+    fork
+      for (int i = 0; i < count; i++)
+        send(strict_packet(i), $sformatf("in flight, RH_STRICT %0d to %0d", rh_old, rh_new), 0, 0, 1);
+      begin
+        core_cycles(40);
+        ahb_call(requests, responses);
+        if (!responses[0].done || responses[0].error)
+          fail($sformatf("CONTROL write of %h under traffic: done %0d error %0d", data, responses[0].done,
+                         responses[0].error));
+        else begin
+          rh_change_done = responses[0].done_at;
+          model.write_register(ADDR_CONTROL, data);
+        end
+      end
+    join
+    wait_idle();
+    reg_check(ADDR_CONTROL);
+    note($sformatf("routing: %0d packets taken before the write completed (%0d walked with the old value), %0d after",
+                   rh_judged_either - judged_either, rh_gave_other - gave_other, rh_judged_new - judged_new));
+    if (rh_judged_new - judged_new < 40)
+      fail($sformatf("bench: only %0d packets were taken after the RH_STRICT write", rh_judged_new - judged_new));
+    rh_change_done = -1.0;
+  endtask
+
+  task automatic routing_test();
+    ahb_response_t response;
+    ahb_response_t readback;
+    longint issued;
+
+    note("routing: CONTROL after reset, then RH_STRICT written and read back");
+    reg_check(ADDR_CONTROL);
+    configure();
+    wait_idle();
+    reg_write(ADDR_CONTROL, 32'h0002_0011);
+    reg_check(ADDR_CONTROL);
+    reg_write(ADDR_CONTROL, 32'h0000_0022);
+    reg_check(ADDR_CONTROL);
+    write_rh_strict(1, 8'hA5);
+    write_rh_strict(0, 8'hA5);
+
+    routing_cases();
+    routing_lanes();
+    check_counters("routing headers with RH_STRICT at 0");
+
+    // Written with the rest of CONTROL, CLEAR included, and read back while
+    // the clear runs
+    note("routing: RH_STRICT written with CLEAR");
+    issued = cycle;
+    reg_write(ADDR_CONTROL, 32'h0003_005A);
+    clear_wait(issued, cycle, 8'h5A);
+    reg_check(ADDR_CONTROL);
+    program_sid();
+    program_bitmaps(0);
+    program_rewrites();
+    gap_percent = 20;
+    routing_cases();
+    routing_lanes();
+    check_counters("routing headers with RH_STRICT at 1");
+
+    write_rh_strict(0, 8'hC3);
+    routing_cases();
+    gap_percent = 0;
+    check_counters("routing headers with RH_STRICT at 0 again");
+
+    rh_change_in_flight(1, 240);
+    gap_percent = 20;
+    rh_change_in_flight(0, 240);
+    gap_percent = 0;
+    check_counters("RH_STRICT changes in flight");
+
+    note("routing: core reset in mid-traffic with RH_STRICT at 1, CONTROL read in the first cycle after it");
+    write_rh_strict(1, 8'h3C);
+    fork
+      for (int i = 0; i < 60; i++) send(strict_packet(i, 300), "before a core reset");
+      begin
+        wait_until_copy(2, 200);
+        fork
+          core_reset(10);
+          begin
+            int reads = 1;
+            @(core_reset_released);
+            ahb_single(0, ADDR_CONTROL, 0, response);
+            note($sformatf("routing: CONTROL read in the first cycle after a core reset: %s, %h",
+                           response.error ? "ERROR" : "OKAY", response.rdata));
+            while (response.done && response.error && reads < 64) begin
+              ahb_single(0, ADDR_CONTROL, 0, response);
+              reads++;
+            end
+            if (!response.done || response.error)
+              fail($sformatf("CONTROL read after a core reset: done %0d error %0d after %0d reads", response.done,
+                             response.error, reads));
+            else if (response.rdata !== 32'h0)
+              fail($sformatf("first OKAY read of CONTROL after a core reset (read %0d): %h, expected 0", reads,
+                             response.rdata));
+            else note($sformatf("routing: read %0d of CONTROL after the core reset is the first OKAY, 0", reads));
+          end
+        join
+      end
+    join
+    wait_core_ready();
+    reg_check(ADDR_CONTROL);
+    program_locators();
+    for (int i = 0; i < 40; i++) send(strict_packet(i), "after a core reset, RH_STRICT cleared");
+    wait_idle();
+    reg_check(ADDR_CONTROL);
+    check_counters("a core reset");
+
+    // A new access while the core has just been in reset may get ERROR, and
+    // the interface document does not say whether such a write lands, so
+    // either is taken, and the model follows the value read back
+    note("routing: CONTROL written in the first cycle after a core reset");
+    reg_write(ADDR_CONTROL, 32'h0000_0011);
+    fork
+      core_reset(4);
+      begin
+        @(core_reset_released);
+        ahb_single(1, ADDR_CONTROL, 32'h0002_00C6, response);
+      end
+    join
+    readback.done = 0;
+    readback.error = 1;
+    for (int reads = 0; reads < 64 && readback.error; reads++) ahb_single(0, ADDR_CONTROL, 0, readback);
+    note($sformatf("routing: CONTROL write in the first cycle after a core reset: %s, then read %s, %h",
+                   response.error ? "ERROR" : "OKAY", readback.error ? "ERROR" : "OKAY", readback.rdata));
+    if (!response.done || !readback.done || readback.error)
+      fail($sformatf("CONTROL write in the first cycle after a core reset: done %0d, read back done %0d error %0d",
+                     response.done, readback.done, readback.error));
+    else if (!response.error && readback.rdata !== 32'h0002_00C6)
+      fail($sformatf("CONTROL write of 000200c6 in the first cycle after a core reset: OKAY, then read %h",
+                     readback.rdata));
+    else if (response.error && readback.rdata !== 32'h0 && readback.rdata !== 32'h0002_00C6)
+      fail($sformatf("CONTROL write of 000200c6 in the first cycle after a core reset: ERROR, then read %h",
+                     readback.rdata));
+    model.pass_port = readback.rdata[7:0];
+    model.rh_strict = readback.rdata[17];
+    wait_core_ready();
+    reg_check(ADDR_CONTROL);
+    program_locators();
+    for (int i = 0; i < 40; i++) send(strict_packet(i), "after a write in the first cycle");
+    wait_idle();
+    write_rh_strict(1, 8'h3C);
+    for (int i = 0; i < 40; i++) send(strict_packet(i), "RH_STRICT written 1 after the reset");
+    wait_idle();
+    check_counters("routing");
+    check_status(CREDITS);
+  endtask
+
+  // ---------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------
 
@@ -2957,88 +3374,107 @@
   endfunction
 
   // Each test runs in its own process, which keeps each one a separate
-  // function for the simulator's compiler.
-  bit test_go = 0;
+  // function for the simulator's compiler. +test= takes one name, or
+  // several joined by '+', whose bodies then run in that order in one run.
+  typedef enum int {
+    NO_TEST, TEST_WORKLOAD, TEST_TRAFFIC, TEST_LATENCY, TEST_LENGTHS, TEST_WALK, TEST_CORE_RESET,
+    TEST_BUS_RESET, TEST_REGISTERS, TEST_FIELDS, TEST_RANDOM, TEST_ROUTING
+  } test_t;
+
+  string test_names[$];
+  test_t test_now = NO_TEST;
   bit test_done = 0;
 
-  initial begin
-    wait (test_go);
-    if (test_name == "workload") begin
-      workload_test();
-      test_done = 1;
-    end
+  function automatic test_t test_of(string name);
+    case (name)
+      "workload": return TEST_WORKLOAD;
+      "traffic": return TEST_TRAFFIC;
+      "latency": return TEST_LATENCY;
+      "lengths": return TEST_LENGTHS;
+      "walk": return TEST_WALK;
+      "core_reset": return TEST_CORE_RESET;
+      "bus_reset": return TEST_BUS_RESET;
+      "registers": return TEST_REGISTERS;
+      "fields": return TEST_FIELDS;
+      "random": return TEST_RANDOM;
+      "routing": return TEST_ROUTING;
+      default: return NO_TEST;
+    endcase
+  endfunction
+
+  function automatic void split_test_names();
+    int start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == "+") begin
+        test_names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  initial forever begin
+    wait (test_now == TEST_WORKLOAD && !test_done);
+    workload_test();
+    test_done = 1;
   end
 
-  initial begin
-    wait (test_go);
-    if (test_name == "traffic") begin
-      traffic_test();
-      test_done = 1;
-    end
+  initial forever begin
+    wait (test_now == TEST_TRAFFIC && !test_done);
+    traffic_test();
+    test_done = 1;
   end
 
-  initial begin
-    wait (test_go);
-    if (test_name == "latency") begin
-      latency_test();
-      test_done = 1;
-    end
+  initial forever begin
+    wait (test_now == TEST_LATENCY && !test_done);
+    latency_test();
+    test_done = 1;
   end
 
-  initial begin
-    wait (test_go);
-    if (test_name == "lengths") begin
-      lengths_test();
-      test_done = 1;
-    end
+  initial forever begin
+    wait (test_now == TEST_LENGTHS && !test_done);
+    lengths_test();
+    test_done = 1;
   end
 
-  initial begin
-    wait (test_go);
-    if (test_name == "walk") begin
-      walk_test();
-      test_done = 1;
-    end
+  initial forever begin
+    wait (test_now == TEST_WALK && !test_done);
+    walk_test();
+    test_done = 1;
   end
 
-  initial begin
-    wait (test_go);
-    if (test_name == "core_reset") begin
-      core_reset_test();
-      test_done = 1;
-    end
+  initial forever begin
+    wait (test_now == TEST_CORE_RESET && !test_done);
+    core_reset_test();
+    test_done = 1;
   end
 
-  initial begin
-    wait (test_go);
-    if (test_name == "bus_reset") begin
-      bus_reset_test();
-      test_done = 1;
-    end
+  initial forever begin
+    wait (test_now == TEST_BUS_RESET && !test_done);
+    bus_reset_test();
+    test_done = 1;
   end
 
-  initial begin
-    wait (test_go);
-    if (test_name == "registers") begin
-      registers_test();
-      test_done = 1;
-    end
+  initial forever begin
+    wait (test_now == TEST_REGISTERS && !test_done);
+    registers_test();
+    test_done = 1;
   end
 
-  initial begin
-    wait (test_go);
-    if (test_name == "fields") begin
-      fields_test();
-      test_done = 1;
-    end
+  initial forever begin
+    wait (test_now == TEST_FIELDS && !test_done);
+    fields_test();
+    test_done = 1;
   end
 
-  initial begin
-    wait (test_go);
-    if (test_name == "random") begin
-      random_test();
-      test_done = 1;
-    end
+  initial forever begin
+    wait (test_now == TEST_RANDOM && !test_done);
+    random_test();
+    test_done = 1;
+  end
+
+  initial forever begin
+    wait (test_now == TEST_ROUTING && !test_done);
+    routing_test();
+    test_done = 1;
   end
 
 
@@ -3074,13 +3510,17 @@
     rst_rise_cycle = cycle + 1;
     wait_core_ready();
 
-    if (!(test_name inside {"workload", "traffic", "latency", "lengths", "walk", "core_reset", "bus_reset",
-                            "registers", "fields", "random"}))
-      fail($sformatf("unknown test %s", test_name));
-    else begin
-      test_go = 1;
-      wait (test_done);
-    end
+    split_test_names();
+    foreach (test_names[i])
+      if (test_of(test_names[i]) == NO_TEST) fail($sformatf("unknown test %s", test_names[i]));
+    if (errors == 0)
+      foreach (test_names[i]) begin
+        note($sformatf("test %s", test_names[i]));
+        test_done = 0;
+        test_now = test_of(test_names[i]);
+        wait (test_done);
+        test_now = NO_TEST;
+      end
 
     wait_idle();
     core_cycles(100);
