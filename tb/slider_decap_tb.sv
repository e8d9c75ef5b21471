`timescale 1ns/1ps

// Self-checking top-level testbench of slider_decap
module slider_decap_tb;

  import decap_model_pkg::*;

  // Bounds taken from the documents
  localparam int LATENCY_LIMIT      = 16;
  localparam int RESTART_RISE       = 3;
  localparam int RESTART_HOLD       = 64;
  localparam int RESTART_FALL_SLACK = 8;
  localparam int CORE_READY_HCLK    = 24;
  localparam int CREDITS            = 32;
  localparam int PACKETS_IN_FLIGHT  = 14;
  localparam int TABLE_SETTLE       = 24;
  localparam int CLEAR_CYCLES_MIN   = 2 * TABLE_ENTRIES;
  localparam int CLEAR_CYCLES_MAX   = 3 * TABLE_ENTRIES + 64;
  localparam real PACKET_RATE_LIMIT = 2.0;

  // Header engines in the build (runs/synth_01.rst). Cases that depend on
  // the engine go round this many times, each packet to the next engine.
  localparam int HEADER_ENGINES     = 5;

  // A new access while the core is in reset gets ERROR at once, read here as
  // the shortest ERROR response: one cycle with HREADYOUT low, then the second.
  localparam int ERROR_AT_ONCE_WAITS = 1;

  // Bench limits
  int fail_limit = 8;
  localparam int AHB_WAIT_LIMIT = 2000;
  localparam int STALL_LIMIT    = 20000;

  // A table access waits at most 16 core cycles for its SRAM. With both
  // crossings, and the wait for the last acknowledge to fall, a table write
  // completes within about 12 fabric cycles.
  localparam int TABLE_WAIT_LIMIT = 14;

  // DUT ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         in_valid = 0;
  wire          in_ready;
  logic         in_sop = 0;
  logic         in_eop = 0;
  logic [6:0]   in_bytes = '0;
  logic [511:0] in_data = '0;
  wire          out_valid;
  wire          out_sop;
  wire          out_eop;
  wire  [6:0]   out_bytes;
  wire  [511:0] out_data;
  wire  [7:0]   out_port;
  wire  [7:0]   out_circuit;
  wire  [1:0]   out_kind;
  wire          out_error;
  wire          out_restart;
  logic         out_credit = 0;
  logic         ahb_hclk = 0;
  logic         ahb_hresetn = 0;
  logic         ahb_hsel = 0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  logic         scan_clk = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  slider_decap dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_bytes      (in_bytes),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_bytes     (out_bytes),
    .out_data      (out_data),
    .out_port      (out_port),
    .out_circuit   (out_circuit),
    .out_kind      (out_kind),
    .out_error     (out_error),
    .out_restart   (out_restart),
    .out_credit    (out_credit),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------
  // Run state and reporting
  // ---------------------------------------------------------------------

  string       test_name = "workload";
  int unsigned seed = 1;
  int          errors = 0;
  decap_model  model = null;
  longint      cycle = 0;
  longint      fabric_cycle = 0;
  bit          core_judged = 0;
  bit          fabric_judged = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    $error("%s", message);
    if (errors >= fail_limit) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------

  // Inputs change on falling edges and everything is sampled a quarter
  // period before the rising edge, so the bench never races the DUT's flops
  // in either simulator.
  event core_sample;
  event fabric_sample;
  real  core_period = 0.7407;
  real  fabric_period = 4.0;

  task automatic run_core_clock();
    real high = core_period / 2.0;
    real low = core_period - high;
    forever begin
      clk = 1;
      #(high);
      clk = 0;
      #(low / 2.0);
      ->core_sample;
      #(low - low / 2.0);
    end
  endtask

  task automatic run_fabric_clock(real offset);
    #(offset);
    forever begin
      ahb_hclk = 1;
      #(fabric_period / 2.0);
      ahb_hclk = 0;
      #(fabric_period / 4.0);
      ->fabric_sample;
      #(fabric_period / 4.0);
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge ahb_hclk);
  endtask

  // ---------------------------------------------------------------------
  // Packet tracking and scoreboard
  // ---------------------------------------------------------------------

  class packet_track;
    decap_packet packet;
    decap_result result;
    string       label;
    longint      sop_cycle = -1;
    longint      end_cycle = -1;
    int          copies_done = 0;
    bit          consecutive = 1;
    bit          unobstructed = 0;
    bit          latency_required = 0;
    bit          measured = 0;
    bit          stray = 0;
    bit          stray_eop = 0;
    int          idle_cycles = 0;
  endclass

  packet_track sb_queue[$];
  packet_track rx_track = null;
  decap_copy   rx_copy = null;
  bit          rx_active = 0;
  int          rx_beat = 0;
  bit          ignore_egress = 0;
  longint      last_beat_cycle = 0;
  longint      last_zero_copy_sop = -100;
  int          starts_taken = 0;
  int          latency_worst[3] = '{0, 0, 0};
  int          latency_last = -1;
  bit          gap_check = 1;

  // Workload measurement
  longint measure_first = -1;
  longint measure_last = -1;
  int     measure_count = 0;

  // Ingress driver state, read at the sample point
  packet_track drive_track = null;
  int          drive_beat = 0;
  bit          drive_last = 0;
  bit          in_taken = 0;
  bit          reset_request = 0;
  real         driver_time = -1.0;
  packet_track open_track = null;
  int          gap_percent = 0;
  int          gap_longest = 3;
  bit          last_posted_open = 0;

  function automatic bit pending_copies();
    foreach (sb_queue[i])
      if (sb_queue[i].copies_done < sb_queue[i].result.copies.size()) return 1;
    return rx_active;
  endfunction

  // ---------------------------------------------------------------------
  // Egress receiver and credit mirror
  // ---------------------------------------------------------------------

  int     rx_latency = 2;
  int     rx_drain_stall = 0;
  int     rx_credit_stall = 0;
  int     rx_withhold = 0;
  int     rx_withheld = 0;
  bit     rx_spam_restart = 0;
  longint rx_spam_until = 0;
  int     rx_occupancy = 0;
  int     rx_open_beats = 0;
  longint rx_returns[$];
  int     rx_drain_left = 0;
  int     rx_credit_left = 0;
  bit     credit_next = 0;
  int     credit_mirror = 0;
  int     credit_low_recent = 0;
  bit     restart_state = 1;
  longint rst_fall_cycle = 1;
  longint rst_rise_cycle = -1;
  int     table_busy = 0;
  longint table_quiet = 0;

  always @(negedge clk) out_credit <= credit_next;

  // ---------------------------------------------------------------------
  // Core-side checks, once a cycle
  // ---------------------------------------------------------------------

  always @(core_sample) begin
    cycle++;
    if (!core_judged && cycle >= rst_fall_cycle + RESTART_RISE + 1 && !rst_n) core_judged = 1;
    in_taken = (in_valid === 1'b1) && (in_ready === 1'b1);
    if (core_judged) begin
      check_reset_outputs();
      ingress_step();
      egress_step();
      receiver_step();
    end
  end

  function automatic void check_reset_outputs();
    if ($isunknown(out_restart) || $isunknown(in_ready) || $isunknown(out_valid)) begin
      fail($sformatf("unknown control output: in_ready %b out_valid %b out_restart %b",
                     in_ready, out_valid, out_restart));
      return;
    end
    if (rst_fall_cycle >= 0 && cycle >= rst_fall_cycle + RESTART_RISE
        && (!rst_n || cycle <= rst_rise_cycle + RESTART_HOLD) && out_restart !== 1'b1)
      fail($sformatf("out_restart low %0d cycles after rst_n fell (rise at %0d)",
                     cycle - rst_fall_cycle, rst_rise_cycle));
    if (rst_n && rst_rise_cycle >= 0 && cycle > rst_rise_cycle + RESTART_HOLD + RESTART_FALL_SLACK
        && out_restart !== 1'b0)
      fail($sformatf("out_restart still high %0d cycles after rst_n rose", cycle - rst_rise_cycle));
    if (!rst_n && cycle >= rst_fall_cycle + RESTART_RISE && in_ready !== 1'b0)
      fail("in_ready high while the core is in reset");
  endfunction

  function automatic void ingress_step();
    packet_track track;
    if (!in_taken || drive_track == null) return;
    track = drive_track;
    if (drive_beat == 0) begin
      if (open_track != null) begin
        open_track.end_cycle = cycle;
        open_track = null;
      end
      track.sop_cycle = cycle;
      starts_taken++;
      track.unobstructed = !pending_copies() && cycle - last_zero_copy_sop >= LATENCY_LIMIT
                           && credit_mirror > 0 && !restart_state && !ignore_egress
                           && !track.packet.open_end;
      if (track.latency_required && !track.unobstructed)
        fail($sformatf("bench: %s was not sent alone (mirror %0d)", track.label, credit_mirror));
      if (track.result.copies.size() == 0) last_zero_copy_sop = cycle;
      sb_queue.push_back(track);
    end else if (drive_beat < 5 && cycle != track.sop_cycle + drive_beat) begin
      track.consecutive = 0;
    end
    if (drive_last) begin
      if (track.packet.open_end) open_track = track;
      else track.end_cycle = cycle;
    end
  endfunction

  function automatic void egress_step();
    if (out_valid === 1'b1) begin
      last_beat_cycle = cycle;
      egress_beat();
    end else begin
      if (out_sop !== 0 || out_eop !== 0 || out_bytes !== 0 || out_data !== '0 || out_port !== 0
          || out_circuit !== 0 || out_kind !== 0 || out_error !== 0)
        fail($sformatf("egress not zero while out_valid is low: sop %b eop %b bytes %0d port %0d circuit %0d kind %0d error %b data %0s",
                       out_sop, out_eop, out_bytes, out_port, out_circuit, out_kind, out_error,
                       out_data == '0 ? "zero" : "non-zero"));
      check_gap();
    end
    if (pending_copies() && cycle - last_beat_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no egress beat for %0d cycles with %0d packets outstanding",
                     STALL_LIMIT, sb_queue.size()));
      last_beat_cycle = cycle;
    end
  endfunction

  // An idle cycle between or inside the copies of a packet that has fully
  // arrived, while the credit mirror stays well above the DUT's own count.
  function automatic void check_gap();
    packet_track head;
    if (!gap_check || ignore_egress || table_busy > 0 || cycle < table_quiet) return;
    if (credit_low_recent > 0) return;
    if (sb_queue.size() == 0) return;
    head = sb_queue[0];
    if (!rx_active && (head.copies_done == 0 || head.copies_done >= head.result.copies.size())) return;
    if (head.result.skipped > 0 || head.end_cycle < 0 || cycle < head.end_cycle + 8) return;
    fail($sformatf("idle cycle inside the copies of %s (copy %0d of %0d, beat %0d)", head.label,
                   head.copies_done, head.result.copies.size(), rx_beat));
  endfunction

  function automatic void egress_beat();
    int length;
    int beats;
    int first;
    int valid;
    bit last;
    if (out_restart === 1'b1) begin
      fail("beat sent while out_restart is high");
      return;
    end
    if (ignore_egress) return;
    if (!rx_active) begin
      while (sb_queue.size() > 0 && sb_queue[0].copies_done >= sb_queue[0].result.copies.size())
        void'(sb_queue.pop_front());
      if (sb_queue.size() == 0) begin
        fail($sformatf("unexpected beat: sop %b port %0d circuit %0d kind %0d bytes %0d",
                       out_sop, out_port, out_circuit, out_kind, out_bytes));
        return;
      end
      rx_track = sb_queue[0];
      rx_copy = rx_track.result.copies[rx_track.copies_done];
      rx_beat = 0;
      rx_active = 1;
      if (out_sop !== 1'b1) fail($sformatf("%s: first beat of a copy without out_sop", rx_track.label));
      if (rx_track.copies_done == 0) first_copy_started();
      if (rx_track.measured) begin
        if (measure_first < 0) measure_first = cycle;
        measure_last = cycle;
        measure_count++;
      end
    end else if (out_sop !== 1'b0) begin
      fail($sformatf("%s: out_sop on beat %0d of a copy", rx_track.label, rx_beat));
    end

    length = rx_copy.data.size();
    beats = (length + 63) / 64;
    first = 64 * rx_beat;
    last = rx_beat == beats - 1;
    valid = last ? length - first : 64;
    if (out_port !== rx_copy.port || out_circuit !== rx_copy.circuit || out_kind !== rx_copy.kind)
      fail($sformatf("%s beat %0d: expected port %0d circuit %0d kind %0d, got port %0d circuit %0d kind %0d",
                     rx_track.label, rx_beat, rx_copy.port, rx_copy.circuit, rx_copy.kind,
                     out_port, out_circuit, out_kind));
    else if (out_eop !== last || out_bytes !== 7'(valid))
      fail($sformatf("%s copy to circuit %0d beat %0d of %0d: expected eop %0d bytes %0d, got eop %b bytes %0d",
                     rx_track.label, rx_copy.circuit, rx_beat, beats, last, valid, out_eop, out_bytes));
    else if (out_error !== (last && rx_copy.error))
      fail($sformatf("%s copy to circuit %0d beat %0d: expected out_error %0d, got %b",
                     rx_track.label, rx_copy.circuit, rx_beat, last && rx_copy.error, out_error));
    else begin
      for (int i = 0; i < 64; i++) begin
        byte unsigned expected = (i < valid) ? rx_copy.data[first + i] : 8'h00;
        if (out_data[8 * i +: 8] !== expected) begin
          fail($sformatf("%s copy to port %0d circuit %0d beat %0d byte %0d (copy byte %0d): expected %02h, got %02h",
                         rx_track.label, rx_copy.port, rx_copy.circuit, rx_beat, i, first + i, expected,
                         out_data[8 * i +: 8]));
          break;
        end
      end
    end

    rx_beat++;
    if (last || out_eop === 1'b1) begin
      rx_active = 0;
      rx_track.copies_done++;
      if (rx_track.copies_done >= rx_track.result.copies.size()) void'(sb_queue.pop_front());
    end
  endfunction

  function automatic void first_copy_started();
    int latency = int'(cycle - 1 - rx_track.sop_cycle);
    if (rx_track.unobstructed && rx_track.consecutive) begin
      int kind = rx_copy.kind;
      latency_last = latency;
      if (latency > latency_worst[kind]) latency_worst[kind] = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("%s left %0d cycles after its first beat (limit %0d)", rx_track.label, latency,
                       LATENCY_LIMIT));
    end else if (rx_track.latency_required) begin
      fail($sformatf("bench: %s could not be timed", rx_track.label));
    end
  endfunction

  function automatic void receiver_step();
    // Restart edges
    if (out_restart === 1'b1 && !restart_state) begin
      restart_state = 1;
      rx_occupancy -= (rx_open_beats < rx_occupancy) ? rx_open_beats : rx_occupancy;
      rx_open_beats = 0;
      rx_withheld = 0;
      rx_returns.delete();
      credit_mirror = 0;
      rx_active = 0;
      ignore_egress = 0;
    end else if (out_restart === 1'b0 && restart_state) begin
      restart_state = 0;
      for (int i = 0; i < CREDITS - rx_occupancy; i++) rx_returns.push_back(cycle);
    end
    if (restart_state) begin
      credit_mirror = 0;
      ignore_egress = 0;
    end

    // Beat arriving now was registered at the last edge
    if (out_valid === 1'b1) begin
      if (credit_mirror == 0) fail("beat sent without credit");
      else credit_mirror--;
      rx_occupancy++;
      if (rx_occupancy > CREDITS) fail("receiver buffer overrun");
      rx_open_beats = (out_eop === 1'b1) ? 0 : rx_open_beats + 1;
    end

    // Credit on the pin now is taken at the coming edge
    if (out_credit && !restart_state) credit_mirror = (credit_mirror < CREDITS) ? credit_mirror + 1 : CREDITS;
    credit_low_recent = (credit_mirror < 12) ? 8 : (credit_low_recent > 0 ? credit_low_recent - 1 : 0);

    // Drain one beat
    if (rx_drain_left > 0) rx_drain_left--;
    else if (rx_drain_stall > 0 && $urandom_range(99) < rx_drain_stall) rx_drain_left = $urandom_range(12);
    if (rx_occupancy > 0 && rx_drain_left == 0) begin
      rx_occupancy--;
      if (!restart_state) rx_returns.push_back(cycle + rx_latency);
    end

    // Send one credit
    credit_next = 0;
    if (rx_credit_left > 0) rx_credit_left--;
    else if (rx_credit_stall > 0 && $urandom_range(99) < rx_credit_stall) rx_credit_left = $urandom_range(20);
    if (restart_state) begin
      credit_next = rx_spam_restart && cycle < rx_spam_until;
    end else if (rx_withheld > rx_withhold && rx_credit_left == 0) begin
      rx_withheld--;
      credit_next = 1;
    end else if (rx_returns.size() > 0 && rx_returns[0] <= cycle && rx_credit_left == 0) begin
      void'(rx_returns.pop_front());
      if (rx_withheld < rx_withhold) rx_withheld++;
      else credit_next = 1;
    end
  endfunction

  // ---------------------------------------------------------------------
  // AHB-Lite bus: the other slave, the HREADY mux and the protocol monitor
  // ---------------------------------------------------------------------

  localparam bit [1:0] HTRANS_IDLE   = 2'd0;
  localparam bit [1:0] HTRANS_BUSY   = 2'd1;
  localparam bit [1:0] HTRANS_NONSEQ = 2'd2;
  localparam bit [1:0] HTRANS_SEQ    = 2'd3;

  bit dp_valid = 0;
  bit dp_ours = 0;
  bit dp_write = 0;
  bit [1:0] dp_trans = 0;
  bit [15:0] dp_address = 0;
  bit error_first = 0;
  bit hresetn_last = 0;
  bit owner = 0;
  bit owner_next = 0;
  bit other_ready = 1;
  bit other_ready_next = 1;
  int other_waits = 0;
  int other_wait_left = 0;

  assign ahb_hready = owner ? ahb_hreadyout : other_ready;

  always @(negedge ahb_hclk) begin
    owner <= owner_next;
    other_ready <= other_ready_next;
  end

  always @(fabric_sample) begin
    fabric_cycle++;
    if (fabric_judged) check_fabric_outputs();
    if (!fabric_judged && !ahb_hresetn && fabric_cycle > 1) fabric_judged = 1;
    hresetn_last = ahb_hresetn;

    if (!ahb_hresetn) begin
      dp_valid = 0;
      owner_next = 0;
      error_first = 0;
      other_wait_left = 0;
    end else if (ahb_hready === 1'b1) begin
      dp_valid = 1;
      dp_ours = ahb_hsel;
      dp_trans = ahb_htrans;
      dp_write = ahb_hwrite;
      dp_address = ahb_haddr;
      owner_next = ahb_hsel;
      other_wait_left = (!ahb_hsel && ahb_htrans[1]) ? other_waits : 0;
    end
    other_ready_next = other_wait_left == 0;
    if (other_wait_left > 0) other_wait_left--;
  end

  // Returns on the falling edge that opens the data phase of a transfer to
  // this address
  task automatic wait_data_phase(bit [15:0] address);
    do @(negedge ahb_hclk);
    while (!(dp_valid && dp_ours && dp_trans[1] && dp_address == address));
  endtask

  function automatic void check_fabric_outputs();
    bit read_completes;
    if ($isunknown({ahb_hreadyout, ahb_hresp}) || $isunknown(ahb_hrdata)) begin
      fail($sformatf("unknown AHB-Lite output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      return;
    end
    if (!hresetn_last) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
        fail($sformatf("slave not idle after a reset edge: hreadyout %b hresp %b hrdata %h",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
      error_first = 0;
      return;
    end
    if (error_first && !(ahb_hresp && ahb_hreadyout))
      fail("ERROR response without its second cycle");
    if (!error_first && ahb_hresp && ahb_hreadyout)
      fail("ERROR response without its first cycle");
    if (dp_valid && dp_ours && !dp_trans[1] && !(ahb_hreadyout && !ahb_hresp))
      fail($sformatf("%s transfer did not get a zero-wait OKAY", dp_trans == HTRANS_IDLE ? "IDLE" : "BUSY"));
    read_completes = dp_valid && dp_ours && dp_trans[1] && !dp_write && ahb_hreadyout;
    if (!read_completes && ahb_hrdata !== '0)
      fail($sformatf("ahb_hrdata %h outside the cycle that completes a read", ahb_hrdata));
    error_first = ahb_hresp && !ahb_hreadyout;
  endfunction

  // ---------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------

  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [15:0] address;
    bit [2:0]  size;
    bit [2:0]  burst;
    bit [31:0] wdata;
  } ahb_request_t;

  typedef struct {
    bit        done;
    bit        error;
    bit [31:0] rdata;
    int        waits;
  } ahb_response_t;

  function automatic ahb_request_t ahb_request(bit write, bit [15:0] address, bit [31:0] wdata = 0,
                                              bit [2:0] size = 3'd2, bit [1:0] trans = HTRANS_NONSEQ,
                                              bit select = 1, bit [2:0] burst = 3'd0);
    ahb_request_t request;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.address = address;
    request.size = size;
    request.burst = burst;
    request.wdata = wdata;
    return request;
  endfunction

  task automatic drive_idle_bus();
    ahb_hsel = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 0;
    ahb_haddr = 16'($urandom);
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
  endtask

  // Runs transfers back to back, address phase of one over the data phase of
  // the one before. Returns early if ahb_hresetn is seen low.
  task automatic ahb_run(input ahb_request_t requests[$], output ahb_response_t responses[$],
                         input bit release_reset = 0);
    int issue = 0;
    int data = -1;
    responses.delete();
    foreach (requests[i]) responses.push_back('{0, 0, 0, 0});
    @(negedge ahb_hclk);
    if (release_reset) ahb_hresetn = 1;
    forever begin
      if (issue < requests.size()) begin
        ahb_hsel = requests[issue].select;
        ahb_htrans = requests[issue].trans;
        ahb_hwrite = requests[issue].write;
        ahb_haddr = requests[issue].address;
        ahb_hsize = requests[issue].size;
        ahb_hburst = requests[issue].burst;
      end else begin
        drive_idle_bus();
      end
      ahb_hwdata = (data >= 0 && requests[data].write) ? requests[data].wdata : $urandom;
      @(fabric_sample);
      if (!ahb_hresetn) return;
      if (ahb_hready === 1'b1) begin
        if (data >= 0) begin
          responses[data].done = 1;
          responses[data].error = ahb_hresp;
          responses[data].rdata = ahb_hrdata;
        end
        if (issue < requests.size()) begin
          data = issue;
          issue++;
        end else begin
          break;
        end
      end else if (data >= 0) begin
        responses[data].waits++;
        if (responses[data].waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("watchdog: AHB-Lite transfer to %h waits over %0d cycles", requests[data].address,
                         AHB_WAIT_LIMIT));
          return;
        end
      end
      @(negedge ahb_hclk);
    end
  endtask

  // Register accesses checked against the model, and raw transfer lists.
  // One process runs them all, so that the simulator builds the bus code
  // once and not at every call.
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit [2:0]  size;
    bit        if_changed;
  } access_t;

  class bus_command;
    access_t       accesses[$];
    ahb_request_t  requests[$];
    ahb_response_t responses[$];
    bit            release_reset;
    bit [31:0]     value;
  endclass

  int         table_wait_worst = 0;
  bus_command bus_queue[$];
  int         bus_posted = 0;
  int         bus_finished = 0;

  initial begin : ahb_master
    forever begin
      bus_command command;
      wait (bus_posted > bus_finished);
      command = bus_queue.pop_front();
      if (command.requests.size() > 0) ahb_run(command.requests, command.responses, command.release_reset);
      else run_accesses(command);
      bus_finished++;
    end
  end

  // The accesses of one command go back to back. Writes of unchanged values
  // are left out, judged by the model as it stands before the command.
  task automatic run_accesses(bus_command command);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    access_t batch[$];
    bit table_access = 0;
    bit known;
    foreach (command.accesses[k]) begin
      access_t a = command.accesses[k];
      if (a.if_changed && model.read_register(a.address, known) == a.data && known) continue;
      batch.push_back(a);
      requests.push_back(ahb_request(a.write, a.address, a.data, a.size));
      if (a.write && a.address == ADDR_TBL_COMMAND) table_access = 1;
    end
    if (table_access) table_busy++;
    ahb_run(requests, responses);
    if (table_access) begin
      table_busy--;
      table_quiet = cycle + 32;
    end
    foreach (batch[k]) check_access(batch[k], responses[k], command.value);
  endtask

  function automatic void check_access(access_t a, ahb_response_t response, inout bit [31:0] value);
    bit expected_error = model.access_error(a.address, a.size, a.write, a.data);
    bit known;
    bit [31:0] expected = model.read_register(a.address, known);
    string what = a.write ? $sformatf("write of %h to %h", a.data, a.address) : $sformatf("read of %h", a.address);
    if (!a.write) value = response.rdata;
    if (!response.done) fail($sformatf("%s did not complete", what));
    else if (response.error != expected_error)
      fail($sformatf("%s size %0d: expected %s, got %s", what, a.size, expected_error ? "ERROR" : "OKAY",
                     response.error ? "ERROR" : "OKAY"));
    else if (!response.error && a.write) model.write_register(a.address, a.data);
    else if (!response.error && known && response.rdata !== expected)
      fail($sformatf("%s: expected %h, got %h", what, expected, response.rdata));
    if (a.write && a.address == ADDR_TBL_COMMAND && !model.clear_running) begin
      if (response.waits > TABLE_WAIT_LIMIT) fail($sformatf("%s waited %0d fabric cycles", what, response.waits));
      if (response.waits > table_wait_worst) table_wait_worst = response.waits;
    end
  endfunction

  // The wait names no local, so that the simulator keeps one trigger for
  // all the places this task is inlined and not one for each
  task automatic bus_post(bus_command command);
    int ticket;
    bus_queue.push_back(command);
    ticket = ++bus_posted;
    while (bus_finished < ticket) @(bus_finished);
  endtask

  function automatic access_t access(bit write, bit [15:0] address, bit [31:0] data = 0, bit [2:0] size = 3'd2,
                                     bit if_changed = 0);
    access_t a;
    a.write = write;
    a.address = address;
    a.data = data;
    a.size = size;
    a.if_changed = if_changed;
    return a;
  endfunction

  task automatic ahb_call(input ahb_request_t requests[$], output ahb_response_t responses[$],
                          input bit release_reset = 0);
    bus_command command = new;
    command.requests = requests;
    command.release_reset = release_reset;
    bus_post(command);
    responses = command.responses;
  endtask

  task automatic ahb_single(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output ahb_response_t response, input bit [2:0] size = 3'd2);
    bus_command command = new;
    command.requests.push_back(ahb_request(write, address, wdata, size));
    bus_post(command);
    response = command.responses[0];
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data, input bit [2:0] size = 3'd2);
    bus_command command = new;
    command.accesses.push_back(access(1, address, data, size));
    bus_post(command);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] value, input bit [2:0] size = 3'd2);
    bus_command command = new;
    command.accesses.push_back(access(0, address, 0, size));
    bus_post(command);
    value = command.value;
  endtask

  task automatic reg_check(input bit [15:0] address);
    bus_command command = new;
    command.accesses.push_back(access(0, address));
    bus_post(command);
  endtask

  task automatic write_if_changed(input bit [15:0] address, input bit [31:0] data);
    bus_command command = new;
    command.accesses.push_back(access(1, address, data, 3'd2, 1));
    bus_post(command);
  endtask

  // Table access through the staging registers
  task automatic table_write(input int table_number, input int index, input bit [127:0] data);
    bus_command command = new;
    for (int w = 0; w < ((table_number < 4) ? 2 : 4); w++)
      command.accesses.push_back(access(1, ADDR_TBL_DATA + 16'(4 * w), data[32 * w +: 32], 3'd2, 1));
    command.accesses.push_back(access(1, ADDR_TBL_COMMAND, {1'b1, 19'h0, 4'(table_number), 8'(index)}));
    bus_post(command);
  endtask

  task automatic table_check(input int table_number, input int index);
    bus_command command = new;
    command.accesses.push_back(access(1, ADDR_TBL_COMMAND, {1'b0, 19'h0, 4'(table_number), 8'(index)}));
    for (int w = 0; w < 4; w++) command.accesses.push_back(access(0, ADDR_TBL_DATA + 16'(4 * w)));
    bus_post(command);
  endtask

  // First entry from start on that still holds zero since the clear
  function automatic int free_index(int table_number, int start);
    for (int i = start; i < 256; i++) if (model.tables[table_number][i] == '0) return i;
    fail($sformatf("bench: no free entry in table %0d", table_number));
    return start;
  endfunction

  task automatic check_counters(string where);
    note($sformatf("counters after %s: in %0d pass %0d empty %0d length %0d error %0d copies %0d skip %0d",
                   where, model.counters[0], model.counters[1], model.counters[2], model.counters[3],
                   model.counters[4], model.counters[5], model.counters[6]));
    begin
      bus_command command = new;
      for (int c = 0; c < COUNTERS; c++) command.accesses.push_back(access(0, ADDR_PKT_IN + 16'(4 * c)));
      bus_post(command);
    end
  endtask

  task automatic check_status(int credits);
    bit [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value !== {23'h0, 1'b0, 2'b0, 6'(credits)})
      fail($sformatf("STATUS: expected %0d credits and no restart, got %h (bench mirror %0d)", credits, value,
                     credit_mirror));
  endtask

  // ---------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------

  typedef struct {
    bit [127:0] prefix;
    int         prefix_len;
    int         func_offset;
    int         func_len;
    int         arg_offset;
    int         arg_len;
    bit         valid;
  } locator_t;

  typedef struct {
    int        way;
    int        index;
    int        locator;
    bit [31:0] func;
    int        behavior;
    int        target;
    bit        valid;
  } sid_entry_t;

  typedef struct {
    int kind;
    int length;
    int routing_type;
    int segments_left;
  } extension_t;

  typedef extension_t chain_t[$];

  // Packet construction. A class, so that the simulator builds each method
  // once instead of inlining it at every call.
  class packet_builder;
    decap_model model;
    locator_t   locators[8];
    int         errors = 0;

    function new(decap_model model);
      this.model = model;
    endfunction

    function extension_t extension(int kind, int length, int routing_type = 4, int segments_left = 0);
      extension_t e;
      e.kind = kind;
      e.length = length;
      e.routing_type = routing_type;
      e.segments_left = segments_left;
      return e;
    endfunction

    function chain_t srh(int segments = 1);
      chain_t chain;
      chain.push_back(extension(43, 8 + 16 * segments));
      return chain;
    endfunction

    // Six headers of 8 bytes put the inner frame at 88, the varied chain at 144
    function chain_t six_headers(bit varied = 0);
      chain_t chain;
      if (varied) begin
        chain.push_back(extension(0, 8));
        chain.push_back(extension(60, 16));
        chain.push_back(extension(43, 24));
        chain.push_back(extension(60, 8));
        chain.push_back(extension(43, 40));
        chain.push_back(extension(60, 8));
      end else begin
        chain.push_back(extension(0, 8));
        chain.push_back(extension(60, 8));
        chain.push_back(extension(43, 8));
        for (int i = 0; i < 3; i++) chain.push_back(extension(60, 8));
      end
      return chain;
    endfunction

    function chain_t headers(int count, int kind = 60, int length = 8);
      chain_t chain;
      for (int i = 0; i < count; i++) chain.push_back(extension(kind, length));
      return chain;
    endfunction

    function void put_random(ref byte unsigned data[$], input int count);
      for (int i = 0; i < count; i++) data.push_back(8'($urandom));
    endfunction

    function decap_packet build(bit [127:0] destination, chain_t chain, int inner_length,
                                int final_header = 143, int version = 6);
      decap_packet p = new;
      int chain_bytes = 0;
      foreach (chain[i]) chain_bytes += chain[i].length;

      // IPv6 header
      p.data.push_back({4'(version), 4'($urandom)});
      put_random(p.data, 3);
      p.data.push_back(8'((chain_bytes + inner_length) >> 8));
      p.data.push_back(8'(chain_bytes + inner_length));
      p.data.push_back(chain.size() > 0 ? 8'(chain[0].kind) : 8'(final_header));
      p.data.push_back(8'd64);
      put_random(p.data, 16);
      for (int i = 0; i < 16; i++) p.data.push_back(destination[127 - 8 * i -: 8]);

      // Extension headers
      foreach (chain[i]) begin
        int next = (i + 1 < chain.size()) ? chain[i + 1].kind : final_header;
        p.data.push_back(8'(next));
        p.data.push_back(8'(chain[i].length / 8 - 1));
        if (chain[i].kind == 43) begin
          p.data.push_back(8'(chain[i].routing_type));
          p.data.push_back(8'(chain[i].segments_left));
        end else begin
          p.data.push_back(8'd1);
          p.data.push_back(8'(chain[i].length - 4));
        end
        put_random(p.data, chain[i].length - 4);
      end

      // Inner frame
      put_random(p.data, inner_length);
      return p;
    endfunction

    function void set_payload(decap_packet p, int payload);
      p.data[4] = 8'(payload >> 8);
      p.data[5] = 8'(payload);
    endfunction

    function void resize(decap_packet p, int length);
      while (p.data.size() > length) void'(p.data.pop_back());
      put_random(p.data, length - p.data.size());
    endfunction

    // A destination that the given locator matches, with the function and
    // argument in its fields. After a core reset the model has no locators,
    // and the address is then built from the bench's own table alone.
    function bit [127:0] sid_address(int l, bit [31:0] func, bit [7:0] argument);
      bit [127:0] address;
      int prefix_len = (locators[l].prefix_len > 128) ? 128 : locators[l].prefix_len;
      int func_len = (locators[l].func_len > 32) ? 32 : locators[l].func_len;
      int arg_len = (locators[l].arg_len > 8) ? 8 : locators[l].arg_len;
      for (int attempt = 0; attempt < 16; attempt++) begin
        address = {$urandom, $urandom, $urandom, $urandom};
        for (int b = 0; b < prefix_len; b++) address[127 - b] = locators[l].prefix[127 - b];
        for (int b = 0; b < func_len; b++)
          if (locators[l].func_offset + b < 128) address[127 - locators[l].func_offset - b] = func[func_len - 1 - b];
        for (int b = 0; b < arg_len; b++)
          if (locators[l].arg_offset + b < 128) address[127 - locators[l].arg_offset - b] = argument[arg_len - 1 - b];
        if (!model.loc_valid[l] || model.match_locator(address) == l) return address;
      end
      errors++;
      $display("BENCH FAIL bench: no address found for locator %0d", l);
      $error("no address for locator %0d", l);
      return address;
    endfunction

    function bit [127:0] foreign_address();
      bit [127:0] address;
      do address = {8'h5A, 24'($urandom), $urandom, $urandom, $urandom};
      while (model.match_locator(address) >= 0);
      return address;
    endfunction

    function decap_packet sid_packet(int l, bit [31:0] func, bit [7:0] argument, chain_t chain,
                                     int inner_length);
      return build(sid_address(l, func, argument), chain, inner_length);
    endfunction

    function decap_packet dx2(bit [31:0] func = 'h0001, int inner_length = 60, chain_t chain = {});
      return sid_packet(0, func, 8'h00, chain, inner_length);
    endfunction

    function decap_packet dt2m(bit [31:0] func = 'h0003, bit [7:0] argument = 8'h00,
                               int inner_length = 60, chain_t chain = {});
      return sid_packet(0, func, argument, chain, inner_length);
    endfunction

    function decap_packet pass_packet(int code, int inner_length = 60);
      chain_t none;
      decap_packet p;
      case (code)
        CODE_NO_LOCATOR: p = build(foreign_address(), none, inner_length);
        CODE_SID_MISS: p = dx2('h00FF, inner_length);
        CODE_BEHAVIOR: p = dx2('h0005, inner_length);
        CODE_CHAIN_LONG: p = dx2('h0001, inner_length, headers(7));
        CODE_BEYOND: begin
          p = dx2('h0001, 0, srh());
          set_payload(p, 24);
        end
        CODE_NEXT_HDR: p = build(sid_address(0, 'h0001, 0), none, inner_length, 17);
        CODE_SEG_LEFT: p = dx2('h0001, inner_length, '{extension(43, 24, 4, 1)});
        default: begin
          p = dx2('h0001, inner_length);
          p.data[0][7:4] = 4'd4;
        end
      endcase
      return p;
    endfunction

    function chain_t offset_chain(int offset);
      chain_t chain;
      case (offset)
        40: ;
        64: chain = srh();
        88: chain = six_headers();
        default: chain.push_back(extension(60, offset - 40));
      endcase
      return chain;
    endfunction

    // A header of the given kind at byte 8 * position, after an options
    // header that fills the gap from byte 40, with its next header, length
    // byte, routing type and segments left as given. A header that ends past
    // the window leaves the packet at the window and 16 bytes more.
    function decap_packet header_at(int position, int kind, int next_header, int length_byte,
                                    int routing_type = 4, int segments_left = 0);
      chain_t chain;
      decap_packet p;
      if (position > 5) chain.push_back(extension(60, 8 * (position - 5)));
      chain.push_back(extension(kind, 8 * (length_byte + 1), routing_type, segments_left));
      p = build(sid_address(0, 'h0001, 0), chain, 16, next_header);
      if (p.data.size() > WINDOW_BYTES + 16) begin
        resize(p, WINDOW_BYTES + 16);
        set_payload(p, WINDOW_BYTES + 16 - 40);
      end
      return p;
    endfunction

    // The 8 bytes at byte offset become an options header that ends the
    // chain, so that a walk that wrongly goes on past a header that fails
    // ends with another code
    function void decoy_after(decap_packet p, int offset);
      if (p.data.size() < offset + 24) begin
        resize(p, offset + 24);
        set_payload(p, offset + 24 - 40);
      end
      p.data[offset] = 8'd143;
      p.data[offset + 1] = 8'd0;
    endfunction

    function decap_packet mixed_packet(int i);
      int length = 16 + $urandom_range(400);
      case (i % 8)
        0: return dt2m('h0003, 8'h00, length);
        1: return dt2m('h0003, 8'h01, length, srh());
        2: return dt2m('h0004, 8'hAA, length);
        3: return dx2('h0001, length, six_headers(1));
        4: return dx2('h000C, length, srh());
        5: return pass_packet(1 + i / 8 % 8, length);
        6: return dt2m('h000F, 8'h02, length);
        default: return dx2('h0010, length);
      endcase
    endfunction

    function chain_t random_chain(int room);
      chain_t chain;
      int count = $urandom_range(6);
      int used = 0;
      for (int i = 0; i < count; i++) begin
        int kinds [3] = '{0, 43, 60};
        int kind = kinds[$urandom_range(2)];
        int length = (kind == 43) ? 8 + 16 * $urandom_range(3) : 8 * $urandom_range(4, 1);
        if (used + length > room) break;
        chain.push_back(extension(kind, length));
        used += length;
      end
      return chain;
    endfunction

    function decap_packet random_packet();
      int choice = $urandom_range(99);
      int length = ($urandom_range(9) < 9) ? 16 + $urandom_range(180) : 16 + $urandom_range(1500);
      chain_t chain = random_chain(200);
      decap_packet p;
      bit [31:0] dx2_functions [$] = '{'h0001, 'h0002, 'h0006, 'h000B, 'h000C, 'h000D, 'h0010};
      bit [31:0] dt2m_functions [$] = '{'h0003, 'h0004, 'h000A, 'h000E, 'h000F};
      bit [7:0] arguments [$] = '{8'h00, 8'h01, 8'h02, 8'h10, 8'hAA, 8'h81};
      bit [31:0] locator1_functions [$] = '{'h0000_0001, 'hFFFF_FFFF, 'hDEAD_BEEF};
      bit [31:0] locator4_functions [$] = '{'h0ABC_DEF, 'h0000_001};
      if (choice < 30) p = dx2(dx2_functions[$urandom_range(dx2_functions.size() - 1)], length, chain);
      else if (choice < 55)
        p = dt2m(dt2m_functions[$urandom_range(dt2m_functions.size() - 1)],
                 arguments[$urandom_range(arguments.size() - 1)], length, chain);
      else if (choice < 62) p = sid_packet(1, 'h1234_5678, 0, chain, length);
      else if (choice < 66) p = sid_packet(1, locator1_functions[$urandom_range(2)], 0, chain, length);
      else if (choice < 70) p = sid_packet(2, 'h1ABC, 8'($urandom_range(1) << 4), chain, length);
      else if (choice < 73) p = sid_packet(4, locator4_functions[$urandom_range(1)], 0, chain, length);
      else if (choice < 85) p = pass_packet($urandom_range(8, 1), length);
      else p = dx2('h0001, length, random_chain(60));

      // Length faults, on IPv6 only, where the payload length has a meaning
      choice = (p.data[0][7:4] == 4'd6) ? $urandom_range(99) : 99;
      if (choice < 5) resize(p, p.data.size() - $urandom_range(p.data.size() - 60 > 0 ? p.data.size() - 60 : 0));
      else if (choice < 10) resize(p, p.data.size() + $urandom_range(200, 1));
      else if (choice < 13) begin
        resize(p, 64 * ((p.data.size() + 63) / 64));
        p.open_end = 1;
      end else if (choice < 15) set_payload(p, MAX_PAYLOAD + $urandom_range(100, 1));
      return p;
    endfunction
  endclass

  packet_builder stim = null;

  localparam int BEH_DX2 = 0;
  localparam int BEH_DT2M = 1;

  sid_entry_t sid_entries[$];

  function automatic locator_t locator(bit [127:0] prefix, int prefix_len, int func_offset, int func_len,
                                       int arg_offset, int arg_len, bit valid = 1);
    locator_t l;
    l.prefix = prefix;
    l.prefix_len = prefix_len;
    l.func_offset = func_offset;
    l.func_len = func_len;
    l.arg_offset = arg_offset;
    l.arg_len = arg_len;
    l.valid = valid;
    return l;
  endfunction

  function automatic void sid(int way, int locator_number, bit [31:0] func, int behavior, int target,
                              bit valid = 1, int index = -1);
    sid_entry_t e;
    e.way = way;
    e.locator = locator_number;
    e.func = func;
    e.behavior = behavior;
    e.target = target;
    e.valid = valid;
    e.index = (index < 0) ? decap_model::sid_index(way, 3'(locator_number), func) : index;
    sid_entries.push_back(e);
  endfunction

  // The locators, SID entries, bitmaps, masks and rewrite entries that the
  // traffic relies on. Runs that use locator 0 alone take the smaller set,
  // to keep configuration time down.
  function automatic void standard_config(bit full);
    foreach (stim.locators[l]) stim.locators[l] = locator('0, 0, 0, 0, 0, 0, 0);
    stim.locators[0] = locator(128'h2001_0db8_0000_0001_0000_0000_0000_0000, 64, 64, 16, 80, 8);
    sid_entries.delete();
    sid(0, 0, 'h0001, BEH_DX2, 3);
    sid(1, 0, 'h0002, BEH_DX2, 9);
    sid(2, 0, 'h0003, BEH_DT2M, 1);
    sid(3, 0, 'h0004, BEH_DT2M, 2);
    sid(0, 0, 'h0005, 2, 7);
    sid(1, 0, 'h000C, BEH_DX2, 255);
    sid(1, 0, 'h000F, BEH_DT2M, 4);
    sid(3, 0, 'h0010, BEH_DX2, 40);
    if (!full) return;

    stim.locators[1] = locator(128'hfc00_0001_0000_0000_0000_0000_0000_0000, 32, 32, 32, 64, 0);
    stim.locators[2] = locator(128'h3ffe_ffff_8080_0000_0000_0000_0000_0000, 41, 41, 13, 124, 8);
    stim.locators[3] = locator(128'hfd00_0000_0000_0000_0000_0000_0000_0000, 16, 16, 16, 32, 8, 0);
    stim.locators[4] = locator(128'h2001_0db8_0000_0000_0000_0000_0000_0000, 32, 100, 28, 96, 4);
    sid(0, 0, 'h0006, BEH_DX2, 17);
    sid(2, 0, 'h0006, BEH_DX2, 40);
    sid(0, 0, 'h0007, BEH_DX2, 40, 0);
    sid(1, 0, 'h0009, 3, 7);
    sid(0, 0, 'h000A, BEH_DT2M, 5);
    sid(3, 0, 'h000B, BEH_DX2, 0);
    sid(0, 0, 'h000D, BEH_DX2, 77);
    sid(2, 0, 'h000E, BEH_DT2M, 3);
    sid(0, 1, 'h1234_5678, BEH_DT2M, 4);
    sid(2, 1, 'h0000_0001, BEH_DX2, 130);
    sid(3, 1, 'hFFFF_FFFF, BEH_DX2, 200);
    sid(1, 2, 'h1ABC, BEH_DT2M, 1);
    sid(0, 4, 'h0ABC_DEF, BEH_DX2, 128);
    // Decoys: the key's slot holds another locator, or another function
    sid(1, 0, 'h0001, BEH_DX2, 3, 1, decap_model::sid_index(1, 3'd4, 'h0000_001));
    sid(0, 0, 'h0100, BEH_DX2, 3, 1, decap_model::sid_index(0, 3'd0, 'h0101));
  endfunction

  function automatic bit [127:0] circuits(int list[$]);
    bit [255:0] bitmap = '0;
    foreach (list[i]) bitmap[list[i]] = 1'b1;
    return bitmap[127:0];
  endfunction

  function automatic bit [127:0] circuits_high(int list[$]);
    bit [255:0] bitmap = '0;
    foreach (list[i]) bitmap[list[i]] = 1'b1;
    return bitmap[255:128];
  endfunction

  function automatic bit [127:0] rewrite(bit valid, int port, int op, bit [31:0] tag);
    return {64'h0, valid, 15'h0, 8'(port), 6'h0, 2'(op), tag};
  endfunction

  task automatic program_locators();
    for (int l = 0; l < 8; l++) begin
      bit [15:0] base = ADDR_LOCATOR + 16'(32 * l);
      for (int w = 0; w < 4; w++) write_if_changed(base + 16'(4 * w), stim.locators[l].prefix[127 - 32 * w -: 32]);
      write_if_changed(base + 16, {16'h0, 8'(stim.locators[l].prefix_len), 7'h0, stim.locators[l].valid});
      write_if_changed(base + 20, {4'h0, 4'(stim.locators[l].arg_len), 1'b0, 7'(stim.locators[l].arg_offset), 2'b0,
                                   6'(stim.locators[l].func_len), 1'b0, 7'(stim.locators[l].func_offset)});
    end
  endtask

  task automatic program_sid();
    bit [63:0] slots [4][256];
    bit        used [4][256];
    foreach (used[w, i]) used[w][i] = 0;
    foreach (sid_entries[n]) begin
      sid_entry_t e = sid_entries[n];
      if (used[e.way][e.index]) fail($sformatf("bench: SID way %0d entry %0d used twice", e.way, e.index));
      used[e.way][e.index] = 1;
      slots[e.way][e.index] = {e.valid, 3'(e.locator), e.func, 2'(e.behavior), 8'(e.target), 18'h0};
    end

    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 256; i++)
        if (used[w][i]) table_write(w, i, {64'h0, slots[w][i]});
  endtask

  task automatic program_bitmap(int low_table, int index, int list[$]);
    table_write(low_table, index, circuits(list));
    table_write(low_table + 1, index, circuits_high(list));
  endtask

  task automatic program_bitmaps(bit full);
    int none[$];
    program_bitmap(4, 1, '{0, 3, 9, 17, 40, 77, 127, 128, 130, 200, 255});
    program_bitmap(4, 2, '{3, 9});
    program_bitmap(4, 4, '{3, 17, 130});
    program_bitmap(6, 8'h00, none);
    program_bitmap(6, 8'h01, '{9, 40});
    program_bitmap(6, 8'h02, '{0, 128, 255});
    program_bitmap(6, 8'hAA, '{17, 130, 200});
    table_write(6, 8'h81, '1);
    table_write(7, 8'h81, '1);
    if (!full) return;
    program_bitmap(4, 3, '{40});
    program_bitmap(4, 5, '{77});
    program_bitmap(6, 8'h10, '{3});
  endtask

  task automatic program_rewrites();
    table_write(8, 0, rewrite(1, 8, OP_NONE, 0));
    table_write(8, 3, rewrite(1, 1, OP_PUSH, 32'h8100_0064));
    table_write(8, 9, rewrite(1, 2, OP_POP, 32'h0));
    table_write(8, 17, rewrite(1, 3, OP_TRANSLATE, 32'h8100_00C8));
    table_write(8, 40, rewrite(1, 4, OP_NONE, 32'h0));
    table_write(8, 77, rewrite(0, 11, OP_PUSH, 32'h0));
    table_write(8, 127, rewrite(1, 9, OP_POP, 32'h0));
    table_write(8, 128, rewrite(1, 10, OP_PUSH, 32'h88A8_0123));
    table_write(8, 130, rewrite(1, 5, OP_PUSH, 32'h9100_0ABC));
    table_write(8, 200, rewrite(1, 6, OP_NONE, 32'h0));
    table_write(8, 255, rewrite(1, 7, OP_TRANSLATE, 32'h8100_0FFF));
  endtask

  // CLEAR reads 1 from the write until the last entry is written. A read
  // that the bench issued within the shortest clear of its write must see
  // 1, and one issued after the longest must see 0.
  task automatic clear_tables(bit [7:0] port);
    longint issued = cycle;
    reg_write(ADDR_CONTROL, {15'h0, 1'b1, 8'h0, port});
    clear_wait(issued, cycle, port);
  endtask

  task automatic clear_wait(longint issued, longint done, bit [7:0] port);
    bit [31:0] value;
    longint asked;
    do begin
      asked = cycle;
      reg_read(ADDR_CONTROL, value);
      if (value[31:17] !== '0 || value[15:0] !== {8'h0, port})
        fail($sformatf("CONTROL during a clear: expected port %h, got %h", port, value));
      if (value[16] && asked - done > CLEAR_CYCLES_MAX) begin
        fail($sformatf("CLEAR still reads 1 %0d cycles after it was written", asked - done));
        break;
      end
    end while (value[16] === 1'b1);
    if (cycle - issued < CLEAR_CYCLES_MIN)
      fail($sformatf("CLEAR read 0 %0d cycles after it was written, %0d entries need at least %0d",
                     cycle - issued, TABLE_ENTRIES, CLEAR_CYCLES_MIN));
    model.clear_running = 0;
    note($sformatf("tables cleared, CLEAR read 0 %0d cycles after the write", cycle - issued));
  endtask

  task automatic configure(bit full = 0);
    standard_config(full);
    clear_tables(8'hA5);
    program_locators();
    program_sid();
    program_bitmaps(full);
    program_rewrites();
    note("configuration written");
  endtask

  // ---------------------------------------------------------------------
  // Ingress driver
  // ---------------------------------------------------------------------

  task automatic driver_align();
    if ($realtime != driver_time) begin
      @(negedge clk);
      driver_time = $realtime;
    end
  endtask

  task automatic driver_next();
    @(negedge clk);
    driver_time = $realtime;
  endtask

  task automatic drive_beat_signals(decap_packet p, int b, bit sop, bit eop);
    int count = p.data.size() - 64 * b;
    logic [511:0] data;
    for (int i = 0; i < 64; i++)
      data[8 * i +: 8] = (i < count) ? p.data[64 * b + i] : 8'($urandom);
    in_valid = 1;
    in_sop = sop;
    in_eop = eop;
    in_data = data;
    if (count >= 64) in_bytes = eop ? (($urandom_range(1) == 0) ? 7'd0 : 7'd64) : 7'($urandom);
    else in_bytes = 7'(count);
  endtask

  task automatic drive_idle_ingress();
    in_valid = 0;
    in_sop = 0;
    in_eop = 0;
    in_bytes = '0;
    in_data = '0;
  endtask

  // One packet or stray beat on the bus. The model's answer is taken when
  // the start beat is driven, so configuration changes and resets before
  // that count.
  task automatic drive_packet(packet_track track);
    decap_packet p = track.packet;
    int beats;
    driver_align();
    while (reset_request) driver_next();

    if (track.idle_cycles > 0) begin
      repeat (track.idle_cycles) driver_next();
      return;
    end

    // A beat outside any packet, which the ingress must discard
    if (track.stray) begin
      drive_beat_signals(p, 0, 0, track.stray_eop);
      drive_track = null;
      do driver_next(); while (!in_taken && !reset_request);
      drive_idle_ingress();
      return;
    end

    beats = p.beats();
    track.result = model.process(p);
    track.label = (track.label == "") ? $sformatf("packet %0d", track.result.packet)
                                      : $sformatf("packet %0d (%s)", track.result.packet, track.label);
    if (track.result.unknown_entry) fail($sformatf("bench: %s reads %s, which was never written", track.label,
                                                   track.result.unknown_what));
    for (int b = 0; b < beats; b++) begin
      if (b > 0 && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        drive_idle_ingress();
        drive_track = null;
        repeat ($urandom_range(gap_longest, 1)) begin
          driver_next();
          if (reset_request) break;
        end
      end
      if (reset_request) break;
      drive_beat_signals(p, b, b == 0, b == beats - 1 && !p.open_end);
      drive_track = track;
      drive_beat = b;
      drive_last = b == beats - 1;
      do driver_next(); while (!in_taken && !reset_request);
      if (!in_taken) break;
    end
    drive_idle_ingress();
    drive_track = null;
  endtask

  // The driver takes packets in order from a queue, so that its loop is
  // built once. A core reset empties the queue.
  packet_track send_queue[$];
  int          send_posted = 0;
  int          send_done = 0;

  initial begin : ingress_driver
    forever begin
      packet_track track;
      wait (send_posted > send_done);
      track = send_queue.pop_front();
      drive_packet(track);
      send_done++;
    end
  end

  task automatic send(decap_packet p, string label = "", bit latency_required = 0, bit measured = 0);
    packet_track track = new;
    track.packet = p;
    track.label = label;
    track.latency_required = latency_required;
    track.measured = measured;
    send_queue.push_back(track);
    send_posted++;
    last_posted_open = p.open_end;
  endtask

  task automatic send_idle(int cycles);
    packet_track track = new;
    track.idle_cycles = cycles;
    send_queue.push_back(track);
    send_posted++;
  endtask

  task automatic send_stray(bit eop = 0);
    packet_track track = new;
    track.packet = new;
    stim.put_random(track.packet.data, 64);
    track.stray = 1;
    track.stray_eop = eop;
    if (last_posted_open) fail("bench: a stray beat would join an open packet");
    send_queue.push_back(track);
    send_posted++;
  endtask

  task automatic flush_sends();
    send_done += send_queue.size();
    send_queue.delete();
  endtask

  task automatic wait_until_copy(int beats_in, int longer_than);
    while (!(rx_active && rx_copy != null && rx_beat > beats_in && rx_copy.data.size() > longer_than))
      core_cycles(1);
  endtask

  task automatic wait_idle(int quiet = 40);
    longint start = cycle;
    core_cycles(2);
    while (send_done < send_posted || pending_copies() || cycle - last_beat_cycle < quiet || rx_occupancy > 0
           || rx_returns.size() > 0 || rx_withheld > rx_withhold || credit_next || out_credit) begin
      core_cycles(1);
      if (cycle - start > 200000) begin
        fail($sformatf("watchdog: traffic did not drain, %0d packets outstanding", sb_queue.size()));
        return;
      end
    end
    while (sb_queue.size() > 0) void'(sb_queue.pop_front());
  endtask

  task automatic send_alone(decap_packet p, string label);
    wait_idle(20);
    wait (credit_mirror == CREDITS);
    send(p, label, 1);
    wait_idle(20);
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  event core_reset_released;

  // The driver drops its packet before rst_n falls, and every expected copy
  // goes: the receiver drops its open frame when out_restart rises.
  task automatic core_reset(int cycles);
    @(core_sample);
    flush_sends();
    reset_request = 1;
    @(negedge clk);
    rst_n = 0;
    rst_fall_cycle = cycle + 1;
    sb_queue.delete();
    rx_active = 0;
    ignore_egress = 1;
    open_track = null;
    model.core_reset();
    if (cycles > 1) core_cycles(cycles - 1);
    @(core_sample);
    reset_request = 0;
    @(negedge clk);
    rst_n = 1;
    rst_rise_cycle = cycle + 1;
    ->core_reset_released;
  endtask

  task automatic wait_core_ready();
    wait (rst_rise_cycle >= 0);
    fabric_cycles(CORE_READY_HCLK + 1);
  endtask

  task automatic fabric_reset(int cycles);
    @(negedge ahb_hclk);
    ahb_hresetn = 0;
    fabric_cycles(1);
    drive_idle_bus();
    if (cycles > 1) fabric_cycles(cycles - 1);
    @(negedge ahb_hclk);
    ahb_hresetn = 1;
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------


  task automatic workload_test();
    real per_packet;
    configure();
    wait_idle();
    note("workload: 1000 minimum End.DX2 frames");
    for (int i = 0; i < 1000; i++) begin
      bit [31:0] func = (i % 3 == 0) ? 'h0001 : ((i % 3 == 1) ? 'h0002 : 'h0010);
      send(stim.dx2(func, 60), "minimum DX2", 0, 1);
    end
    wait_idle();
    if (measure_count != 1000) fail($sformatf("workload: %0d of 1000 copies measured", measure_count));
    per_packet = real'(measure_last - measure_first) / 999.0;
    $display("FIGURE cycles_per_packet %.3f", per_packet);
    if (per_packet > PACKET_RATE_LIMIT)
      fail($sformatf("workload: %.3f cycles per packet, limit %.1f", per_packet, PACKET_RATE_LIMIT));

    note("workload: mixed flood load");
    for (int i = 0; i < 400; i++) send(stim.mixed_packet(i), "mixed load");
    wait_idle();
    check_counters("workload");
  endtask


  task automatic traffic_test();
    int lengths [$] = '{16, 17, 20, 59, 60, 61, 63, 64, 65, 67, 68, 69, 124, 127, 128, 129, 131, 132, 200, 777};
    int offsets [$] = '{40, 64, 88, 48, 104, 136, 200, 240};
    chain_t none;
    configure(1);
    wait_idle();

    note("traffic: DX2 with each VLAN operation at each offset and length");
    foreach (offsets[o])
      foreach (lengths[n]) begin
        if (offsets[o] > 88 && n % 3 != 0) continue;
        send(stim.dx2('h0001, lengths[n], stim.offset_chain(offsets[o])), $sformatf("DX2 push at %0d", offsets[o]));
        send(stim.dx2('h0002, lengths[n], stim.offset_chain(offsets[o])), $sformatf("DX2 pop at %0d", offsets[o]));
        send(stim.dx2('h000C, lengths[n], stim.offset_chain(offsets[o])), $sformatf("DX2 translate at %0d", offsets[o]));
        send(stim.dx2('h0010, lengths[n], stim.offset_chain(offsets[o])), $sformatf("DX2 none at %0d", offsets[o]));
      end
    wait_idle();

    note("traffic: DT2M floods with split-horizon pruning");
    foreach (offsets[o])
      foreach (lengths[n]) begin
        if (n % 2 != 0 || (offsets[o] > 88 && n % 4 != 0)) continue;
        send(stim.dt2m('h0003, 8'h00, lengths[n], stim.offset_chain(offsets[o])), "DT2M bd 1 full");
        send(stim.dt2m('h0003, 8'h01, lengths[n], stim.offset_chain(offsets[o])), "DT2M bd 1 less 9 and 40");
        send(stim.dt2m('h0004, 8'h02, lengths[n], stim.offset_chain(offsets[o])), "DT2M bd 2");
        send(stim.dt2m('h000F, 8'hAA, lengths[n], stim.offset_chain(offsets[o])), "DT2M bd 4 less 17, 130");
      end
    send(stim.dt2m('h0003, 8'h02, 100), "DT2M bd 1 less 0, 128, 255");
    send(stim.dt2m('h0003, 8'hAA, 100), "DT2M bd 1 less 17, 130, 200");
    send(stim.dt2m('h0003, 8'h81, 100), "DT2M pruned empty");
    send(stim.dt2m('h000E, 8'h01, 100), "DT2M bd 3 pruned empty");
    send(stim.dt2m('h000E, 8'h00, 100), "DT2M bd 3");
    send(stim.dt2m('h000A, 8'h00, 100), "DT2M bd 5, invalid rewrite only");
    send(stim.dx2('h000D, 100), "DX2 invalid rewrite");
    send(stim.dx2('h0006, 100), "DX2 lowest way");
    send(stim.dx2('h000B, 100), "DX2 circuit 0");
    send(stim.dx2('h0007, 100), "DX2 invalid entry");
    send(stim.sid_packet(1, 'h1234_5678, 0, none, 300), "locator 1 DT2M");
    send(stim.sid_packet(1, 'h0000_0001, 0, none, 90), "locator 1 DX2");
    send(stim.sid_packet(1, 'hFFFF_FFFF, 0, none, 90), "locator 1 DX2 all-ones function");
    send(stim.sid_packet(1, 'hDEAD_BEEF, 0, none, 90), "locator 1 miss");
    send(stim.sid_packet(2, 'h1ABC, 8'h10, none, 90), "locator 2 DT2M, argument beyond bit 127");
    send(stim.sid_packet(2, 'h1ABC, 8'h00, none, 90), "locator 2 DT2M");
    send(stim.sid_packet(4, 'h0ABC_DEF, 0, none, 90), "locator 4 DX2");
    send(stim.sid_packet(4, 'h0000_001, 0, none, 90), "locator 4, decoy of another locator");
    send(stim.dx2('h0101, 90), "decoy of another function");
    send(stim.build({16'hfd00, 112'h0} | 128'h1234, none, 90), "invalid locator only");
    wait_idle();

    note("traffic: pass-through codes and their priority");
    for (int code = 1; code <= 8; code++) begin
      send(stim.pass_packet(code, 60), $sformatf("code %0d", code));
      send(stim.pass_packet(code, 300), $sformatf("code %0d", code));
    end
    priority_packets();
    wait_idle();

    note("traffic: table and locator writes against lookups");
    ordering_checks();
    wait_idle();

    note("traffic: one-beat floods with table accesses and receiver stalls");
    rx_drain_stall = 10;
    rx_latency = 6;
    fork
      begin
        for (int i = 0; i < 300; i++) send(stim.dt2m('h0003, 8'h00, 16 + (i % 4) * 12), "one-beat flood");
        send(stim.dt2m('h0003, 8'h00, 1200), "long flood");
      end
      begin
        for (int i = 0; i < 3; i++) begin
          int index;
          table_write(8, 201 + i, rewrite(1, i, OP_PUSH, $urandom));
          table_check(8, 201 + i);
          index = free_index(i % 4, 250);
          table_write(i % 4, index, {64'h0, 1'b0, 63'($urandom)});
          table_check(i % 4, index);
          table_write(4 + i % 4, 240 + i, {$urandom, $urandom, $urandom, $urandom});
          table_check(4 + i % 4, 240 + i);
        end
      end
    join
    wait_idle();
    rx_drain_stall = 0;
    rx_latency = 2;
    check_counters("traffic");
  endtask

  // A lookup 24 cycles after a table write sees the new entry, and a packet
  // whose beat 0 comes after a locator write uses the new locator
  task automatic ordering_checks();
    chain_t none;
    send(stim.dx2('h0010, 100), "circuit 40 before its rewrite changes");
    wait_idle();
    table_write(8, 40, rewrite(1, 14, OP_PUSH, 32'h8100_0777));
    core_cycles(TABLE_SETTLE);
    send(stim.dx2('h0010, 100), "circuit 40 right after its rewrite changed");
    wait_idle();
    table_write(0, decap_model::sid_index(0, 3'd0, 'h0001), {64'h0, 1'b1, 3'd0, 32'h0001, 2'd0, 8'd40, 18'h0});
    core_cycles(TABLE_SETTLE);
    send(stim.dx2('h0001, 100), "SID entry right after it changed");
    wait_idle();
    program_bitmap(4, 2, '{9, 130, 255});
    core_cycles(TABLE_SETTLE);
    send(stim.dt2m('h0004, 8'h00, 100), "flood right after both halves changed");
    wait_idle();
    program_bitmap(6, 8'h01, '{130});
    core_cycles(TABLE_SETTLE);
    send(stim.dt2m('h0004, 8'h01, 100), "split-horizon mask right after it changed");
    wait_idle();
    reg_write(ADDR_LOCATOR + 16'(32 * 2 + 16), {16'h0, 8'd41, 7'h0, 1'b0});
    core_cycles(4);
    send(stim.sid_packet(2, 'h1ABC, 8'h00, none, 90), "locator 2 right after it was disabled");
    wait_idle();
    reg_write(ADDR_LOCATOR + 16'(32 * 2 + 16), {16'h0, 8'd41, 7'h0, 1'b1});
    core_cycles(4);
    send(stim.sid_packet(2, 'h1ABC, 8'h00, none, 90), "locator 2 right after it was enabled");
    wait_idle();

    // Back as the rest of the run expects
    table_write(8, 40, rewrite(1, 4, OP_NONE, 32'h0));
    table_write(0, decap_model::sid_index(0, 3'd0, 'h0001), {64'h0, 1'b1, 3'd0, 32'h0001, 2'd0, 8'd3, 18'h0});
    program_bitmap(4, 2, '{3, 9});
    program_bitmap(6, 8'h01, '{9, 40});
  endtask

  // Two reasons at once, the first in the table wins
  task automatic priority_packets();
    chain_t none;
    decap_packet p;
    p = stim.build(stim.foreign_address(), none, 60);
    p.data[0][7:4] = 4'd5;
    send(p, "version and no locator, code 8");
    p = stim.build(stim.foreign_address(), stim.headers(7), 60);
    send(p, "no locator and seven headers, code 1");
    send(stim.dx2('h00FF, 60, stim.headers(7)), "seven headers and SID miss, code 4");
    p = stim.dx2('h0001, 60, stim.headers(7));
    stim.resize(p, 88);
    stim.set_payload(p, 48);
    send(p, "seventh header beyond the packet, code 4");
    p = stim.dx2('h00FF, 0, stim.srh());
    stim.set_payload(p, 24);
    send(p, "inner frame beyond the packet and SID miss, code 5");
    send(stim.sid_packet(0, 'h0005, 0, '{stim.extension(43, 24, 2, 3)}, 60), "routing type 2 with segments left, code 6");
    send(stim.sid_packet(0, 'h0009, 0, '{stim.extension(43, 24, 4, 2)}, 60), "segments left and behavior 3, code 7");
    send(stim.dx2('h00FF, 60, '{stim.extension(43, 24, 4, 1)}), "segments left and SID miss, code 7");
    send(stim.build(stim.sid_address(0, 'h00FF, 0), none, 60, 6), "TCP next header and SID miss, code 6");
  endtask

  task automatic latency_test();
    chain_t none;
    decap_packet p;
    configure();
    wait_idle();
    note("latency: one packet of each kind alone, then idle");
    send_alone(stim.dx2('h0001, 60), "DX2 at 40");
    send_alone(stim.dx2('h0001, 60, stim.srh()), "DX2 with one-segment SRH");
    send_alone(stim.dx2('h0002, 20), "one-beat DX2");
    send_alone(stim.dx2('h000C, 500, stim.srh()), "multi-beat DX2");
    send_alone(stim.dt2m('h0003, 8'h00, 60), "DT2M");
    send_alone(stim.dt2m('h0004, 8'h00, 60, stim.srh()), "DT2M with one-segment SRH");
    send_alone(stim.dt2m('h000F, 8'h00, 200), "DT2M to three circuits");
    send_alone(stim.dx2('h0001, 60, stim.six_headers()), "DX2 after six headers");
    send_alone(stim.dx2('h0001, 60, stim.six_headers(1)), "DX2 after six varied headers");
    for (int code = 1; code <= 8; code++) begin
      send_alone(stim.pass_packet(code, 60), $sformatf("pass-through code %0d", code));
      send_alone(stim.pass_packet(code, 16), $sformatf("one-beat pass-through code %0d", code));
    end
    p = stim.dx2('h0001, 60);
    stim.resize(p, 60);
    stim.set_payload(p, 20);
    send_alone(p, "one-beat packet of 60 bytes");
    p = stim.dx2('h0003, 5000);
    send_alone(p, "long DT2M");
    note($sformatf("latency: worst DX2 %0d, DT2M %0d, pass-through %0d cycles", latency_worst[0],
                   latency_worst[1], latency_worst[2]));
    same_latency_alone();
    admission_limit();
    slow_receiver();
    check_counters("latency");
  endtask

  // The same packet alone, taken by each engine in turn after gaps of
  // different lengths, leaves after the same number of cycles every time
  task automatic same_latency_alone();
    int first = -1;
    for (int index = 0; index < 12; index++) begin
      repeat (index) @(core_sample);
      latency_last = -1;
      send_alone(stim.dx2('h0001, 60), $sformatf("DX2 at 40, alone %0d", index));
      if (first < 0) begin
        first = latency_last;
      end else if (latency_last != first) begin
        fail($sformatf("DX2 at 40 alone left %0d cycles after its first beat, %0d the first time", latency_last,
                       first));
      end
    end
    note($sformatf("latency: DX2 at 40 alone, 12 times: %0d cycles", first));
  endtask

  // One-beat packets of different kinds as fast as the ingress takes them,
  // while the receiver returns credits late and in bursts
  task automatic slow_receiver();
    bit [31:0] functions [$] = '{'h0001, 'h0002, 'h0003, 'h000C, 'h0004, 'h0010, 'h00FF, 'h000F, 'h0005};
    note("flow: one-beat packets against a receiver that holds credits back");
    wait_idle();
    rx_credit_stall = 30;
    rx_latency = 8;
    for (int i = 0; i < 400; i++)
      send(stim.dt2m(functions[$urandom_range(functions.size() - 1)], 8'h00, 16), "one beat, slow receiver");
    wait_idle();
    rx_credit_stall = 0;
    rx_latency = 2;
  endtask

  // With no credit left, the ingress stops at 14 packets in flight at the
  // latest. It may stop sooner, because the header engines in turn can stay
  // busy while the results ahead of them wait. The held packets differ from
  // one another, so that a lookup taken out of turn shows when the credits
  // return.
  task automatic admission_limit();
    bit [31:0] functions [$] = '{'h0001, 'h0002, 'h0003, 'h000C, 'h0004, 'h0010, 'h00FF};
    int first;
    note("flow: admission stops at 14 packets in flight");
    wait_idle();
    rx_withhold = CREDITS;
    for (int i = 0; i < CREDITS; i++) send(stim.dx2('h0010, 20), "spending credits");
    wait_idle();
    first = starts_taken;
    for (int i = 0; i < PACKETS_IN_FLIGHT + 6; i++)
      send(stim.dt2m(functions[i % functions.size()], 8'h00, 20 + 8 * i), "held for credits");
    core_cycles(300);
    note($sformatf("flow: %0d packets admitted with no credit", starts_taken - first));
    if (starts_taken - first > PACKETS_IN_FLIGHT || starts_taken - first == 0)
      fail($sformatf("%0d packets admitted with no credit, expected 1 to %0d", starts_taken - first,
                     PACKETS_IN_FLIGHT));
    rx_withhold = 0;
    wait_idle();
  endtask

  task automatic lengths_test();
    int tiny [$] = '{1, 4, 5, 6, 7, 23, 31, 32, 39, 40, 41, 47, 55, 56};
    int v4_payloads [$] = '{0, 10, 24, 260, MAX_PAYLOAD + 1, 16'hFFFF};
    decap_packet p;
    configure();
    wait_idle();

    note("lengths: 150 beats");
    p = stim.dx2('h0001, MAX_BYTES - 40);
    send(p, "150 beats");
    send(stim.dx2('h0002, 60), "after 150 beats");
    p = stim.dt2m('h0004, 8'h00, MAX_BYTES - 64, stim.srh());
    send(p, "150-beat flood");
    send(stim.dx2('h0002, 60), "after the 150-beat flood");
    wait_idle();

    note("lengths: 151 beats");
    p = stim.dx2('h0001, MAX_BYTES - 40);
    stim.resize(p, MAX_BYTES + 64);
    send(p, "151 beats, capped");
    send(stim.dx2('h0001, 60), "after 151 beats");
    p = stim.pass_packet(8, 100);
    stim.resize(p, MAX_BYTES + 64);
    stim.set_payload(p, MAX_PAYLOAD);
    send(p, "151 beats of IPv4, capped");
    send(stim.dx2('h0001, 60), "after 151 beats of IPv4");
    wait_idle();

    // The payload length means nothing outside IP version 6
    note("lengths: payload length field of other versions");
    foreach (v4_payloads[i]) begin
      p = stim.pass_packet(CODE_VERSION, 60);
      stim.resize(p, 300);
      stim.set_payload(p, v4_payloads[i]);
      send(p, $sformatf("IPv4 with payload field %0d", v4_payloads[i]));
    end
    p = stim.pass_packet(CODE_VERSION, 60);
    stim.resize(p, 20);
    stim.set_payload(p, 1000);
    send(p, "20-byte IPv4 with payload field 1000");
    wait_idle();

    note("lengths: payload length over 9,560");
    p = stim.dx2('h0001, 60);
    stim.set_payload(p, MAX_PAYLOAD + 1);
    send(p, "payload 9561");
    send(stim.dx2('h0002, 60), "after payload 9561");
    p = stim.dx2('h0001, 200);
    stim.set_payload(p, 16'hFFFF);
    stim.resize(p, 151 * 64);
    send(p, "payload 65535, 151 beats");
    send(stim.dx2('h0002, 60), "after payload 65535");
    p = stim.dx2('h0001, 60);
    stim.set_payload(p, MAX_PAYLOAD + 1);
    p.open_end = 1;
    stim.resize(p, 128);
    send(p, "payload 9561 without end");
    send(stim.dx2('h0002, 60), "after payload 9561 without end");
    wait_idle();

    note("lengths: missing end beats");
    p = stim.dx2('h0001, 400);
    stim.resize(p, 192);
    p.open_end = 1;
    send(p, "no end beat, shortened");
    send(stim.dx2('h0002, 60), "closing start beat");
    p = stim.dt2m('h0004, 8'h00, 88);
    p.open_end = 1;
    send(p, "flood without end beat at its length");
    send(stim.dt2m('h0003, 8'h01, 70), "closing flood");
    p = stim.dx2('h0001, 40);
    stim.resize(p, 256);
    p.open_end = 1;
    send(p, "no end beat, beats beyond the cap");
    p = stim.dx2('h0002, 60);
    p.open_end = 1;
    stim.resize(p, 64);
    send(p, "one-beat packet without end, closed by another open one");
    send(stim.dx2('h0002, 80), "closing start beat");
    wait_idle();

    // The walk waits for a beat that the closing start beat says will never
    // come. Five rounds take each case through every header engine.
    note("lengths: walks cut short by a start beat");
    for (int round = 0; round < HEADER_ENGINES; round++)
      for (int beats = 1; beats < 4; beats++) begin
        p = stim.dx2('h0001, 60, stim.headers(1, 60, 64 * beats));
        stim.resize(p, 64 * beats);
        p.open_end = 1;
        send(p, $sformatf("%0d beats without end, inner frame in beat %0d", beats, beats));
      end
    send(stim.dx2('h0002, 80), "closing start beat");
    wait_idle();

    note("lengths: length mismatch");
    p = stim.dx2('h0001, 300);
    stim.resize(p, 200);
    send(p, "shortened DX2");
    p = stim.dt2m('h0004, 8'h00, 300);
    stim.resize(p, 130);
    send(p, "shortened flood");
    p = stim.dx2('h0002, 60);
    stim.resize(p, 60);
    send(p, "shortened to one beat");
    p = stim.dx2('h0001, 100);
    stim.resize(p, 260);
    send(p, "capped DX2");
    p = stim.dt2m('h0004, 8'h00, 100, stim.srh());
    stim.resize(p, 333);
    send(p, "capped flood");
    p = stim.dx2('h000C, 60);
    stim.resize(p, 101);
    send(p, "capped by one byte");
    p = stim.dt2m('h0003, 8'h00, 24);
    stim.resize(p, 1000);
    send(p, "capped one-beat flood");

    note("lengths: packets shorter than their headers");
    foreach (tiny[i]) begin
      p = stim.dx2('h0001, 60);
      stim.resize(p, tiny[i]);
      send(p, $sformatf("%0d-byte packet", tiny[i]));
    end
    p = stim.pass_packet(CODE_VERSION, 60);
    stim.resize(p, 1);
    send(p, "1-byte IPv4 packet");
    for (int i = 0; i < 20; i++) send(stim.mixed_packet(i), "normal traffic after lengths");
    wait_idle();
    check_counters("lengths");
  endtask

  task automatic walk_test();
    int other_headers [$] = '{6, 17, 59, 4, 41, 44, 50, 135, 142, 144, 255};
    chain_t none;
    decap_packet p;
    configure();
    wait_idle();

    note("walk: six and seven extension headers");
    send_alone(stim.dx2('h0001, 60, stim.six_headers()), "six headers");
    send_alone(stim.dt2m('h0004, 8'h00, 60, stim.six_headers(1)), "six varied headers");
    send_alone(stim.dx2('h0001, 60, stim.headers(7)), "seven headers");
    send_alone(stim.dx2('h0002, 60, stim.headers(7, 0, 16)), "seven hop-by-hop headers");
    send(stim.dx2('h0001, 60, stim.headers(6, 60, 32)), "six long headers");
    send(stim.dx2('h0001, 60, stim.headers(8)), "eight headers");
    send(stim.dx2('h0001, 16, stim.headers(6, 60, 24)), "inner frame at 184");

    note("walk: window and packet end");
    p = stim.dx2('h0001, 0, stim.srh());
    stim.set_payload(p, 24);
    send_alone(p, "inner frame beyond the end at 64");
    p = stim.dx2('h0001, 60, stim.headers(1, 60, 64));
    stim.resize(p, 60);
    stim.set_payload(p, 20);
    send_alone(p, "one-beat packet whose chain points past its end");
    p = stim.dx2('h0001, 60, stim.headers(2, 60, 16));
    stim.resize(p, 58);
    stim.set_payload(p, 18);
    send(p, "second header's first four bytes past the end");
    p = stim.dx2('h0001, 60, '{stim.extension(60, 16), stim.extension(43, 24, 2, 0)});
    stim.resize(p, 59);
    stim.set_payload(p, 19);
    send(p, "routing type 2 one byte past the end");
    p = stim.dx2('h0001, 60, '{stim.extension(60, 16), stim.extension(43, 24, 2, 0)});
    stim.resize(p, 60);
    stim.set_payload(p, 20);
    send(p, "routing type 2 at the end");
    p = stim.dx2('h0001, 60, stim.headers(1, 60, 16));
    stim.resize(p, 71);
    stim.set_payload(p, 31);
    send(p, "inner frame one byte short");
    p = stim.dx2('h0001, 60, stim.headers(1, 60, 16));
    stim.resize(p, 72);
    stim.set_payload(p, 32);
    send(p, "inner frame of 16 bytes at the end");
    send(stim.dx2('h0001, 300, stim.headers(1, 60, 2048)), "header beyond the window");
    send(stim.dx2('h0001, 300, stim.headers(1, 60, 208)), "inner frame crossing the window");
    send(stim.dx2('h0001, 300, stim.headers(1, 60, 200)), "inner frame at 240");
    send(stim.dx2('h0001, 300, stim.headers(3, 60, 72)), "third header at 184");
    send(stim.dx2('h0001, 300, '{stim.extension(60, 208), stim.extension(60, 8)}), "header at 248");
    send(stim.dx2('h0001, 300, '{stim.extension(60, 208), stim.extension(60, 8), stim.extension(60, 8)}), "header at 256");
    send(stim.dx2('h0001, 300, '{stim.extension(60, 208), stim.extension(43, 24, 2, 0)}), "routing type 2 at 248");
    send(stim.dx2('h0001, 300, '{stim.extension(60, 208), stim.extension(43, 24, 4, 1)}), "segments left at 248");
    send(stim.dx2('h0001, 300, '{stim.extension(60, 216), stim.extension(43, 24, 2, 0)}), "routing type 2 at 256");

    note("walk: routing headers and next headers");
    send_alone(stim.dx2('h0001, 60, '{stim.extension(43, 24, 4, 1)}), "segments left 1");
    send(stim.dx2('h0001, 60, '{stim.extension(60, 8), stim.extension(43, 40, 4, 255)}), "segments left 255");
    send_alone(stim.dx2('h0001, 60, '{stim.extension(43, 24, 2, 0)}), "routing type 2");
    send(stim.dx2('h0001, 60, '{stim.extension(0, 8), stim.extension(43, 24, 0, 0)}), "routing type 0");
    send(stim.dx2('h0001, 60, '{stim.extension(43, 24, 4, 0), stim.extension(43, 24, 4, 0)}), "two SRHs");
    foreach (other_headers[i]) begin
      int header = other_headers[i];
      send(stim.build(stim.sid_address(0, 'h0001, 0), none, 60, header), $sformatf("next header %0d", header));
      send(stim.build(stim.sid_address(0, 'h0001, 0), stim.headers(2), 60, header),
           $sformatf("next header %0d after two headers", header));
    end
    send_alone(stim.build(stim.sid_address(0, 'h0001, 0), none, 60, 6), "TCP alone");
    send(stim.dx2('h0002, 60, '{stim.extension(60, 8), stim.extension(0, 8), stim.extension(43, 24)}), "hop-by-hop after options");
    wait_idle();
    check_counters("walk");

    walk_sweep();
    check_counters("the walk sweep");
  endtask

  // Next header, routing type and segments left values one bit away from
  // the ones that the walk looks for
  function automatic void near_values(int center, ref int values[$]);
    for (int b = 0; b < 8; b++) values.push_back(center ^ (1 << b));
  endfunction

  task automatic send_each_engine(decap_packet p, string label);
    repeat (HEADER_ENGINES) send(p, label);
  endtask

  // Every header position of the window, in every engine. The header
  // engines keep what the walk needs of each 8-byte position of a beat as
  // it arrives, so each case goes to each position, and the values near
  // the next headers, routing type 4 and segments left 0 go to each lane.
  task automatic walk_sweep();
    int next_headers [$];
    int types [$];
    int segments [$];
    int targets [$] = '{0, 0, 11, 16, 19, 24, 26, 29, 30, 31, 32, 33, 37, 64, 133, 250};
    chain_t none;
    near_values(0, next_headers);
    near_values(43, next_headers);
    near_values(60, next_headers);
    near_values(143, next_headers);
    near_values(4, types);
    near_values(0, segments);

    note("walk sweep: next headers after the IPv6 header");
    foreach (next_headers[v]) begin
      decap_packet p = stim.build(stim.sid_address(0, 'h0001, 0), none, 60, next_headers[v]);
      stim.decoy_after(p, 40);
      send_each_engine(p, $sformatf("IPv6 next header %0d", next_headers[v]));
    end
    wait_idle();

    note("walk sweep: next headers, routing types and segments left in each lane");
    for (int lane = 0; lane < 8; lane++) begin
      int positions [$];
      for (int position = 5; position < 32; position++) if (position % 8 == lane) positions.push_back(position);
      foreach (next_headers[v]) begin
        int position = positions[v % positions.size()];
        decap_packet p = stim.header_at(position, 60, next_headers[v], 0);
        stim.decoy_after(p, 8 * position + 8);
        send_each_engine(p, $sformatf("next header %0d at %0d", next_headers[v], 8 * position));
      end
      foreach (types[v]) begin
        int position = positions[v % positions.size()];
        send_each_engine(stim.header_at(position, 43, 143, 2, types[v], 0),
                         $sformatf("routing type %0d at %0d", types[v], 8 * position));
        send_each_engine(stim.header_at(position, 43, 143, 2, 4, segments[v]),
                         $sformatf("segments left %0d at %0d", segments[v], 8 * position));
      end
      wait_idle();
    end

    note("walk sweep: header kinds and lengths at each position");
    for (int position = 5; position < 32; position++) begin
      send_each_engine(stim.header_at(position, 43, 143, 2), $sformatf("SRH at %0d", 8 * position));
      send_each_engine(stim.header_at(position, 0, 60, 0), $sformatf("hop-by-hop at %0d", 8 * position));
      send_each_engine(stim.header_at(position, 60, 43, 0), $sformatf("options then SRH at %0d", 8 * position));
      targets[0] = position + 1;
      targets[1] = position + 2;
      foreach (targets[t]) begin
        int length_byte = targets[t] - position - 1;
        if (length_byte < 0 || length_byte > 255) continue;
        send_each_engine(stim.header_at(position, 60, 143, length_byte),
                         $sformatf("inner frame after %0d at %0d", 8 * position, 8 * targets[t]));
        send_each_engine(stim.header_at(position, 60, 60, length_byte),
                         $sformatf("options after %0d at %0d", 8 * position, 8 * targets[t]));
      end
      wait_idle();
    end
  endtask

  task automatic core_reset_test();
    int stale_last = 60;
    ahb_response_t response;
    configure();
    wait_idle();
    table_check(8, 3);

    note("core reset: 3 cycles in mid-copy");
    fork
      for (int i = 0; i < 40; i++) send(stim.mixed_packet(i), "before reset");
      begin
        wait_until_copy(2, 300);
        fork
          core_reset(3);
          begin
            wait (reset_request);
            send(stim.dx2('h0001, 60), "first beat after a short reset");
            send(stim.dx2('h0002, 300), "second after a short reset");
          end
          begin
            @(core_reset_released);
            ahb_single(0, ADDR_ID, 0, response);
            if (!response.error && response.rdata !== ID_VALUE)
              fail($sformatf("ID read right after reset returned %h", response.rdata));
            note($sformatf("access right after a short reset: %s", response.error ? "ERROR" : "OKAY"));
          end
        join
      end
    join
    wait_core_ready();
    reg_check(ADDR_ID);
    reg_check(ADDR_CONTROL);
    for (int l = 0; l < 8; l++) reg_check(ADDR_LOCATOR + 16'(32 * l + 16));
    for (int w = 0; w < 4; w++) reg_check(ADDR_TBL_DATA + 16'(4 * w));
    reg_check(ADDR_TBL_COMMAND);
    table_check(8, 3);
    wait_idle();
    check_counters("a short reset");
    check_status(CREDITS);

    note("core reset: full rate after a reset");
    reg_write(ADDR_CONTROL, 32'h0000_00A5);
    program_locators();
    full_rate(300);
    check_status(CREDITS);

    note("core reset: 100 cycles in mid-copy, a receiver that sends credits in restart");
    rx_withhold = 12;
    fork
      for (int i = 0; i < 30; i++) send(stim.dt2m('h0003, 8'h00, 700), "flood before reset");
      begin
        wait_until_copy(3, 0);
        rx_spam_restart = 1;
        rx_spam_until = cycle + 100 + RESTART_HOLD - 6;
        fork
          core_reset(100);
          begin
            wait (reset_request);
            send_stray();
            send_stray(1);
            send(stim.build(stim.sid_address(0, 'h0001, 0), stim.headers(1), 60), "first packet after a long reset");
          end
        join
      end
    join
    rx_spam_restart = 0;
    wait_core_ready();
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'h0000_0033);
    program_locators();
    for (int i = 0; i < 20; i++) send(stim.dt2m('h0003, 8'h00, 300), "flood with credits held back");
    wait_idle();
    check_status(CREDITS - 12);
    rx_withhold = 0;
    wait_idle();
    check_status(CREDITS);
    full_rate(200);
    check_counters("a long reset");

    note("core reset: one cycle while the egress holds every credit");
    wait_idle();
    core_reset(1);
    wait_core_ready();
    program_locators();
    full_rate(100);
    check_status(CREDITS);
    check_counters("a one-cycle reset");

    // The end of the last packet before the reset lies inside the first
    // long packet after it, whose copy streams before its own end is known
    note("core reset: a long copy over the buffer address of the last end before it");
    repeat ((stale_last + 1 + 512 - model.buffer_beats % 512) % 512) send(stim.dx2('h0002, 16), "one beat");
    wait_idle();
    if (model.buffer_beats % 512 != stale_last + 1)
      fail($sformatf("bench: the last packet ends at beat %0d", (model.buffer_beats - 1) % 512));
    core_reset(4);
    wait_core_ready();
    program_locators();
    send(stim.dx2('h0001, 140 * 64), "long copy after a reset");
    send(stim.dt2m('h0003, 8'h00, 70 * 64), "long flood after a reset");
    wait_idle();
    check_counters("the last reset");
  endtask

  task automatic full_rate(int count);
    real per_packet;
    wait_idle();
    measure_first = -1;
    measure_count = 0;
    for (int i = 0; i < count; i++) send(stim.dx2('h0001, 60), "full rate", 0, 1);
    wait_idle();
    per_packet = real'(measure_last - measure_first) / real'(count - 1);
    note($sformatf("full rate: %.3f cycles per packet over %0d packets", per_packet, measure_count));
    if (measure_count != count) fail($sformatf("full rate: %0d of %0d copies seen", measure_count, count));
    if (per_packet > PACKET_RATE_LIMIT) fail($sformatf("full rate: %.3f cycles per packet", per_packet));
  endtask

  task automatic bus_reset_test();
    ahb_response_t response;
    bit [127:0] old_entry;
    bit [127:0] new_entry;
    configure();
    wait_idle();

    note("fabric reset in mid-traffic");
    gap_percent = 20;
    fork
      for (int i = 0; i < 60; i++) send(stim.mixed_packet(i), "traffic over a fabric reset");
      begin
        core_cycles(200);
        fabric_reset(3);
        fabric_cycles(5);
        reg_check(ADDR_CONTROL);
        core_cycles(200);
        fabric_reset(1);
        reg_check(ADDR_ID);
      end
    join
    gap_percent = 0;
    wait_idle();
    check_counters("fabric resets");

    note("fabric reset while a table write waits");
    table_write(8, 60, rewrite(1, 60, OP_PUSH, 32'h1111_1111));
    table_check(8, 60);
    old_entry = model.tables[8][60];
    new_entry = rewrite(1, 61, OP_POP, 32'h2222_2222);
    for (int w = 0; w < 4; w++) reg_write(ADDR_TBL_DATA + 16'(4 * w), new_entry[32 * w +: 32]);
    fork
      begin
        ahb_single(1, ADDR_TBL_COMMAND, {1'b1, 19'h0, 4'd8, 8'd60}, response);
        if (response.done) note("the table write finished before the fabric reset");
      end
      begin
        ahb_request_t first[$];
        ahb_response_t result[$];
        wait_data_phase(ADDR_TBL_COMMAND);
        @(negedge ahb_hclk);
        ahb_hresetn = 0;
        @(negedge ahb_hclk);
        drive_idle_bus();
        fabric_cycles(2);
        first.push_back(ahb_request(0, ADDR_LOCATOR + 16'h0004));
        ahb_call(first, result, 1);
        check_first_access(result[0], 0, ADDR_LOCATOR + 16'h0004, 0);
      end
    join
    check_abandoned_write(8, 60, old_entry, new_entry);
    reg_check(ADDR_LOCATOR);
    table_check(8, 3);

    // Floods keep the rewrite table busy, so the write waits in the core
    note("fabric reset while a table write waits behind flood traffic");
    old_entry = model.tables[8][60];
    new_entry = rewrite(1, 65, OP_TRANSLATE, 32'h7777_7777);
    fork
      for (int i = 0; i < 16; i++) send(stim.dt2m('h0003, 8'h00, 400), "flood over a fabric reset");
      begin
        for (int w = 0; w < 4; w++) reg_write(ADDR_TBL_DATA + 16'(4 * w), new_entry[32 * w +: 32]);
        core_cycles(60);
        fork
          ahb_single(1, ADDR_TBL_COMMAND, {1'b1, 19'h0, 4'd8, 8'd60}, response);
          begin
            ahb_request_t first[$];
            ahb_response_t result[$];
            wait_data_phase(ADDR_TBL_COMMAND);
            @(negedge ahb_hclk);
            ahb_hresetn = 0;
            @(negedge ahb_hclk);
            drive_idle_bus();
            first.push_back(ahb_request(0, ADDR_LOCATOR + 16'h0008));
            ahb_call(first, result, 1);
            check_first_access(result[0], 0, ADDR_LOCATOR + 16'h0008, 0);
          end
        join
      end
    join
    wait_idle();
    check_abandoned_write(8, 60, old_entry, new_entry);

    // The core holds a table write while a clear runs, so the reset finds it
    // there. CLEAR itself goes on.
    note("fabric reset while a table write waits behind a clear");
    begin
      longint issued = cycle;
      reg_write(ADDR_CONTROL, 32'h0001_005A);
      old_entry = '0;
      new_entry = rewrite(1, 66, OP_PUSH, 32'h8888_8888);
      for (int w = 0; w < 4; w++) reg_write(ADDR_TBL_DATA + 16'(4 * w), new_entry[32 * w +: 32]);
      fork
        ahb_single(1, ADDR_TBL_COMMAND, {1'b1, 19'h0, 4'd8, 8'd60}, response);
        begin
          ahb_request_t first[$];
          ahb_response_t result[$];
          wait_data_phase(ADDR_TBL_COMMAND);
          fabric_cycles(12);
          ahb_hresetn = 0;
          @(negedge ahb_hclk);
          drive_idle_bus();
          first.push_back(ahb_request(0, ADDR_ID));
          ahb_call(first, result, 1);
          check_first_access(result[0], 0, ADDR_ID, 0);
        end
      join
      clear_wait(issued, cycle, 8'h5A);
    end
    check_abandoned_write(8, 60, old_entry, new_entry);
    reg_check(ADDR_LOCATOR + 16'h0008);
    table_check(8, 3);
    program_sid();
    program_bitmaps(0);
    program_rewrites();

    // Read as a table command, the locator data would write rewrite entry 30
    note("short fabric reset while a table write waits, then a write at once");
    table_write(8, 62, rewrite(1, 62, OP_NONE, 32'h3333_3333));
    table_write(8, 30, rewrite(1, 30, OP_NONE, 32'h4444_4444));
    old_entry = model.tables[8][62];
    new_entry = rewrite(1, 63, OP_TRANSLATE, 32'h5555_5555);
    for (int w = 0; w < 4; w++) reg_write(ADDR_TBL_DATA + 16'(4 * w), new_entry[32 * w +: 32]);
    fork
      ahb_single(1, ADDR_TBL_COMMAND, {1'b1, 19'h0, 4'd8, 8'd62}, response);
      begin
        ahb_request_t first[$];
        ahb_response_t result[$];
        wait_data_phase(ADDR_TBL_COMMAND);
        ahb_hresetn = 0;
        first.push_back(ahb_request(1, ADDR_LOCATOR + 16'h00A0, 32'h8000_081E));
        ahb_call(first, result, 1);
        check_first_access(result[0], 1, ADDR_LOCATOR + 16'h00A0, 32'h8000_081E);
      end
    join
    check_abandoned_write(8, 62, old_entry, new_entry);
    reg_check(ADDR_LOCATOR + 16'h00A0);
    table_check(8, 30);
    reg_check(ADDR_TBL_COMMAND);

    note("short fabric reset while a table write waits, then a table write at once");
    old_entry = model.tables[8][62];
    new_entry = rewrite(1, 64, OP_PUSH, 32'h6666_6666);
    for (int w = 0; w < 4; w++) reg_write(ADDR_TBL_DATA + 16'(4 * w), new_entry[32 * w +: 32]);
    fork
      ahb_single(1, ADDR_TBL_COMMAND, {1'b1, 19'h0, 4'd8, 8'd62}, response);
      begin
        ahb_request_t first[$];
        ahb_response_t result[$];
        wait_data_phase(ADDR_TBL_COMMAND);
        ahb_hresetn = 0;
        first.push_back(ahb_request(1, ADDR_TBL_COMMAND, {1'b1, 19'h0, 4'd8, 8'd31}));
        ahb_call(first, result, 1);
        check_first_access(result[0], 1, ADDR_TBL_COMMAND, {1'b1, 19'h0, 4'd8, 8'd31});
      end
    join
    check_abandoned_write(8, 62, old_entry, new_entry);
    table_check(8, 31);
    table_check(8, 30);

    note("core reset while an access waits");
    core_reset_during_access(60, 0);
    core_reset_during_access(2, 1);
    core_reset_during_access(1, 0);

    note("new access during a core reset");
    fork
      core_reset(150);
      begin
        fabric_cycles(6);
        ahb_single(0, ADDR_ID, 0, response);
        if (!response.error || response.waits > ERROR_AT_ONCE_WAITS)
          fail($sformatf("access during a core reset: %s after %0d wait cycles, expected ERROR at once",
                         response.error ? "ERROR" : "OKAY", response.waits));
        ahb_single(1, ADDR_CONTROL, 32'h77, response);
        if (!response.error || response.waits > ERROR_AT_ONCE_WAITS)
          fail($sformatf("write during a core reset: %s after %0d wait cycles, expected ERROR at once",
                         response.error ? "ERROR" : "OKAY", response.waits));
      end
    join
    wait_core_ready();
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_ID);
    program_locators();
    reg_write(ADDR_CONTROL, 32'h0000_005A);
    for (int i = 0; i < 20; i++) send(stim.mixed_packet(i), "after the core resets");
    wait_idle();
    table_check(8, 3);
    check_counters("bus resets");
  endtask

  task automatic check_first_access(ahb_response_t response, bit write, bit [15:0] address, bit [31:0] data);
    bit known;
    bit [31:0] expected;
    if (!response.done || response.error) begin
      fail($sformatf("first access after ahb_hresetn rose: done %0d error %0d", response.done, response.error));
      return;
    end
    if (write) model.write_register(address, data);
    else begin
      expected = model.read_register(address, known);
      if (response.rdata !== expected)
        fail($sformatf("first read after ahb_hresetn rose: expected %h, got %h", expected, response.rdata));
    end
  endtask

  // An abandoned write may have landed or not, but only whole and only at its
  // own entry
  task automatic check_abandoned_write(int table_number, int index, bit [127:0] old_entry,
                                       bit [127:0] new_entry);
    ahb_response_t response;
    bit [127:0] entry;
    bit [31:0] command = {1'b0, 19'h0, 4'(table_number), 8'(index)};
    reg_write(ADDR_TBL_COMMAND, command);
    for (int w = 0; w < 4; w++) begin
      ahb_single(0, ADDR_TBL_DATA + 16'(4 * w), 0, response);
      entry[32 * w +: 32] = response.rdata;
    end
    if (entry !== old_entry && entry !== new_entry)
      fail($sformatf("abandoned write left table %0d entry %0d as %h (old %h, new %h)", table_number, index,
                     entry, old_entry, new_entry));
    model.tables[table_number][index] = entry;
    model.tbl_data[0] = entry[31:0];
    model.tbl_data[1] = entry[63:32];
    model.tbl_data[2] = entry[95:64];
    model.tbl_data[3] = entry[127:96];
    model.tbl_command = command;
    note($sformatf("abandoned write to table %0d entry %0d %s", table_number, index,
                   entry === new_entry ? "landed" : "did not land"));
  endtask

  // The waiting access must end with ERROR and leave the bus usable. A write
  // that ends so may or may not have taken effect.
  task automatic core_reset_during_access(int reset_cycles, bit write);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    bit [31:0] value = 32'h0000_0042 + reset_cycles;
    requests.push_back(ahb_request(write, write ? ADDR_CONTROL : ADDR_LOCATOR + 16'h0008, value));
    fork
      ahb_call(requests, responses);
      begin
        wait_data_phase(requests[0].address);
        core_reset(reset_cycles);
      end
    join
    if (!responses[0].done || !responses[0].error)
      fail($sformatf("access waiting over a %0d-cycle core reset: done %0d error %0d", reset_cycles,
                     responses[0].done, responses[0].error));
    wait_core_ready();
    if (write) begin
      ahb_response_t response;
      ahb_single(0, ADDR_CONTROL, 0, response);
      if (response.error || (response.rdata !== 0 && response.rdata !== value))
        fail($sformatf("CONTROL after an interrupted write: %h", response.rdata));
      model.pass_port = response.rdata[7:0];
    end
    reg_check(ADDR_LOCATOR + 16'h0008);
    reg_check(ADDR_ID);
    reg_write(ADDR_CONTROL, 32'h0000_00A5);
    reg_check(ADDR_CONTROL);
    table_check(8, 3);
  endtask

  task automatic registers_test();
    int prefix_lengths [$] = '{1, 127, 128, 129, 130, 200, 255};
    int field_lengths [$] = '{7, 8, 9, 15, 31, 32, 33, 47, 63};
    bit [15:0] unused [$] = '{16'h000C, 16'h002C, 16'h0030, 16'h00FC, 16'h0118, 16'h011C, 16'h01F8,
                              16'h0214, 16'h0300, 16'h1000, 16'h8000, 16'hFFFC};
    ahb_request_t requests[$];
    bit [31:0] value;
    configure();
    wait_idle();

    note("registers: read-only, unused and reset values");
    reg_check(ADDR_ID);
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_check(ADDR_ID);
    check_status(CREDITS);
    reg_write(ADDR_STATUS, 32'h0000_0000);
    check_status(CREDITS);
    for (int c = 0; c < COUNTERS; c++) reg_write(ADDR_PKT_IN + 16'(4 * c), 32'hFFFF_FFFF);
    check_counters("writes to counters");
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_check(unused[i]);
    end

    note("registers: locator fields and clamping");
    for (int l = 5; l < 8; l++) begin
      for (int w = 0; w < 4; w++) begin
        reg_write(ADDR_LOCATOR + 16'(32 * l + 4 * w), $urandom);
        reg_check(ADDR_LOCATOR + 16'(32 * l + 4 * w));
      end
      reg_write(ADDR_LOCATOR + 16'(32 * l + 16), 32'hFFFF_FFFE);
      reg_check(ADDR_LOCATOR + 16'(32 * l + 16));
      reg_write(ADDR_LOCATOR + 16'(32 * l + 20), 32'hFFFF_FFFF);
      reg_check(ADDR_LOCATOR + 16'(32 * l + 20));
    end
    foreach (prefix_lengths[i]) begin
      reg_write(ADDR_LOCATOR + 16'(32 * 5 + 16), {16'h0, 8'(prefix_lengths[i]), 8'h01});
      reg_check(ADDR_LOCATOR + 16'(32 * 5 + 16));
    end
    foreach (field_lengths[i]) begin
      int len = field_lengths[i];
      reg_write(ADDR_LOCATOR + 16'(32 * 6 + 20), {4'h0, 4'(len % 16), 1'b0, 7'(len), 2'b0, 6'(len), 1'b0, 7'(len)});
      reg_check(ADDR_LOCATOR + 16'(32 * 6 + 20));
    end
    reg_write(ADDR_LOCATOR + 16'(32 * 5 + 16), 32'h0);
    clamped_locators();

    note("registers: sizes, alignment and table numbers");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      reg_write(ADDR_CONTROL, 32'h0000_0011, 3'(size));
      reg_read(ADDR_CONTROL, value, 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(ADDR_CONTROL + 16'(offset), 32'h0000_0022);
      reg_read(ADDR_CONTROL + 16'(offset), value);
      reg_write(ADDR_TBL_COMMAND + 16'(offset), 32'h8000_0803);
    end
    reg_check(ADDR_CONTROL);
    table_write(1, 5, {64'h0, 64'h1234_5678_9ABC_DEF0});
    table_write(0, 5, {64'h0, 64'h0FED_CBA9_8765_4321});
    table_write(7, 5, {32'h1, 32'h2, 32'h3, 32'h4});
    table_write(8, 5, {32'h5, 32'h6, 32'h7, 32'h8});
    for (int w = 0; w < 4; w++) reg_write(ADDR_TBL_DATA + 16'(4 * w), 32'hC0DE_0000 + w);
    for (int t = 9; t < 16; t++) begin
      reg_write(ADDR_TBL_COMMAND, {1'b1, 19'h0, 4'(t), 8'd5});
      reg_write(ADDR_TBL_COMMAND, {1'b0, 19'h0, 4'(t), 8'd5});
    end
    for (int w = 0; w < 4; w++) reg_check(ADDR_TBL_DATA + 16'(4 * w));
    reg_check(ADDR_TBL_COMMAND);
    table_check(0, 5);
    table_check(1, 5);
    table_check(7, 5);
    table_check(8, 5);

    note("registers: every table written and read back");
    for (int t = 0; t < 9; t++) begin
      for (int w = 0; w < 4; w++) reg_write(ADDR_TBL_DATA + 16'(4 * w), $urandom);
      reg_write(ADDR_TBL_COMMAND, {1'b1, 19'h0, 4'(t), 8'(250 + t % 4)});
      reg_check(ADDR_TBL_COMMAND);
    end
    for (int t = 0; t < 9; t++) table_check(t, 250 + t % 4);
    for (int t = 0; t < 4; t++) table_check(t, decap_model::sid_index(t, 3'd0, 'h0001));
    table_check(4, 1);
    table_check(5, 1);
    table_check(6, 2);
    table_check(7, 2);
    table_check(8, 255);

    note("registers: back-to-back, IDLE, BUSY and other slaves");
    requests.delete();
    requests.push_back(ahb_request(1, ADDR_CONTROL, 32'h0000_0012));
    requests.push_back(ahb_request(0, ADDR_CONTROL));
    requests.push_back(ahb_request(1, ADDR_LOCATOR + 16'h00A4, 32'hCAFE_F00D));
    requests.push_back(ahb_request(0, ADDR_LOCATOR + 16'h00A4));
    requests.push_back(ahb_request(0, ADDR_ID));
    requests.push_back(ahb_request(0, 16'h0300));
    requests.push_back(ahb_request(1, ADDR_CONTROL, 32'h0000_0034));
    requests.push_back(ahb_request(1, ADDR_CONTROL, 32'h0000_0056));
    requests.push_back(ahb_request(0, ADDR_CONTROL));
    requests.push_back(ahb_request(0, ADDR_CONTROL, 0, 3'd1));
    requests.push_back(ahb_request(0, ADDR_CONTROL));
    run_checked(requests);

    requests.delete();
    requests.push_back(ahb_request(1, ADDR_CONTROL, 32'h0000_0061));
    requests.push_back(ahb_request(0, ADDR_CONTROL, 0, 3'd2, HTRANS_IDLE));
    requests.push_back(ahb_request(0, ADDR_CONTROL));
    requests.push_back(ahb_request(1, ADDR_ID, 0, 3'd2, HTRANS_IDLE));
    requests.push_back(ahb_request(1, ADDR_CONTROL, 32'h0000_0062, 3'd0, HTRANS_IDLE));
    requests.push_back(ahb_request(0, ADDR_CONTROL));
    requests.push_back(ahb_request(1, ADDR_LOCATOR + 16'h00A0, 32'h1111_0000, 3'd2, HTRANS_NONSEQ, 1, 3'd1));
    requests.push_back(ahb_request(1, ADDR_LOCATOR + 16'h00A4, 32'h2222_0000, 3'd2, HTRANS_BUSY, 1, 3'd1));
    requests.push_back(ahb_request(1, ADDR_LOCATOR + 16'h00A4, 32'h2222_0000, 3'd2, HTRANS_SEQ, 1, 3'd1));
    requests.push_back(ahb_request(1, ADDR_LOCATOR + 16'h00A8, 32'h3333_0000, 3'd2, HTRANS_BUSY, 1, 3'd1));
    requests.push_back(ahb_request(1, ADDR_LOCATOR + 16'h00A8, 32'h3333_0000, 3'd2, HTRANS_BUSY, 1, 3'd1));
    requests.push_back(ahb_request(1, ADDR_LOCATOR + 16'h00A8, 32'h3333_0000, 3'd2, HTRANS_SEQ, 1, 3'd1));
    requests.push_back(ahb_request(0, ADDR_LOCATOR + 16'h00A0, 0, 3'd2, HTRANS_NONSEQ, 1, 3'd1));
    requests.push_back(ahb_request(0, ADDR_LOCATOR + 16'h00A4, 0, 3'd2, HTRANS_BUSY, 1, 3'd1));
    requests.push_back(ahb_request(0, ADDR_LOCATOR + 16'h00A4, 0, 3'd2, HTRANS_SEQ, 1, 3'd1));
    requests.push_back(ahb_request(0, ADDR_LOCATOR + 16'h00A8, 0, 3'd2, HTRANS_SEQ, 1, 3'd1));
    run_checked(requests);

    other_waits = 3;
    requests.delete();
    requests.push_back(ahb_request(1, ADDR_CONTROL, 32'h0000_0071));
    requests.push_back(ahb_request(1, ADDR_CONTROL, 32'h0000_00EE, 3'd2, HTRANS_NONSEQ, 0));
    requests.push_back(ahb_request(0, ADDR_CONTROL));
    requests.push_back(ahb_request(0, ADDR_ID, 0, 3'd2, HTRANS_NONSEQ, 0));
    requests.push_back(ahb_request(1, ADDR_CONTROL, 32'h0000_00DD, 3'd2, HTRANS_NONSEQ, 0));
    requests.push_back(ahb_request(0, ADDR_CONTROL));
    requests.push_back(ahb_request(1, ADDR_CONTROL, 32'h0000_0072));
    requests.push_back(ahb_request(0, ADDR_ID, 0, 3'd2, HTRANS_NONSEQ, 0));
    requests.push_back(ahb_request(0, ADDR_CONTROL));
    run_checked(requests);
    other_waits = 0;
    reg_write(ADDR_CONTROL, 32'h0000_00A5);

    note("registers: arguments of at most 8 bits");
    argument_width();

    note("registers: counters and STATUS");
    for (int i = 0; i < 40; i++) send(stim.mixed_packet(i), "counted");
    send(stim.dt2m('h0003, 8'h81, 100), "dropped empty");
    send(stim.dt2m('h0004, 8'h01, 100), "pruned to one circuit");
    wait_idle();
    check_counters("counted traffic");
    rx_withhold = 7;
    for (int i = 0; i < 10; i++) send(stim.dt2m('h0003, 8'h00, 200), "credits held back");
    wait_idle();
    check_status(CREDITS - 7);
    rx_withhold = 0;
    wait_idle();
    check_status(CREDITS);

    // Late, because a stray effect of unused CONTROL bits would spoil the
    // checks above
    note("registers: unused CONTROL bits");
    reg_write(ADDR_CONTROL, 32'hFFFE_FF5A);
    reg_check(ADDR_CONTROL);
    core_cycles(200);
    table_check(0, decap_model::sid_index(0, 3'd0, 'h0001));
    table_check(8, 3);
    table_check(4, 1);
    send(stim.dt2m('h0003, 8'h00, 100), "after unused CONTROL bits");
    wait_idle();

    note("registers: accesses during a clear");
    clear_during_accesses();
  endtask

  // Register accesses go on during a clear, and a table access waits for
  // its end. CLEAR ignores a write of 0, and the staging registers keep
  // their data.
  task automatic clear_during_accesses();
    bit [127:0] entry = rewrite(1, 12, OP_PUSH, 32'h8100_0ABC) | {32'h0BAD_F00D, 96'h0};
    bit [31:0] value;
    longint issued = cycle;
    reg_write(ADDR_CONTROL, 32'h0001_003C);
    reg_read(ADDR_CONTROL, value);
    if (value !== 32'h0001_003C) fail($sformatf("CONTROL right after CLEAR was written: %h", value));
    reg_write(ADDR_CONTROL, 32'h0000_00C3);
    reg_read(ADDR_CONTROL, value);
    if (value !== 32'h0001_00C3) fail($sformatf("CONTROL after a write of 0 to CLEAR: %h", value));
    for (int w = 0; w < 4; w++) reg_write(ADDR_TBL_DATA + 16'(4 * w), entry[32 * w +: 32]);
    for (int w = 0; w < 4; w++) reg_check(ADDR_TBL_DATA + 16'(4 * w));
    reg_check(ADDR_ID);
    check_counters("accesses during a clear");
    reg_write(ADDR_TBL_COMMAND, {1'b1, 19'h0, 4'd8, 8'd255});
    if (cycle - issued < CLEAR_CYCLES_MIN)
      fail($sformatf("a table write during a clear completed %0d cycles after CLEAR was written",
                     cycle - issued));
    model.clear_running = 0;
    reg_check(ADDR_CONTROL);
    for (int t = 0; t < 4; t++) table_check(t, decap_model::sid_index(t, 3'd0, 'h0001 + t));
    for (int t = 0; t < 9; t++) table_check(t, 250 + t % 4);
    table_check(0, 5);
    table_check(6, 8'h81);
    table_check(7, 8'h81);
    table_check(8, 3);
    table_check(8, 255);
    send(stim.dt2m('h0003, 8'h00, 100), "after a clear, SID miss");
    wait_idle();
    check_counters("a clear");
  endtask

  // Runs a list of transfers and checks each against the model in order
  task automatic run_checked(ahb_request_t requests[$]);
    ahb_response_t responses[$];
    ahb_call(requests, responses);
    foreach (requests[i]) begin
      ahb_request_t r = requests[i];
      bit expected_error;
      bit known;
      bit [31:0] expected;
      if (!r.select || !r.trans[1]) continue;
      expected_error = model.access_error(r.address, r.size, r.write, r.wdata);
      if (!responses[i].done) fail($sformatf("transfer %0d to %h did not complete", i, r.address));
      else if (responses[i].error != expected_error)
        fail($sformatf("transfer %0d to %h: expected %s", i, r.address, expected_error ? "ERROR" : "OKAY"));
      else if (!responses[i].error) begin
        if (r.write) model.write_register(r.address, r.wdata);
        else begin
          expected = model.read_register(r.address, known);
          if (known && responses[i].rdata !== expected)
            fail($sformatf("transfer %0d, read of %h: expected %h, got %h", i, r.address, expected,
                           responses[i].rdata));
        end
      end
    end
  endtask

  // PREFIX_LEN over 128 compares the whole address, FUNC_LEN over 32 takes
  // 32 bits
  task automatic clamped_locators();
    bit [127:0] exact = 128'h2002_0db8_00aa_00bb_00cc_00dd_00ee_00ff;
    chain_t none;
    decap_packet p;
    stim.locators[6] = locator(exact, 200, 0, 0, 0, 0);
    stim.locators[7] = locator(128'hfc00_0007_0000_0000_0000_0000_0000_0000, 32, 96, 40, 0, 0);
    program_locators();
    reg_check(ADDR_LOCATOR + 16'(32 * 6 + 16));
    reg_check(ADDR_LOCATOR + 16'(32 * 7 + 20));
    sid_entries.delete();
    sid(2, 7, 'hC0A8_0001, BEH_DX2, 200);
    program_sid();
    send(stim.build(exact, none, 60), "exact locator, SID miss");
    send(stim.build(exact ^ 128'h1, none, 60), "last bit differs, no locator");
    send(stim.build(128'hfc00_0007_0000_0000_0000_0000_c0a8_0001, none, 60), "32-bit function from FUNC_LEN 40");
    send(stim.build(128'hfc00_0007_0000_0000_0000_0000_c0a8_0002, none, 60), "32-bit function, miss");
    wait_idle();
  endtask

  // ARG_LEN 15 is stored as 8: the argument is the first 8 bits at
  // ARG_OFFSET, not the low byte of a wider field
  task automatic argument_width();
    chain_t none;
    stim.locators[5] = locator(128'h2003_0db8_0005_0000_0000_0000_0000_0000, 48, 48, 16, 64, 15);
    program_locators();
    reg_check(ADDR_LOCATOR + 16'(32 * 5 + 20));
    sid_entries.delete();
    sid(0, 5, 'h0003, BEH_DT2M, 1);
    program_sid();
    for (int a = 9; a < 16; a++) begin
      reg_write(ADDR_LOCATOR + 16'(32 * 5 + 20), {4'h0, 4'(a), 1'b0, 7'd64, 2'b0, 6'd16, 1'b0, 7'd48});
      reg_check(ADDR_LOCATOR + 16'(32 * 5 + 20));
    end
    send(stim.build(128'h2003_0db8_0005_0003_0102_0000_0000_0000, none, 80), "argument 0x0102 in a wide field");
    send(stim.build(128'h2003_0db8_0005_0003_0201_0000_0000_0000, none, 80), "argument 0x0201 in a wide field");
    send(stim.build(128'h2003_0db8_0005_0003_AA81_0000_0000_0000, none, 80), "argument 0xAA81 in a wide field");
    wait_idle();
  endtask

  // ---------------------------------------------------------------------
  // Locator fields
  // ---------------------------------------------------------------------

  localparam int FIELD_ROUNDS = 4;
  localparam int FIELD_KEYS   = 3;
  localparam int FIELD_DOMAIN = 6;

  // Each locator has its own first byte and a prefix of at least 8 bits, so
  // that none shadows another. Lengths past their fields come now and then.
  function automatic locator_t random_locator(int l, bit valid);
    bit [127:0] prefix = {$urandom, $urandom, $urandom, $urandom};
    prefix[127:120] = 8'h40 + 8'(l);
    return locator(prefix,
                   ($urandom_range(9) == 0) ? $urandom_range(255, 129) : $urandom_range(128, 8),
                   $urandom_range(127),
                   ($urandom_range(9) == 0) ? $urandom_range(63, 33) : $urandom_range(32),
                   $urandom_range(127),
                   ($urandom_range(9) == 0) ? $urandom_range(15, 9) : $urandom_range(8),
                   valid);
  endfunction

  function automatic bit [127:0] random_address(int l);
    bit [127:0] address = {$urandom, $urandom, $urandom, $urandom};
    int prefix_len = (stim.locators[l].prefix_len > 128) ? 128 : stim.locators[l].prefix_len;
    for (int b = 0; b < prefix_len; b++) address[127 - b] = stim.locators[l].prefix[127 - b];
    return address;
  endfunction

  // Random locators, and a DT2M entry for each key that the traffic
  // carries. The bridge domain floods circuits 0 to 7 and 20, and the mask
  // of argument a holds the circuits of a's set bits, so every argument bit
  // shows in the copies. Addresses one bit inside and one bit past each
  // prefix follow.
  task automatic fields_test();
    int field_circuits [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 20};
    bit mask_written [256];
    chain_t none;
    configure(1);
    wait_idle();
    program_bitmap(4, FIELD_DOMAIN, field_circuits);
    for (int c = 1; c < 8; c++) if (c != 3) table_write(8, c, rewrite(1, 20 + c, c % 4, 32'h8100_0000 + c));
    table_write(8, 20, rewrite(1, 40, OP_NONE, 0));
    foreach (mask_written[a]) mask_written[a] = a == 0;

    for (int round = 0; round < FIELD_ROUNDS; round++) begin
      bit used [4][256];
      bit [127:0] addresses [$];
      note($sformatf("fields: round %0d", round));
      foreach (used[w, i]) used[w][i] = 0;
      for (int l = 0; l < 8; l++) stim.locators[l] = random_locator(l, round % 2 == 0 || l != round);
      program_locators();

      for (int l = 0; l < 8; l++)
        for (int k = 0; k < FIELD_KEYS; k++) begin
          bit [127:0] address = random_address(l);
          bit [31:0] func = decap_model::address_field(address, model.loc_func_offset[l], model.loc_func_len[l]);
          bit [7:0] argument = decap_model::address_field(address, model.loc_arg_offset[l], model.loc_arg_len[l]);
          for (int n = 0; n < 4; n++) begin
            int way = (k + l + round + n) % 4;
            int index = decap_model::sid_index(way, 3'(l), func);
            if (used[way][index]) continue;
            used[way][index] = 1;
            table_write(way, index, {64'h0, 1'b1, 3'(l), func, 2'(BEH_DT2M), 8'(FIELD_DOMAIN), 18'($urandom)});
            break;
          end
          if (!mask_written[argument]) begin
            table_write(6, argument, {120'h0, argument});
            mask_written[argument] = 1;
          end
          addresses.push_back(address);
        end

      foreach (addresses[n]) begin
        bit [127:0] address = addresses[n];
        int l = address[127:120] - 8'h40;
        int prefix_len = model.loc_prefix_len[l];
        send_each_engine(stim.build(address, none, 16 + $urandom_range(48)), $sformatf("locator %0d", l));
        if (n % FIELD_KEYS == 0 && prefix_len > 8) begin
          address[128 - prefix_len] = ~address[128 - prefix_len];
          send_each_engine(stim.build(address, none, 16), $sformatf("last prefix bit of locator %0d", l));
          address[128 - prefix_len] = ~address[128 - prefix_len];
        end
        if (n % FIELD_KEYS == 1 && prefix_len < 128) begin
          address[127 - prefix_len] = ~address[127 - prefix_len];
          send_each_engine(stim.build(address, none, 16), $sformatf("first bit past locator %0d", l));
        end
      end
      wait_idle();
    end
    check_counters("fields");
  endtask

  // ---------------------------------------------------------------------
  // Random run
  // ---------------------------------------------------------------------

  task automatic random_test();
    int count = 500;
    configure(1);
    wait_idle();
    gap_percent = 15;
    gap_longest = 4;
    rx_latency = $urandom_range(20, 1);
    rx_drain_stall = $urandom_range(20);
    rx_credit_stall = $urandom_range(10);
    note($sformatf("random: credit latency %0d, drain stalls %0d%%, credit stalls %0d%%", rx_latency,
                   rx_drain_stall, rx_credit_stall));
    fork
      begin
        for (int i = 0; i < count; i++) begin
          if (!last_posted_open && $urandom_range(99) < 2) send_stray($urandom_range(1));
          send(stim.random_packet(), "random");
          if ($urandom_range(99) < 3) send_idle($urandom_range(40, 1));
        end
        send(stim.dx2('h0001, 60), "random, last");
      end
      begin
        for (int i = 0; i < 20; i++) begin
          int index = 201 + $urandom_range(39);
          fabric_cycles($urandom_range(60));
          case ($urandom_range(3))
            0: begin
              table_write(8, index, rewrite(1, index, $urandom_range(3), $urandom));
              table_check(8, index);
            end
            1: begin
              table_write(4 + $urandom_range(3), index, {$urandom, $urandom, $urandom, $urandom});
              reg_check(ADDR_TBL_COMMAND);
            end
            2: reg_check(ADDR_LOCATOR + 16'(4 * $urandom_range(47)));
            default: fabric_reset($urandom_range(3, 1));
          endcase
        end
      end
    join
    wait_idle();
    gap_percent = 0;
    rx_drain_stall = 0;
    rx_credit_stall = 0;
    check_counters("random traffic");

    note("random: core reset in traffic");
    fork
      for (int i = 0; i < 60; i++) send(stim.random_packet(), "random over a reset");
      begin
        core_cycles($urandom_range(400, 50));
        core_reset($urandom_range(120, 1));
      end
    join
    wait_core_ready();
    reg_write(ADDR_CONTROL, 32'h0000_00A5);
    program_locators();
    for (int i = 0; i < 60; i++) send(stim.random_packet(), "random after a reset");
    wait_idle();
    check_counters("random after a reset");
    check_status(CREDITS);
  endtask

  // ---------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------

  // The model's SID hash against indices computed apart from it, from the
  // interface document's constants, the integration example among them
  typedef struct {
    bit [2:0]  locator;
    bit [31:0] func;
    bit [31:0] indices;
  } hash_case_t;

  function automatic void check_hash();
    hash_case_t cases [$] = '{
      '{3'd0, 32'h0000_0001, 32'h0804_0201},
      '{3'd0, 32'h0000_0003, 32'h180C_0603},
      '{3'd2, 32'h0000_1234, 32'h2978_4824},
      '{3'd1, 32'h1234_5678, 32'h8291_9B09},
      '{3'd4, 32'h00AB_CDEF, 32'h6A75_988D},
      '{3'd7, 32'hFFFF_FFFF, 32'hE71B_2D07},
      '{3'd3, 32'hDEAD_BEEF, 32'hF8BE_0221},
      '{3'd5, 32'h8080_8080, 32'h3DCD_BA05}
    };
    foreach (cases[n])
      for (int w = 0; w < 4; w++)
        if (decap_model::sid_index(w, cases[n].locator, cases[n].func) != cases[n].indices[8 * w +: 8])
          fail($sformatf("bench: model hash of locator %0d function %h in way %0d gives %h, expected %h",
                         cases[n].locator, cases[n].func, w,
                         decap_model::sid_index(w, cases[n].locator, cases[n].func),
                         cases[n].indices[8 * w +: 8]));
  endfunction

  // Each test runs in its own process, which keeps each one a separate
  // function for the simulator's compiler.
  bit test_go = 0;
  bit test_done = 0;

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      workload_test();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "traffic") begin
      traffic_test();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "latency") begin
      latency_test();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "lengths") begin
      lengths_test();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "walk") begin
      walk_test();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "core_reset") begin
      core_reset_test();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "bus_reset") begin
      bus_reset_test();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "registers") begin
      registers_test();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "fields") begin
      fields_test();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      random_test();
      test_done = 1;
    end
  end


  // The DUT's own assertions wait for both resets, because its flops power
  // up in any state and a two-state simulator cannot tell that from a value
  initial begin
    real fabric_offset;
    $assertoff;
    model = new();
    stim = new(model);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("fail_limit=%d", fail_limit));
    void'($urandom(seed));
    fabric_offset = 0.1 + real'($urandom_range(3800)) / 1000.0;
    $display("slider_decap_tb: test %s, seed %0d, core period %.4f ns", test_name, seed, core_period);
    check_hash();
    fork
      run_core_clock();
      run_fabric_clock(fabric_offset);
    join_none

    // Both resets at their stated levels from the start
    rst_n = 0;
    ahb_hresetn = 0;
    core_cycles(20);
    $asserton;
    @(negedge ahb_hclk);
    ahb_hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    rst_rise_cycle = cycle + 1;
    wait_core_ready();

    if (!(test_name inside {"workload", "traffic", "latency", "lengths", "walk", "core_reset", "bus_reset",
                            "registers", "fields", "random"}))
      fail($sformatf("unknown test %s", test_name));
    else begin
      test_go = 1;
      wait (test_done);
    end

    wait_idle();
    core_cycles(100);
    note($sformatf("table accesses waited at most %0d fabric cycles", table_wait_worst));
    if (sb_queue.size() > 0 || rx_active) fail("copies still expected at the end");
    errors += stim.errors;
    if (errors == 0) $display("BENCH PASS");
    else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run longer than %.0f us", limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
