`timescale 1ns/1ps

`ifndef BENCH_ENGINES
`define BENCH_ENGINES 5
`endif

// Directed bench of revisions C0 and D0: copy latency and throughput, table
// accesses and resets against the copy stages, table and register writes cut
// by short core resets, fabric resets across the core's reset report, and
// C0's stray odd-bank writes
module d0_bench_tb;

  import decap_model_pkg::*;
  import d0_bench_pkg::*;
  import stray_write_counts::*;

  localparam int LATENCY_LIMIT = 16;
  localparam int CREDITS = 32;
  localparam int RESTART_RISE = 3;
  localparam int RESTART_HOLD = 64;
  localparam int RESTART_SLACK = 8;
  localparam int CORE_READY_HCLK = 24;
  localparam int ENGINES = `BENCH_ENGINES;
  localparam int HEADER_ENGINES = ENGINES;
  localparam int QUIET_LIMIT = 6000;
  localparam int AHB_WAIT_LIMIT = 3000;

`ifdef D0_STAGES
  localparam bit READ_STAGES = 1;
`else
  localparam bit READ_STAGES = 0;
`endif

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

  // The block is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  slider_decap #(
    .ENGINES (ENGINES)
  ) dut (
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

  // Run state
  string      case_name = "all";
  string      revision = "C0";
  int         seed = 1;
  int         errors = 0;
  int         fail_limit = 10;
  real        core_period = 0.7092;
  real        fabric_period = 4.0;
  longint     cycle = 0;
  decap_model model;

  // Bad stimuli that the bench's own coverage checks must refuse
  bit crowded_latency = 0;
  bit preloaded_change = 0;
  bit reset_when_idle = 0;
  bit skip_stray = 0;
  bit late_credits = 0;
  bit idle_readback = 0;
  bit late_access = 0;
  bit late_fabric_reset = 0;
  bit slow_credits = 0;
  bit late_cut = 0;
  bit close_pulses = 0;

  // Figures that a case lists against a bound without failing on them
  int figures_over = 0;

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

  // Clocks
  // Inputs change on falling edges and outputs are sampled a quarter period
  // before the rising edge.
  event core_sample;
  event fabric_sample;

  // The period is read every cycle, so that a case can change it
  task automatic run_core_clock();
    real high;
    real low;
    forever begin
      high = core_period / 2.0;
      low = core_period - high;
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

  // Table changes and packets
  class table_change;
    string label;
    real   start_time = -1.0;
    real   done_time = -1.0;
    int    early = 0;
    int    early_new = 0;
    int    late = 0;
  endclass

  class packet_track;
    decap_packet packet;
    decap_result results[$];
    bit          alive[$];
    string       reasons[$];
    string       label;
    int          gaps[$];
    int          idle_before = 0;
    table_change change = null;
    longint      sop_cycle = -1;
    real         sop_time = -1.0;
    longint      last_take = -1;
    bit          consecutive = 1;
    bit          alone = 0;
    int          copies_done = 0;
    int          latency = -1;
    longint      first_out = -1;
    longint      last_out = -1;
    int          beats_out = 0;
    int          idle_out = 0;
    int          credit_short = 0;
  endclass

  // Receiver state
  int     credit_mirror = 0;
  int     credit_owed = 0;
  longint credit_returns[$];
  bit     credit_hold = 0;
  longint credit_release = -1;
  int     credit_held = 0;
  int     credit_trickle = 0;
  int     trickle_count = 0;
  int     rx_latency = 2;
  bit     credit_next = 0;
  bit     restart_high = 1;
  int     restart_rises = 0;
  longint rst_fall_cycle = 1;
  longint rst_rise_cycle = -1;
  bit     core_judged = 0;

  // Ingress driver
  packet_track send_queue[$];
  packet_track drive_track = null;
  int          drive_beat = 0;
  int          gap_left = 0;
  bit          drive_showing = 0;
  bit          drive_taken = 0;
  bit          reset_request = 0;
  int          taken_packets = 0;

  task automatic put_beat(packet_track track, int b);
    decap_packet p = track.packet;
    int count = p.data.size() - 64 * b;
    bit eop = (b == p.beats() - 1) && !p.open_end;
    for (int i = 0; i < 64; i++) in_data[8 * i +: 8] = (i < count) ? p.data[64 * b + i] : 8'($urandom);
    in_valid = 1;
    in_sop = b == 0;
    in_eop = eop;
    if (count >= 64) in_bytes = eop ? (($urandom_range(1) == 0) ? 7'd0 : 7'd64) : 7'($urandom);
    else in_bytes = 7'(count);
  endtask

  task automatic idle_ingress();
    in_valid = 0;
    in_sop = 0;
    in_eop = 0;
    in_bytes = '0;
    in_data = '0;
  endtask

  always @(negedge clk) begin : ingress_driver
    if (reset_request) begin
      drive_track = null;
      send_queue.delete();
      gap_left = 0;
      idle_ingress();
      drive_showing = 0;
    end else begin
      if (drive_track != null && drive_taken) begin
        drive_beat++;
        if (drive_beat == drive_track.packet.beats()) drive_track = null;
        else if (drive_beat < drive_track.gaps.size()) gap_left = drive_track.gaps[drive_beat];
      end
      if (drive_track == null && gap_left == 0 && send_queue.size() > 0) begin
        drive_track = send_queue.pop_front();
        drive_beat = 0;
        gap_left = drive_track.idle_before;
      end
      drive_showing = 0;
      if (gap_left > 0) begin
        gap_left--;
        idle_ingress();
      end else if (drive_track != null) begin
        put_beat(drive_track, drive_beat);
        drive_showing = 1;
      end else begin
        idle_ingress();
      end
    end
    drive_taken = 0;
  end

  task automatic send(packet_track track);
    send_queue.push_back(track);
  endtask

  // Scoreboard
  packet_track expect_queue[$];
  bit          rx_active = 0;
  int          rx_beat = 0;
  bit          ignore_egress = 0;
  longint      quiet_since = 0;

  function automatic bit copy_equal(decap_copy a, decap_copy b);
    if (a.port != b.port || a.circuit != b.circuit || a.kind != b.kind || a.error != b.error) return 0;
    if (a.data.size() != b.data.size()) return 0;
    foreach (a.data[i]) if (a.data[i] != b.data[i]) return 0;
    return 1;
  endfunction

  // Two outcomes of one packet must part at a copy that both have, or be
  // the same, so that the copies received always tell which one came
  function automatic bit outcomes_separable(decap_result a, decap_result b);
    int shorter = (a.copies.size() < b.copies.size()) ? a.copies.size() : b.copies.size();
    for (int k = 0; k < shorter; k++) if (!copy_equal(a.copies[k], b.copies[k])) return 1;
    return a.copies.size() == b.copies.size();
  endfunction

  function automatic packet_track track_for(decap_packet p, string label, decap_model first,
                                            decap_model second = null, table_change change = null);
    packet_track track = new;
    track.packet = p;
    track.label = label;
    track.change = change;
    track.results.push_back(first.process(p));
    if (second != null) track.results.push_back(second.process(p));
    foreach (track.results[k]) begin
      track.alive.push_back(1);
      track.reasons.push_back("");
      if (track.results[k].unknown_entry)
        fail($sformatf("bench: %s reads %s, which was never written", label, track.results[k].unknown_what));
    end
    if (track.results.size() > 1 && !outcomes_separable(track.results[0], track.results[1]))
      fail($sformatf("bench: the outcomes of %s cannot be told apart", label));
    if (track.results.size() > 1 && (track.results[0].copies.size() == 0) != (track.results[1].copies.size() == 0))
      fail($sformatf("bench: %s has copies in only one outcome", label));
    return track;
  endfunction

  function automatic bit track_has_copies(packet_track track);
    return track.results[0].copies.size() > 0;
  endfunction

  function automatic void beat_taken(packet_track track, int b);
    taken_packets += (b == 0);
    if (b == 0) begin
      track.sop_cycle = cycle;
      track.sop_time = $realtime + core_period / 4.0;
      track.alone = expect_queue.size() == 0 && !rx_active && credit_mirror == CREDITS && !restart_high
                    && !ignore_egress;
      if (track.change != null) begin
        if (track.change.done_time >= 0.0 && track.sop_time > track.change.done_time) begin
          track.alive[0] = 0;
          track.reasons[0] = "taken after the write completed";
          track.change.late++;
        end else begin
          track.change.early++;
        end
      end
      if (track_has_copies(track)) begin
        if (expect_queue.size() == 0) quiet_since = cycle;
        expect_queue.push_back(track);
      end
    end else if (cycle != track.last_take + 1) begin
      track.consecutive = 0;
    end
    track.last_take = cycle;
  endfunction

  function automatic string compare_beat(decap_copy c, int beat);
    int length = c.data.size();
    int beats = (length + 63) / 64;
    bit last = beat == beats - 1;
    int valid = last ? length - 64 * beat : 64;
    if (beat >= beats) return $sformatf("copy to circuit %0d has %0d beats, got beat %0d", c.circuit, beats, beat);
    if (out_port !== c.port || out_circuit !== c.circuit || out_kind !== c.kind)
      return $sformatf("beat %0d: expected port %0d circuit %0d kind %0d, got port %0d circuit %0d kind %0d", beat,
                       c.port, c.circuit, c.kind, out_port, out_circuit, out_kind);
    if (out_sop !== (beat == 0) || out_eop !== last || out_bytes !== 7'(valid))
      return $sformatf("circuit %0d beat %0d of %0d: expected sop %0d eop %0d bytes %0d, got sop %b eop %b bytes %0d",
                       c.circuit, beat, beats, beat == 0, last, valid, out_sop, out_eop, out_bytes);
    if (out_error !== (last && c.error))
      return $sformatf("circuit %0d beat %0d: expected out_error %0d, got %b", c.circuit, beat, last && c.error,
                       out_error);
    for (int i = 0; i < 64; i++) begin
      byte unsigned expected = (i < valid) ? c.data[64 * beat + i] : 8'h00;
      if (out_data[8 * i +: 8] !== expected)
        return $sformatf("circuit %0d beat %0d byte %0d (copy byte %0d): expected %02h, got %02h", c.circuit, beat,
                         i, 64 * beat + i, expected, out_data[8 * i +: 8]);
    end
    return "";
  endfunction

  function automatic void finish_track(packet_track track);
    void'(expect_queue.pop_front());
    if (track.change == null) return;
    if (track.change.start_time < 0.0 || $realtime < track.change.start_time) begin
      if (!track.alive[0])
        fail($sformatf("%s (%s) ended before the write began, with the new entry", track.label, track.change.label));
    end else if (track.alive.size() > 1 && track.alive[1] && !track.alive[0]
                 && !(track.change.done_time >= 0.0 && track.sop_time > track.change.done_time)) begin
      track.change.early_new++;
    end
  endfunction

  function automatic void egress_sample();
    packet_track track;
    int survivors = 0;
    bit complete = 1;
    bit ended = 0;
    if (out_valid !== 1'b1) begin
      if (out_valid !== 1'b0 || out_sop !== 0 || out_eop !== 0 || out_bytes !== 0 || out_data !== '0
          || out_port !== 0 || out_circuit !== 0 || out_kind !== 0 || out_error !== 0)
        fail($sformatf("egress not zero while out_valid is %b", out_valid));
      if (expect_queue.size() > 0 && expect_queue[0].first_out >= 0 && credit_mirror == 0)
        expect_queue[0].credit_short++;
      return;
    end
    quiet_since = cycle;
    if (out_restart === 1'b1) begin
      fail("beat sent while out_restart is high");
      return;
    end
    if (ignore_egress) return;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected beat: sop %b port %0d circuit %0d kind %0d bytes %0d", out_sop, out_port,
                     out_circuit, out_kind, out_bytes));
      return;
    end

    track = expect_queue[0];
    if (track.copies_done == 0 && rx_beat == 0) track.latency = int'(cycle - 1 - track.sop_cycle);
    if (track.first_out < 0) track.first_out = cycle;
    else if (cycle > track.last_out + 1) track.idle_out += int'(cycle - track.last_out - 1);
    track.last_out = cycle;
    track.beats_out++;
    foreach (track.results[k]) begin
      if (!track.alive[k]) continue;
      if (track.copies_done >= track.results[k].copies.size()) begin
        track.alive[k] = 0;
        track.reasons[k] = $sformatf("has %0d copies, got one more", track.copies_done);
      end else begin
        string mismatch = compare_beat(track.results[k].copies[track.copies_done], rx_beat);
        if (mismatch != "") begin
          track.alive[k] = 0;
          track.reasons[k] = mismatch;
        end
      end
      survivors += track.alive[k];
    end

    if (survivors == 0) begin
      string why = "";
      foreach (track.reasons[k])
        if (track.reasons[k] != "") why = {why, $sformatf("%s%s: %s", why == "" ? "" : "; ",
                                                    track.results.size() > 1 ? (k == 0 ? "old" : "new") : "expected",
                                                    track.reasons[k])};
      fail($sformatf("%s, copy %0d: %s", track.label, track.copies_done, why));
      void'(expect_queue.pop_front());
      rx_active = 0;
      rx_beat = 0;
      return;
    end

    rx_active = 1;
    rx_beat++;
    if (out_eop === 1'b1) begin
      rx_active = 0;
      rx_beat = 0;
      track.copies_done++;
      foreach (track.results[k])
        if (track.alive[k]) begin
          if (track.copies_done == track.results[k].copies.size()) ended = 1;
          else complete = 0;
        end
      if (complete) finish_track(track);
      else if (ended) fail($sformatf("bench: %s has outcomes of different lengths left", track.label));
    end
  endfunction

  // Receiver, credits and restart
  always @(negedge clk) out_credit <= credit_next;

  function automatic void restart_sample();
    if (!core_judged) begin
      if (!rst_n && cycle >= rst_fall_cycle + RESTART_RISE + 1) core_judged = 1;
      else return;
    end
    if ($isunknown(out_restart) || $isunknown(in_ready) || $isunknown(out_valid))
      fail($sformatf("unknown control output: in_ready %b out_valid %b out_restart %b", in_ready, out_valid,
                     out_restart));
    if (cycle >= rst_fall_cycle + RESTART_RISE && (!rst_n || cycle <= rst_rise_cycle + RESTART_HOLD)
        && out_restart !== 1'b1)
      fail($sformatf("out_restart low %0d cycles after rst_n fell", cycle - rst_fall_cycle));
    if (rst_n && rst_rise_cycle >= 0 && cycle > rst_rise_cycle + RESTART_HOLD + RESTART_SLACK && out_restart !== 1'b0)
      fail($sformatf("out_restart still high %0d cycles after rst_n rose", cycle - rst_rise_cycle));
    if (!rst_n && cycle >= rst_fall_cycle + RESTART_RISE && in_ready !== 1'b0)
      fail("in_ready high while the core is in reset");

    if (out_restart === 1'b1 && !restart_high) begin
      restart_high = 1;
      restart_rises++;
      ignore_egress = 0;
      rx_active = 0;
      rx_beat = 0;
      credit_mirror = 0;
      credit_owed = 0;
      credit_held = 0;
      credit_returns.delete();
    end else if (out_restart === 1'b0 && restart_high) begin
      restart_high = 0;
      credit_owed = CREDITS;
    end
  endfunction

  function automatic void credit_sample();
    if (credit_hold && credit_release >= 0 && cycle >= credit_release) begin
      credit_hold = 0;
      credit_release = -1;
    end
    if (out_valid === 1'b1 && !restart_high) begin
      if (credit_mirror == 0) fail("beat sent without credit");
      else credit_mirror--;
      if (credit_hold) credit_held++;
      else credit_returns.push_back(cycle + rx_latency);
    end
    if (out_credit === 1'b1 && !restart_high && credit_mirror < CREDITS) credit_mirror++;

    while (credit_returns.size() > 0 && credit_returns[0] <= cycle) begin
      void'(credit_returns.pop_front());
      credit_owed++;
    end
    if (!credit_hold && credit_held > 0) begin
      if (credit_trickle == 0) begin
        credit_owed += credit_held;
        credit_held = 0;
      end else if (++trickle_count >= credit_trickle) begin
        trickle_count = 0;
        credit_owed++;
        credit_held--;
      end
    end

    credit_next = 0;
    if (!restart_high && credit_owed > 0) begin
      credit_owed--;
      credit_next = 1;
    end
  endfunction

  always @(core_sample) begin
    cycle++;
    sample_cycle = cycle;
    if (in_valid === 1'b1 && in_ready === 1'b1 && drive_showing && drive_track != null) begin
      drive_taken = 1;
      beat_taken(drive_track, drive_beat);
    end
    if (core_judged) egress_sample();
    restart_sample();
    credit_sample();
    if (expect_queue.size() > 0 && cycle - quiet_since > QUIET_LIMIT) begin
      fail($sformatf("watchdog: no egress beat for %0d cycles with %0d packets outstanding", QUIET_LIMIT,
                     expect_queue.size()));
      quiet_since = cycle;
    end
  end

  task automatic wait_idle(int quiet = 40);
    longint start = cycle;
    core_cycles(2);
    while (send_queue.size() > 0 || drive_track != null || expect_queue.size() > 0 || rx_active
           || cycle - quiet_since < quiet || credit_returns.size() > 0 || credit_owed > 0 || credit_held > 0
           || credit_next || out_credit || restart_high) begin
      core_cycles(1);
      if (cycle - start > 400000) begin
        fail($sformatf("watchdog: traffic did not drain, %0d packets outstanding", expect_queue.size()));
        expect_queue.delete();
        return;
      end
    end
  endtask

  // AHB-Lite master, one transfer at a time
  int   ahb_waits = 0;
  event ahb_address_taken;

  task automatic ahb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata, output bit error,
                            output bit [31:0] rdata, output real start_time, output real done_time,
                            input table_change change = null, input bit at_once = 0);
    int waits = 0;
    if (!at_once) @(negedge ahb_hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    do @(fabric_sample); while (ahb_hready !== 1'b1);
    start_time = $realtime + fabric_period / 4.0;
    if (change != null) change.start_time = start_time;
    ->ahb_address_taken;
    @(negedge ahb_hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 0;
    ahb_hwdata = write ? wdata : 32'($urandom);
    forever begin
      @(fabric_sample);
      if (ahb_hreadyout === 1'b1) break;
      if (++waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("watchdog: AHB-Lite transfer to %h waits over %0d cycles", address, AHB_WAIT_LIMIT));
        break;
      end
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    done_time = $realtime + fabric_period / 4.0;
    ahb_waits = waits;
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit error;
    bit [31:0] rdata;
    real start_time;
    real done_time;
    ahb_access(1, address, data, error, rdata, start_time, done_time);
    if (error) fail($sformatf("write of %h to %h got ERROR", data, address));
    else model.write_register(address, data);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] value);
    bit error;
    real start_time;
    real done_time;
    ahb_access(0, address, 0, error, value, start_time, done_time);
    if (error) fail($sformatf("read of %h got ERROR", address));
  endtask

  task automatic table_write(input int table_number, input int index, input bit [127:0] data,
                             input table_change change = null);
    bit error;
    bit [31:0] rdata;
    real start_time;
    real done_time;
    bit [31:0] command = {1'b1, 19'h0, 4'(table_number), 8'(index)};
    for (int w = 0; w < ((table_number < 4) ? 2 : 4); w++) reg_write(ADDR_TBL_DATA + 16'(4 * w), data[32 * w +: 32]);
    ahb_access(1, ADDR_TBL_COMMAND, command, error, rdata, start_time, done_time, change);
    if (error) fail($sformatf("table %0d entry %0d write got ERROR", table_number, index));
    else model.write_register(ADDR_TBL_COMMAND, command);
    if (change != null) change.done_time = done_time;
  endtask

  task automatic table_read(input int table_number, input int index, output bit [127:0] entry);
    bit [31:0] word;
    reg_write(ADDR_TBL_COMMAND, {1'b0, 19'h0, 4'(table_number), 8'(index)});
    for (int w = 0; w < 4; w++) begin
      reg_read(ADDR_TBL_DATA + 16'(4 * w), word);
      entry[32 * w +: 32] = word;
    end
  endtask

  task automatic table_check(input int table_number, input int index);
    bit [127:0] entry;
    bit [127:0] expected = model.tables[table_number][index];
    table_read(table_number, index, entry);
    if (table_number < 4) expected[127:64] = '0;
    if (entry !== expected)
      fail($sformatf("table %0d entry %0d reads %h, expected %h", table_number, index, entry, expected));
  endtask

  // Configuration
  localparam bit [63:0] LOCATOR_PREFIX = 64'h2001_0db8_0000_0001;
  localparam bit [7:0]  PASS_PORT = 8'hA5;

  int configured_circuits [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22,
                                  23, 24, 40, 128, 130, 200, 255};

  function automatic bit [127:0] rewrite(bit valid, int port, int op, bit [31:0] tag);
    return {64'h0, valid, 15'h0, 8'(port), 6'h0, 2'(op), tag};
  endfunction

  function automatic bit [127:0] standard_rewrite(int circuit);
    return rewrite(1, 8'(circuit * 7 + 1), circuit % 4, {16'h8100, 4'(circuit), 12'(circuit * 37)});
  endfunction

  function automatic bit [63:0] sid_entry(bit [31:0] func, int behavior, int target);
    return {1'b1, 3'd0, func, 2'(behavior), 8'(target), 18'h0};
  endfunction

  function automatic bit [255:0] bitmap(int members[$]);
    bit [255:0] map = '0;
    foreach (members[i]) map[members[i]] = 1'b1;
    return map;
  endfunction

  task automatic write_bitmap(int low_table, int index, bit [255:0] map);
    table_write(low_table, index, map[127:0]);
    table_write(low_table + 1, index, map[255:128]);
  endtask

  task automatic write_sid(int way, bit [31:0] func, int behavior, int target);
    table_write(way, decap_model::sid_index(way, 3'd0, func), {64'h0, sid_entry(func, behavior, target)});
  endtask

  task automatic write_locator();
    bit [15:0] base = ADDR_LOCATOR;
    reg_write(base, LOCATOR_PREFIX[63:32]);
    reg_write(base + 16'd4, LOCATOR_PREFIX[31:0]);
    reg_write(base + 16'd8, 32'h0);
    reg_write(base + 16'd12, 32'h0);
    reg_write(base + 16'd16, {16'h0, 8'd64, 7'h0, 1'b1});
    reg_write(base + 16'd20, {4'h0, 4'd8, 1'b0, 7'd80, 2'b0, 6'd16, 1'b0, 7'd64});
  endtask

  task automatic configure();
    bit [31:0] value;
    reg_write(ADDR_CONTROL, {15'h0, 1'b1, 8'h0, PASS_PORT});
    do reg_read(ADDR_CONTROL, value); while (value[16] === 1'b1 && errors == 0);
    model.clear_running = 0;
    write_locator();
    write_sid(0, 'h0001, 0, 3);
    write_sid(1, 'h0002, 0, 9);
    write_sid(2, 'h0003, 1, 1);
    write_sid(3, 'h0004, 1, 2);
    write_sid(0, 'h0005, 1, 5);
    write_sid(1, 'h0006, 1, 3);
    write_sid(2, 'h000C, 0, 12);
    write_sid(3, 'h0010, 0, 40);
    write_sid(0, 'h0020, 0, 20);
    write_bitmap(4, 1, bitmap('{0, 3, 9, 17, 40, 128, 200, 255}));
    write_bitmap(4, 2, bitmap('{3, 9}));
    write_bitmap(4, 3, bitmap('{5, 6, 7, 8, 10, 11, 12, 13, 14, 15, 16, 18}));
    write_bitmap(4, 5, bitmap('{20, 21, 22}));
    write_bitmap(6, 0, '0);
    write_bitmap(6, 1, bitmap('{9, 40}));
    write_bitmap(6, 2, bitmap('{0, 128, 255}));
    foreach (configured_circuits[i]) table_write(8, configured_circuits[i], standard_rewrite(configured_circuits[i]));
    note("configuration written");
  endtask

  // Packets
  function automatic bit [127:0] sid_address(bit [15:0] func, bit [7:0] argument = 8'h00);
    return {LOCATOR_PREFIX, func, argument, 8'($urandom), 32'($urandom)};
  endfunction

  // Extension headers of the given lengths, hop-by-hop first, then
  // destination options and SRHs (type 4, Segments Left 0) in turn
  function automatic decap_packet build(bit [127:0] destination, int headers[$], int inner_length);
    decap_packet p = new;
    int chain = 0;
    int kinds[$];
    foreach (headers[i]) begin
      chain += headers[i];
      kinds.push_back((i == 0) ? 0 : ((i % 2 == 1) ? 60 : 43));
    end
    p.data.push_back({4'd6, 4'($urandom)});
    for (int i = 0; i < 3; i++) p.data.push_back(8'($urandom));
    p.data.push_back(8'((chain + inner_length) >> 8));
    p.data.push_back(8'(chain + inner_length));
    p.data.push_back(kinds.size() > 0 ? 8'(kinds[0]) : 8'd143);
    p.data.push_back(8'd64);
    for (int i = 0; i < 16; i++) p.data.push_back(8'($urandom));
    for (int i = 0; i < 16; i++) p.data.push_back(destination[127 - 8 * i -: 8]);
    foreach (headers[i]) begin
      p.data.push_back((i + 1 < headers.size()) ? 8'(kinds[i + 1]) : 8'd143);
      p.data.push_back(8'(headers[i] / 8 - 1));
      p.data.push_back((kinds[i] == 43) ? 8'd4 : 8'($urandom));
      p.data.push_back((kinds[i] == 43) ? 8'd0 : 8'($urandom));
      for (int j = 4; j < headers[i]; j++) p.data.push_back(8'($urandom));
    end
    for (int i = 0; i < inner_length; i++) p.data.push_back(8'($urandom));
    return p;
  endfunction

  function automatic decap_packet sid_packet(bit [15:0] func, int inner_length, int headers[$] = {},
                                             bit [7:0] argument = 8'h00);
    return build(sid_address(func, argument), headers, inner_length);
  endfunction

  function automatic void set_payload(decap_packet p, int payload);
    p.data[4] = 8'(payload >> 8);
    p.data[5] = 8'(payload);
  endfunction

  function automatic void resize(decap_packet p, int length);
    while (p.data.size() > length) void'(p.data.pop_back());
    while (p.data.size() < length) p.data.push_back(8'($urandom));
  endfunction

  // Chains that put the inner frame at the given byte
  function automatic void offset_chain(int offset, ref int headers[$]);
    headers.delete();
    case (offset)
      40: ;
      64: headers.push_back(24);
      88: for (int i = 0; i < 6; i++) headers.push_back(8);
      136: begin
        headers.push_back(48);
        headers.push_back(48);
      end
      default: headers.push_back(offset - 40);
    endcase
  endfunction

  task automatic send_packet(decap_packet p, string label, int idle_before = 0);
    packet_track track = track_for(p, label, model);
    track.idle_before = idle_before;
    send(track);
  endtask

  // Core reset
  // The driver drops its packet before rst_n falls. The receiver drops every
  // open frame when out_restart rises, so the expected copies go with it.
  real rst_rise_time = 0.0;

  task automatic core_reset(int length);
    @(core_sample);
    reset_request = 1;
    @(negedge clk);
    rst_n = 0;
    rst_fall_cycle = cycle + 1;
    expect_queue.delete();
    rx_active = 0;
    rx_beat = 0;
    ignore_egress = 1;
    model.core_reset();
    if (length > 1) core_cycles(length - 1);
    @(core_sample);
    reset_request = 0;
    @(negedge clk);
    rst_n = 1;
    rst_rise_cycle = cycle + 1;
    rst_rise_time = $realtime;
  endtask

  task automatic wait_core_ready();
    fabric_cycles(CORE_READY_HCLK + 1);
    write_locator();
    reg_write(ADDR_CONTROL, {24'h0, PASS_PORT});
  endtask

  // Case 1: first-copy latency
  string latency_labels [3] = '{"minimum End.DX2, 40 + 60 bytes in two beats",
                                "End.DT2M, mask 2 prunes circuits 0, 128 and 255",
                                "End.DX2 after six extension headers"};

  function automatic decap_packet latency_packet(int which);
    int six[$] = '{8, 8, 8, 8, 8, 8};
    case (which)
      0: return sid_packet('h0001, 60);
      1: return sid_packet('h0003, 60, {}, 8'h02);
      default: return sid_packet('h0001, 60, six);
    endcase
  endfunction

  task automatic latency_case();
    int worst [3];
    configure();
    wait_idle();
    note("latency: each packet alone with every credit, once through each header engine");
    for (int which = 0; which < 3; which++) begin
      string each = "";
      worst[which] = -1;
      for (int engine = 0; engine < HEADER_ENGINES; engine++) begin
        packet_track track;
        wait_idle(20);
        wait (credit_mirror == CREDITS);
        if (crowded_latency) send_packet(sid_packet('h0003, 600), "flood in the way");
        track = track_for(latency_packet(which), latency_labels[which], model);
        send(track);
        wait_idle(20);
        if (!track.alone || !track.consecutive || track.latency < 0) begin
          fail($sformatf("bench: %s could not be timed (alone %0d, beats back to back %0d)", track.label,
                         track.alone, track.consecutive));
          continue;
        end
        each = {each, $sformatf(" %0d", track.latency)};
        if (track.latency > worst[which]) worst[which] = track.latency;
      end
      $display("LATENCY %s %s: %0d cycles (each engine:%s)", revision, latency_labels[which], worst[which], each);
      if (worst[which] > LATENCY_LIMIT)
        fail($sformatf("%s left %0d cycles after its first beat (limit %0d)", latency_labels[which], worst[which],
                       LATENCY_LIMIT));
    end
  endtask

  // Case 2: table writes against copies in flight
  // Each change is written while traffic that reads the entry streams, and
  // every packet is checked against the outcome with the old entry and with
  // the new one. The traffic goes on until 12 packets have been taken after
  // the write completed, or 300 have been sent, after which an access that
  // never became urgent still finds its SRAM free.
  localparam int CHANGE_LEAD = 6;
  localparam int CHANGE_TAIL = 12;
  localparam int CHANGE_AHEAD = 4;
  localparam int CHANGE_LIMIT = 300;

  function automatic decap_packet change_traffic(int table_number, int n);
    case (table_number)
      8: return (n % 3 == 2) ? sid_packet('h000C, 16 + $urandom_range(150))
                             : sid_packet('h0006, 16 + $urandom_range(44));
      4: return (n % 3 == 2) ? sid_packet('h0001, 60 + $urandom_range(100))
                             : sid_packet('h0005, 60 + $urandom_range(300));
      default: return (n % 3 == 2) ? sid_packet('h0003, 16 + $urandom_range(100))
                                   : sid_packet('h0020, 60 + $urandom_range(240));
    endcase
  endfunction

  task automatic change_in_traffic(int table_number, int index, bit [127:0] value, string label);
    table_change change = new;
    decap_model old_model = new model;
    decap_model new_model = new model;
    int urgent_start = urgent_grants;
    int held_start = held_grants;
    int posted = 0;
    int taken_start = taken_packets;
    change.label = label;
    new_model.tables[table_number][index] = (table_number < 4) ? {64'h0, value[63:0]} : value;
    new_model.table_known[table_number][index] = 1;
    fork
      begin
        while ((change.done_time < 0.0 || change.late < CHANGE_TAIL) && posted < CHANGE_LIMIT) begin
          if (send_queue.size() < CHANGE_AHEAD) begin
            send(track_for(change_traffic(table_number, posted), $sformatf("packet %0d across %s", posted, label),
                           old_model, new_model, change));
            posted++;
          end else begin
            core_cycles(1);
          end
        end
      end
      begin
        wait (taken_packets >= taken_start + CHANGE_LEAD);
        table_write(table_number, index, value, change);
        table_check(table_number, index);
      end
    join
    wait_idle();
    model.packets = new_model.packets;
    $display("ORDERING %s %s: %0d packets taken before the write completed (%0d of them with the new entry), %0d after%s",
             revision, label, change.early, change.early_new, change.late,
             (table_number == 8) ? $sformatf(", %0d urgent rewrite table accesses, %0d of them holding the read stage",
                                             urgent_grants - urgent_start, held_grants - held_start) : "");
  endtask

  task automatic ordering_case();
    bit [127:0] rewrites [4];

    // Port, operation and tag all change, and a tag shows on both sides
    // where it can, so that a mix of two entries matches neither
    rewrites[0] = rewrite(1, 90, OP_TRANSLATE, 32'h88A8_0123);
    rewrites[1] = rewrite(1, 91, OP_PUSH, 32'h8100_0ABC);
    rewrites[2] = rewrite(1, 92, OP_POP, 32'h5A5A_5A5A);
    rewrites[3] = rewrite(1, 93, OP_PUSH, 32'h9100_0FED);
    configure();
    if (preloaded_change) begin
      table_write(8, 12, rewrites[0]);
      model.tables[8][12] = standard_rewrite(12);
    end
    wait_idle();
    urgent_grants = 0;
    held_grants = 0;

    note("ordering: rewrite entry 12 in one-beat floods to 12 circuits");
    foreach (rewrites[i])
      change_in_traffic(8, 12, rewrites[i], $sformatf("rewrite 12, change %0d", i + 1));
    if (urgent_grants == 0) fail("bench: no rewrite table access became urgent in the one-beat floods");
    if (READ_STAGES && held_grants == 0) fail("bench: no urgent rewrite table access held a token in the read stage");

    note("ordering: SID entry of function 0x20 in mid-traffic");
    change_in_traffic(0, decap_model::sid_index(0, 3'd0, 'h0020), {64'h0, sid_entry('h0020, 1, 2)},
                      "SID 0x20, DX2 20 to DT2M bd 2");
    change_in_traffic(0, decap_model::sid_index(0, 3'd0, 'h0020), {64'h0, sid_entry('h0020, 0, 21)},
                      "SID 0x20, DT2M bd 2 to DX2 21");

    note("ordering: flood bitmap of bridge domain 5, low half, in mid-traffic");
    change_in_traffic(4, 5, bitmap('{21, 23, 24}), "flood bd 5, 20 21 22 to 21 23 24");
    change_in_traffic(4, 5, bitmap('{20, 24}), "flood bd 5, 21 23 24 to 20 24");
  endtask

  // Case 3: core reset in mid-traffic
  function automatic bit stages_full();
    if (READ_STAGES) return stage_read && stage_entry && stage_next;
    return stage_next && stage_copy;
  endfunction

  task automatic reset_case();
    int lengths [6] = '{1, 2, 3, 5, 17, 64};
    int offsets [6] = '{0, 1, 4, 9, 2, 15};
    int hit = 0;
    int rises;
    configure();
    wait_idle();
    reset_stages.delete();
    note("core reset: long floods in flight, reset once the copy stages are full");
    for (int r = 0; r < 6; r++) begin
      longint deadline;
      bit [3:0] stages;
      for (int i = 0; i < 24; i++) begin
        if (i % 4 == 3) send_packet(sid_packet('h0001, 200 + $urandom_range(100)), "DX2 before reset");
        else send_packet(sid_packet('h0003, 400 + $urandom_range(300)), "flood before reset");
      end
      deadline = cycle + 3000;
      if (reset_when_idle) wait_idle();
      else while (!stages_full() && cycle < deadline) core_cycles(1);
      core_cycles(offsets[r]);
      rises = restart_rises;
      core_reset(lengths[r]);
      wait_core_ready();
      wait (!restart_high);
      if (restart_rises == rises) fail($sformatf("reset %0d: out_restart did not rise", r + 1));
      stages = (reset_stages.size() > r) ? reset_stages[r] : 4'h0;
      if (READ_STAGES ? (stages[3] && stages[2]) : (stages[1] && stages[0])) hit++;
      $display("RESET %s reset %0d of %0d cycles: tokens in read %0d, entry %0d, next %0d, copy %0d", revision,
               r + 1, lengths[r], stages[3], stages[2], stages[1], stages[0]);

      // A token left in a stage would send a copy that nothing expects
      for (int i = 0; i < 16; i++) begin
        case (i % 4)
          0: send_packet(sid_packet('h0001, 60 + $urandom_range(200)), "DX2 after reset");
          1: send_packet(sid_packet('h0003, 16 + $urandom_range(300), {}, 8'h01), "flood after reset");
          2: send_packet(sid_packet('h0004, 100 + $urandom_range(600), '{24}), "DT2M after reset");
          default: send_packet(build({8'h5A, 120'($urandom)}, {}, 90), "pass-through after reset");
        endcase
      end
      wait_idle(500);
    end
    if (reset_stages.size() != 6) fail($sformatf("bench: %0d core resets seen by the probe, 6 made", reset_stages.size()));
    if (hit == 0)
      fail($sformatf("bench: no core reset met tokens in the %s stages", READ_STAGES ? "read and entry" : "next and copy"));
  endtask

  // Case 4: stray odd-bank writes (C0's mutant 12)
  int stray_start;
  int stray_partner_start;
  int stray_full_start;

  function automatic void stray_mark();
    stray_start = stray_cycles;
    stray_partner_start = partner_stray;
    stray_full_start = full_stray;
    window_use = 0;
  endfunction

  function automatic void stray_report(string scenario);
    $display("STRAY %s %s: %0d stray cycles (%0d with 253 or more beats in use), %0d pair reads whose unused second beat held a stray write, largest use %0d beats",
             revision, scenario, stray_cycles - stray_start, full_stray - stray_full_start,
             partner_stray - stray_partner_start, window_use);
  endfunction

  // An even number of beats written since reset leaves the pointer even
  task automatic make_pointer_odd();
    if (model.buffer_beats % 2 == 0) send_packet(sid_packet('h0002, 20), "one beat to make the pointer odd");
    wait_idle();
  endtask

  // Idle cycles before each packet, so that every copy of the one before
  // has read its last pair while the next beat is still unwritten
  localparam int TAIL_IDLE = 60;

  task automatic stray_tails();
    int offsets [5] = '{40, 64, 88, 104, 136};
    int lengths [12] = '{16, 20, 23, 60, 61, 64, 100, 124, 127, 128, 129, 191};
    int headers[$];
    stray_mark();
    foreach (offsets[o])
      foreach (lengths[n]) begin
        offset_chain(offsets[o], headers);
        send_packet(sid_packet('h0003, lengths[n], headers), $sformatf("flood at %0d of %0d bytes", offsets[o],
                                                                       lengths[n]), TAIL_IDLE);
        send_packet(sid_packet('h0001, lengths[n], headers), $sformatf("DX2 at %0d of %0d bytes", offsets[o],
                                                                       lengths[n]), TAIL_IDLE);
        send_packet(build({8'h5A, 120'($urandom)}, headers, lengths[n]), "pass-through", TAIL_IDLE);
      end
    wait_idle();
    stray_report("last beat, then a pair read");
  endtask

  task automatic stray_gaps();
    stray_mark();
    for (int i = 0; i < 24; i++) begin
      packet_track track = track_for((i % 2 == 0) ? sid_packet('h0003, 500 + $urandom_range(900))
                                                  : sid_packet('h0001, 300 + $urandom_range(1200)),
                                     "packet with ingress gaps", model);
      for (int b = 0; b < track.packet.beats(); b++)
        track.gaps.push_back(($urandom_range(99) < 30) ? $urandom_range(8, 1) : 0);
      send(track);
    end
    wait_idle();
    stray_report("ingress gaps in mid-packet");
  endtask

  task automatic stray_resets();
    stray_mark();
    for (int r = 0; r < 4; r++) begin
      int stray_beat;
      make_pointer_odd();
      stray_beat = model.buffer_beats % 256;
      core_cycles(20);
      core_reset(1 + r);
      wait_core_ready();
      wait (!restart_high);

      // Up to the beat before the stray one, then floods that read it as a tail partner
      while (model.buffer_beats + 4 < stray_beat) send_packet(sid_packet('h0002, 200), "filler after reset");
      while (model.buffer_beats + 1 < stray_beat) send_packet(sid_packet('h0002, 16), "one beat after reset");
      send_packet(sid_packet('h0003, 16), "flood ending before the stray beat", 8);
      send_packet(sid_packet('h0003, 100), "flood over the stray beat", 8);
      wait_idle();
    end

    // A reset while a packet waits in a gap with the pointer odd
    for (int r = 0; r < 3; r++) begin
      packet_track track;
      make_pointer_odd();
      track = track_for(sid_packet('h0003, 700), "cut by a reset in a gap", model);
      for (int b = 0; b < track.packet.beats(); b++) track.gaps.push_back((b == 2 + 2 * r) ? 200 : 0);
      send(track);
      wait (drive_track == track && gap_left > 100);
      core_reset(2);
      wait_core_ready();
      wait (!restart_high);
      for (int i = 0; i < 8; i++) send_packet(sid_packet('h0003, 100 + 64 * i), "flood after the cut");
      wait_idle();
    end
    stray_report("core resets with the pointer odd");
  endtask

  task automatic stray_full();
    int sizes [4] = '{2900, 2964, 3300, 4100};
    stray_mark();
    foreach (sizes[s]) begin
      credit_hold = 1;
      for (int i = 0; i < 20; i++) send_packet(sid_packet((i % 2) ? 'h0001 : 'h0003, sizes[s] + 64 * (i % 3)),
                                               $sformatf("packet of about %0d bytes, credits held", sizes[s]));
      core_cycles(1500);

      // Held credits come back at once or one every six cycles, so that the
      // ingress also presses against the limit while the buffer drains
      credit_trickle = (s % 2) ? 6 : 0;
      credit_hold = 0;
      wait_idle();
      credit_trickle = 0;
    end
    stray_report("buffer nearly full");
  endtask

  task automatic stray_lengths();
    decap_packet p;
    stray_mark();
    for (int i = 0; i < 6; i++) begin
      p = sid_packet('h0003, 150 + 40 * i);
      set_payload(p, p.data.size() - 40 + 200);
      send_packet(p, "shortened flood", TAIL_IDLE);
      p = sid_packet('h0003, 150 + 40 * i);
      resize(p, p.data.size() + 130 + 17 * i);
      send_packet(p, "capped flood", TAIL_IDLE);
      p = sid_packet('h0003, 200 + 30 * i);
      resize(p, 64 * ((p.data.size() + 63) / 64));
      p.open_end = 1;
      send_packet(p, "flood closed by a start beat", TAIL_IDLE);
      send_packet(sid_packet('h0002, 60), "closing packet", TAIL_IDLE);
      p = sid_packet('h0003, 300);
      set_payload(p, MAX_PAYLOAD + 1 + i);
      send_packet(p, "dropped at beat 0", TAIL_IDLE);
      send_packet(sid_packet('h0003, 16 + 20 * i), "flood after the drop");
    end
    wait_idle();
    stray_report("length errors");
  endtask

  task automatic stray_case();
    configure();
    wait_idle();
    note("stray writes: reads of rows that a stray odd-bank write can reach");
    if (!skip_stray) begin
      stray_tails();
      stray_gaps();
      stray_lengths();
      stray_full();
      stray_resets();
    end
    if (stray_cycles == 0 || partner_stray == 0)
      fail($sformatf("bench: the stray cases read no row that a stray write had reached (%0d stray cycles)",
                     stray_cycles));
    if (largest_use < 253) fail($sformatf("bench: the buffer held at most %0d beats", largest_use));
  endtask

  // Set-up and records for cases 5 to 10
  task automatic write_free_sid(bit [31:0] func, int behavior, int target);
    for (int way = 0; way < 4; way++)
      if (model.tables[way][decap_model::sid_index(way, 3'd0, func)][63] == 1'b0) begin
        write_sid(way, func, behavior, target);
        return;
      end
    fail($sformatf("bench: no free SID way for function %h", func));
  endtask

  function automatic string stage_text(bit valid, bit [7:0] circuit, bit free);
    if (!valid) return "empty";
    return $sformatf("circuit %0d, %s", circuit, free ? "free to move" : "held");
  endfunction

  function automatic int find_grant(int start, bit write, int index);
    for (int g = start; g < table_grants.size(); g++)
      if (table_grants[g].write == write && table_grants[g].index == 8'(index)) return g;
    return -1;
  endfunction

  // Case 5: urgent rewrite table write against a token leaving the read stage (D0 only)
  // Credits are held until the stages are full of one-beat End.DX2 tokens for
  // circuit 12, and come back so that the flow resumes around the cycle in
  // which the write turns urgent. The grant's record tells how many copies
  // read the table before it, so every packet's entry is known exactly.
  localparam int URGENT_CIRCUIT = 12;
  localparam int URGENT_AFTER = 16;
  localparam int URGENT_PACKETS = 60;

  // A credit sent in cycle k lets a beat go in cycle k + 3: out_credit
  // changes at the next falling edge, then credit_in and the count register it.
  localparam int CREDIT_TO_ISSUE = 3;

  task automatic urgent_write_case();
    int offsets [6] = '{-6, -3, -1, 0, 1, 3};
    int hits = 0;
    if (!READ_STAGES) begin
      fail("bench: the urgent_write case needs the read stage of D0");
      return;
    end
    configure();
    wait_idle();
    note("urgent write: rewrite entry 12 written as its tokens leave the read stage");
    foreach (offsets[a]) begin
      table_change change = new;
      decap_model old_model = new model;
      decap_model new_model = new model;
      bit [127:0] value = rewrite(1, 110 + a, (a + 1) % 4, {16'h8100, 16'(16'h0A00 + a)});
      packet_track tracks[$];
      int offset = late_credits ? offsets[a] + 7 : offsets[a];
      int reads_start;
      int grants_start;
      int requests_start;
      int g;
      int first_new;
      longint deadline;
      grant_record grant;
      bit hit;

      change.label = $sformatf("rewrite %0d, urgent write %0d", URGENT_CIRCUIT, a + 1);
      new_model.tables[8][URGENT_CIRCUIT] = value;
      new_model.table_known[8][URGENT_CIRCUIT] = 1;
      reads_start = table_reads[URGENT_CIRCUIT];
      credit_hold = 1;
      for (int i = 0; i < URGENT_PACKETS; i++) begin
        packet_track track = track_for(sid_packet('h000C, 16 + $urandom_range(8)),
                                       $sformatf("one-beat End.DX2 %0d across %s", i, change.label), old_model,
                                       new_model, change);
        tracks.push_back(track);
        send(track);
      end
      deadline = cycle + 3000;
      while (!(credit_mirror == 0 && stage_read && stage_entry && stage_next) && cycle < deadline) core_cycles(1);
      core_cycles(20);

      grants_start = table_grants.size();
      requests_start = table_requests;
      fork
        table_write(8, URGENT_CIRCUIT, value, change);
        begin
          wait (table_requests > requests_start);
          credit_release = request_cycle + URGENT_AFTER - CREDIT_TO_ISSUE + offset;
        end
      join
      if (credit_hold) begin
        fail($sformatf("bench: %s: credits still held after the write", change.label));
        credit_hold = 0;
      end
      wait_idle();
      model = new_model;

      g = find_grant(grants_start, 1, URGENT_CIRCUIT);
      if (g < 0) begin
        fail($sformatf("bench: %s: the probe saw no grant", change.label));
        continue;
      end
      grant = table_grants[g];
      first_new = grant.reads_before - reads_start;
      hit = grant.urgent && grant.read_valid && grant.read_copy && grant.read_circuit == URGENT_CIRCUIT
            && grant.fetch_free && grant.fetch_valid && grant.fetch_circuit == URGENT_CIRCUIT;
      hits += hit;
      $display("URGENT %s write %0d, credits back at request + %0d: granted%s in cycle %0d (request + %0d), read stage %s, entry stage %s; %0d copies read the table first%s",
               revision, a + 1, URGENT_AFTER - CREDIT_TO_ISSUE + offset, grant.urgent ? " urgent" : "", grant.cycle,
               grant.cycle - request_cycle, stage_text(grant.read_valid, grant.read_circuit, grant.fetch_free),
               stage_text(grant.fetch_valid, grant.fetch_circuit, grant.next_take || !grant.next_valid), first_new,
               hit ? $sformatf(", so packet %0d was held and packet %0d ahead of it", first_new, first_new - 1) : "");

      // Tokens never pass one another, so the grant splits the packets in order
      foreach (tracks[i]) begin
        int expected = (i < first_new) ? 0 : 1;
        if (!tracks[i].alive[expected])
          fail($sformatf("%s: %s the %s entry, expected the %s one (%0d copies read the table before the grant)",
                         tracks[i].label, (i == first_new && hit) ? "in the read stage at the grant, left with" :
                         (i == first_new - 1 && hit) ? "in the entry stage at the grant, left with" : "left with",
                         expected ? "old" : "new", expected ? "new" : "old", first_new));
      end
    end
    $display("URGENT %s: %0d of %0d urgent writes to circuit %0d came in the cycle in which a token for it would leave the read stage, with another in the entry stage",
             revision, hits, $size(offsets), URGENT_CIRCUIT);
    if (hits == 0)
      fail("bench: no urgent write met a token for its circuit leaving the read stage with another in the entry stage");
  endtask

  // Case 6: urgent read-back while the entry stage is held by a long copy
  // A flood of 139 beats to circuits 3 and 9 sends its second copy from the
  // buffer while the floods behind it wait, so the entry stage (D0) or the
  // next-copy stage (C0) holds a token throughout.
  task automatic urgent_read_case();
    int circuits [4] = '{200, 40, 0, 255};
    int stalled = 0;
    configure();
    wait_idle();
    note("urgent read-back: rewrite entries read while a long copy holds the stages");
    foreach (circuits[r]) begin
      string label = $sformatf("flood behind the read-back of rewrite %0d", circuits[r]);
      int grants_start;
      int g;
      longint deadline;
      grant_record grant;
      bit held;
      send_packet(sid_packet('h0004, 8800), "long flood to circuits 3 and 9");
      for (int i = 0; i < 8; i++) send_packet(sid_packet('h0006, 16 + $urandom_range(100)), label);
      deadline = cycle + 4000;
      if (idle_readback) wait_idle();
      else while (!((READ_STAGES ? entry_held && read_blocks : next_held && find_blocks) && stage_copy)
                  && cycle < deadline) core_cycles(1);
      grants_start = table_grants.size();
      table_check(8, circuits[r]);
      g = find_grant(grants_start, 0, circuits[r]);
      if (g < 0) begin
        fail($sformatf("bench: the probe saw no grant for the read-back of rewrite %0d", circuits[r]));
        wait_idle();
        continue;
      end
      grant = table_grants[g];
      held = grant.urgent && grant.copy_valid && (READ_STAGES ? grant.fetch_valid && !grant.fetch_free
                                                              : grant.next_valid && !grant.next_take);
      stalled += held;
      $display("READBACK %s rewrite %0d: granted%s in cycle %0d, read stage %s, entry stage %s, next stage %s, copy %s",
               revision, circuits[r], grant.urgent ? " urgent" : "", grant.cycle,
               stage_text(grant.read_valid, grant.read_circuit, grant.fetch_free),
               stage_text(grant.fetch_valid, grant.fetch_circuit, grant.next_take || !grant.next_valid),
               grant.next_valid ? (grant.next_take ? "moving" : "held") : "empty",
               grant.copy_valid ? "in progress" : "idle");
      wait_idle();
    end
    $display("READBACK %s: %0d of %0d urgent read-backs came while the %s stage was held behind a copy", revision,
             stalled, $size(circuits), READ_STAGES ? "entry" : "next-copy");
    if (stalled == 0)
      fail($sformatf("bench: no urgent read-back came while the %s stage was held", READ_STAGES ? "entry" : "next-copy"));
  endtask

  // Case 7: AHB-Lite accesses across a core reset with the stages full
  // One read of ID is in flight at each reset, and new reads follow from
  // the first fabric cycle after rst_n rises. The fabric learns of the reset
  // through two synchronizer flops and two plain ones, and of the
  // acknowledge through two, and the slave takes the reset first when both
  // arrive at one edge. So a read acknowledged less than a fabric cycle
  // before rst_n fell may end either way, and those are listed. A read that
  // starts five fabric cycles after rst_n fell must get ERROR at once.
  localparam int CORE_AVAILABLE_HCLK = 24;
  localparam int FABRIC_RESET_SEEN = 5;

  real rst_fall_time = 0.0;

  always @(negedge rst_n) rst_fall_time = $realtime;

  task automatic reset_access_case();
    real delays [$];
    int lengths [5] = '{2, 5, 1, 17, 3};
    int acked_ok = 0;
    int refused = 0;
    int close_error = 0;
    int close_ok = 0;
    int early_error = 0;
    int early_ok = 0;
    int full_hits = 0;
    for (real d = 0.0; d <= 16.0; d += 1.0) delays.push_back(d);
    configure();
    wait_idle();
    reset_stages.delete();
    reset_ack_rises.delete();
    note("reset access: reads of ID across core resets with the copy stages full");
    foreach (delays[r]) begin
      bit flight_error;
      bit [31:0] flight_data;
      bit error;
      bit [31:0] rdata;
      real start_time;
      real done_time;
      int acks_before;
      real margin;
      int length = lengths[r % $size(lengths)];
      string acked;
      bit [3:0] stages;
      longint deadline;
      real first_ok = -1.0;
      int errors_after = 0;

      for (int i = 0; i < 24; i++) begin
        if (i % 4 == 3) send_packet(sid_packet('h0001, 200 + $urandom_range(100)), "DX2 before reset");
        else send_packet(sid_packet('h0003, 400 + $urandom_range(300)), "flood before reset");
      end
      deadline = cycle + 3000;
      while (!stages_full() && cycle < deadline) core_cycles(1);
      acks_before = ack_rises;
      fork
        ahb_access(0, ADDR_ID, 0, flight_error, flight_data, start_time, done_time);
        begin
          @(ahb_address_taken);
          #(delays[r]);
          core_reset(length);
        end
      join

      // Acknowledged a fabric cycle before rst_n fell, closer to it, or not at all
      margin = rst_fall_time - ack_time;
      if (reset_ack_rises.size() <= r || reset_ack_rises[r] <= acks_before) begin
        acked = "not acknowledged";
        refused++;
        if (!flight_error)
          fail($sformatf("reset %0d: read of ID that the core had not acknowledged before its reset ended in OKAY with %h",
                         r + 1, flight_data));
      end else if (margin >= fabric_period) begin
        acked = $sformatf("acknowledged %.2f ns before rst_n fell", margin);
        acked_ok++;
        if (flight_error || flight_data !== ID_VALUE)
          fail($sformatf("reset %0d: read of ID acknowledged by the core %.2f ns before rst_n fell ended in %s", r + 1,
                         margin, flight_error ? "ERROR" : $sformatf("OKAY with %h", flight_data)));
      end else begin
        acked = $sformatf("acknowledged %.2f ns %s rst_n fell, within a fabric cycle", (margin < 0.0) ? -margin : margin,
                          (margin < 0.0) ? "after" : "before");
        close_error += flight_error;
        close_ok += !flight_error;
        if (!flight_error && flight_data !== ID_VALUE)
          fail($sformatf("reset %0d: read of ID across the reset returned %h", r + 1, flight_data));
      end

      // New reads from the first fabric cycles after rst_n rose
      if (late_access) fabric_cycles(CORE_AVAILABLE_HCLK + 2);
      while ($realtime - rst_rise_time < (CORE_AVAILABLE_HCLK + 6) * fabric_period) begin
        real offset;
        real since_fall;
        ahb_access(0, ADDR_ID, 0, error, rdata, start_time, done_time);
        offset = (start_time - rst_rise_time) / fabric_period;
        since_fall = (start_time - rst_fall_time) / fabric_period;
        if (!error && rdata !== ID_VALUE)
          fail($sformatf("reset %0d: read of ID %.1f fabric cycles after rst_n rose returned %h", r + 1, offset, rdata));
        else if (error && offset >= CORE_AVAILABLE_HCLK)
          fail($sformatf("reset %0d: read of ID %.1f fabric cycles after rst_n rose got ERROR", r + 1, offset));
        else if (error && since_fall >= FABRIC_RESET_SEEN && ahb_waits > 1)
          fail($sformatf("reset %0d: read of ID %.1f fabric cycles after rst_n rose got ERROR after %0d wait states, not at once",
                         r + 1, offset, ahb_waits));
        if (!error && first_ok < 0.0) first_ok = offset;
        errors_after += error;
        early_error += error && offset < CORE_AVAILABLE_HCLK;
        early_ok += !error && offset < CORE_AVAILABLE_HCLK;
      end

      stages = (reset_stages.size() > r) ? reset_stages[r] : 4'h0;
      if (READ_STAGES ? (stages[3] && stages[2] && stages[1]) : (stages[1] && stages[0])) full_hits++;
      $display("ACCESS %s reset %0d of %0d cycles, %.0f ns after the read's address phase: tokens in read %0d, entry %0d, next %0d, copy %0d; read in flight %s, %s; then %0d reads with ERROR, first OKAY %.1f fabric cycles after rst_n rose",
               revision, r + 1, length, delays[r], stages[3], stages[2], stages[1], stages[0], acked,
               flight_error ? "ERROR" : "OKAY", errors_after, first_ok);

      wait_core_ready();
      wait (!restart_high);
      table_check(8, 12);
      for (int i = 0; i < 16; i++) begin
        case (i % 4)
          0: send_packet(sid_packet('h0001, 60 + $urandom_range(200)), "DX2 after reset");
          1: send_packet(sid_packet('h0003, 16 + $urandom_range(300), {}, 8'h01), "flood after reset");
          2: send_packet(sid_packet('h0004, 100 + $urandom_range(600), '{24}), "DT2M after reset");
          default: send_packet(build({8'h5A, 120'($urandom)}, {}, 90), "pass-through after reset");
        endcase
      end
      wait_idle(500);
    end
    $display("ACCESS %s: %0d of %0d resets met tokens in the %s stages; reads in flight: %0d acknowledged a fabric cycle or more before rst_n fell, %0d acknowledged closer to it (%0d of them ended in ERROR), %0d not acknowledged; %0d reads with ERROR and %0d with OKAY in the first %0d fabric cycles after rst_n rose",
             revision, full_hits, delays.size(), READ_STAGES ? "read, entry and next" : "next and copy", acked_ok,
             close_error + close_ok, close_error, refused, early_error, early_ok, CORE_AVAILABLE_HCLK);
    if (full_hits == 0)
      fail($sformatf("bench: no core reset met tokens in the %s stages", READ_STAGES ? "read, entry and next" : "next and copy"));
    if (acked_ok == 0) fail("bench: no read in flight was acknowledged before rst_n fell");
    if (refused == 0) fail("bench: no read in flight waited through a core reset");
    if (early_error == 0) fail("bench: no access in the first cycles after a core reset got ERROR");
    if (early_ok == 0) fail($sformatf("bench: no access completed within %0d fabric cycles of a core reset",
                                      CORE_AVAILABLE_HCLK));
  endtask

  // Case 8: fabric reset while a table write waits behind the copy stages
  // Credits are held so that a token stays in the read stage (D0) or the
  // find stays busy (C0), and the fabric reset comes a few fabric cycles
  // after the write's request reached the core. The staging word written
  // first after the reset reads as a write command to entry 200, so a core
  // that took it for the abandoned command would change that entry.
  localparam int FABRIC_ENTRY = 40;
  localparam int FABRIC_AFTER = 128;
  localparam int FABRIC_SPARE = 200;

  task automatic fabric_reset(int length);
    @(negedge ahb_hclk);
    ahb_hresetn = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 0;
    repeat (length) @(negedge ahb_hclk);
    ahb_hresetn = 1;
  endtask

  task automatic fabric_reset_case();
    int delays [5] = '{0, 1, 0, 2, 0};
    int abandoned = 0;
    int completed = 0;
    configure();
    wait_idle();
    note("fabric reset: a rewrite table write waiting behind the copy stages");
    foreach (delays[a]) begin
      bit [127:0] value = rewrite(1, 70 + a, a % 4, {16'h88A8, 16'(16'h0B00 + a)});
      bit [127:0] after = rewrite(1, 80 + a, (a + 2) % 4, {1'b1, 19'h0, 4'd8, 8'(FABRIC_SPARE)});
      bit [127:0] old_entry = model.tables[8][FABRIC_ENTRY];
      bit [127:0] entry;
      int delay = late_fabric_reset ? delays[a] + 8 : delays[a];
      int requests_start;
      int outcomes_start;
      longint deadline;
      request_record request;
      bit blocked;

      credit_hold = 1;
      for (int i = 0; i < 40; i++)
        send_packet((i % 4 == 3) ? sid_packet('h0001, 100 + $urandom_range(200))
                                 : sid_packet('h0006, 16 + $urandom_range(120)), "traffic across the fabric reset");
      deadline = cycle + 3000;
      while (!(credit_mirror == 0 && (READ_STAGES ? read_blocks : find_blocks)) && cycle < deadline) core_cycles(1);
      core_cycles(10);
      for (int w = 0; w < 4; w++) reg_write(ADDR_TBL_DATA + 16'(4 * w), value[32 * w +: 32]);

      requests_start = table_requests;
      outcomes_start = request_outcomes.size();
      fork
        begin
          bit error;
          bit [31:0] rdata;
          real start_time;
          real done_time;
          ahb_access(1, ADDR_TBL_COMMAND, {1'b1, 19'h0, 4'd8, 8'(FABRIC_ENTRY)}, error, rdata, start_time, done_time);
        end
        begin
          wait (table_requests > requests_start);
          repeat (delay) @(negedge ahb_hclk);
          fabric_reset(2);
        end
      join
      deadline = cycle + 200;
      while (request_outcomes.size() == outcomes_start && cycle < deadline) core_cycles(1);
      if (request_outcomes.size() == outcomes_start) begin
        fail($sformatf("fabric reset %0d: the write's request to the rewrite table never fell", a + 1));
        request = '{rise_cycle: -1, granted: 1'b1, waited: 0, read_blocked: 0, find_blocked: 0};
      end else begin
        request = request_outcomes[outcomes_start];
      end
      blocked = request.waited > 0 && (READ_STAGES ? request.read_blocked : request.find_blocked) == request.waited;
      completed += request.granted;
      abandoned += !request.granted && blocked;

      // First access after the reset, then the rest of a new entry
      for (int w = 0; w < 4; w++) reg_write(ADDR_TBL_DATA + 16'(4 * w), after[32 * w +: 32]);
      credit_hold = 0;
      wait_idle();
      table_write(8, FABRIC_AFTER, after);

      table_read(8, FABRIC_ENTRY, entry);
      if (entry !== old_entry && entry !== value)
        fail($sformatf("fabric reset %0d: rewrite entry %0d reads %h, neither its old entry %h nor the write in flight %h",
                       a + 1, FABRIC_ENTRY, entry, old_entry, value));
      else if ((entry === value) != request.granted)
        fail($sformatf("fabric reset %0d: rewrite entry %0d reads the %s entry, but the write in flight was %s", a + 1,
                       FABRIC_ENTRY, (entry === value) ? "new" : "old", request.granted ? "granted" : "abandoned"));
      if (entry === value) model.tables[8][FABRIC_ENTRY] = value;
      table_check(8, FABRIC_AFTER);
      table_check(8, FABRIC_SPARE);
      $display("FABRIC %s reset %0d, %0d fabric cycles after the request: write to rewrite %0d %s after %0d cycles of waiting, %0d of them with %s",
               revision, a + 1, delay, FABRIC_ENTRY, request.granted ? "completed" : "abandoned", request.waited,
               READ_STAGES ? request.read_blocked : request.find_blocked,
               READ_STAGES ? "a token in the read stage" : "the find busy or a result waiting");

      for (int i = 0; i < 12; i++)
        send_packet((i % 3 == 2) ? sid_packet('h0010, 60 + $urandom_range(200))
                                 : sid_packet('h0003, 16 + $urandom_range(300)), "traffic after the fabric reset");
      wait_idle();
    end
    $display("FABRIC %s: %0d of %0d writes abandoned while waiting, %0d completed", revision, abandoned, $size(delays),
             completed);
    if (abandoned == 0)
      fail($sformatf("bench: no fabric reset met a table write waiting behind %s",
                     READ_STAGES ? "a token in the read stage" : "a busy find or a waiting result"));
  endtask

  // Case 9: copies of one packet back to back
  localparam int FLOOD_ALL = 10;

  task automatic back_to_back_case();
    int lengths [6] = '{16, 20, 24, 100, 128, 300};
    configure();
    for (int c = 0; c < 256; c++)
      if (!(c inside {configured_circuits})) table_write(8, c, standard_rewrite(c));
    write_bitmap(4, FLOOD_ALL, '1);
    write_free_sid('h0040, 1, FLOOD_ALL);
    if (slow_credits) rx_latency = 40;
    wait_idle();
    note("back to back: End.DT2M to all 256 circuits, every credit");
    foreach (lengths[n]) begin
      int beats = (40 + lengths[n] + 63) / 64;
      string label = $sformatf("End.DT2M of %0d beat%s to 256 circuits", beats, (beats == 1) ? "" : "s");
      packet_track track;
      int expected_beats = 0;
      wait (credit_mirror == CREDITS);
      track = track_for(sid_packet('h0040, lengths[n]), label, model);
      foreach (track.results[0].copies[k]) expected_beats += (track.results[0].copies[k].data.size() + 63) / 64;
      send(track);
      wait_idle();
      if (track.beats_out != expected_beats)
        fail($sformatf("%s: %0d beats received, %0d expected", label, track.beats_out, expected_beats));
      else if (track.credit_short > 0)
        fail($sformatf("bench: %s could not be judged, credits ran out in %0d idle cycles", label, track.credit_short));
      else if (track.idle_out > 0)
        fail($sformatf("%s: %0d idle cycles between the first copy's first beat and the last copy's last beat", label,
                       track.idle_out));
      $display("GAPLESS %s %s: %0d copies of %0d bytes of inner frame, %0d beats in cycles %0d to %0d, %0d idle",
               revision, label, track.results[0].copies.size(), lengths[n], track.beats_out, track.first_out,
               track.last_out, track.idle_out);
    end
    rx_latency = 2;
  endtask

  // Case 10: first-copy latency with circuits skipped ahead of the first copy
  // The figures are listed against the 16-cycle bound and not checked. The
  // specification gives a skipped circuit a cycle but no bound for them.
  task automatic skip_latency_case();
    int six[$] = '{8, 8, 8, 8, 8, 8};
    string labels [3] = '{"End.DT2M after six extension headers, every member valid",
                          "End.DT2M after six extension headers, lowest member not valid",
                          "End.DT2M after six extension headers, lowest two members not valid"};
    bit [15:0] functions [3] = '{'h0030, 'h0031, 'h0032};
    bit [31:0] skipped;
    configure();
    for (int c = 48; c <= 50; c++) table_write(8, c, rewrite(0, c, OP_PUSH, 32'h8100_0F00 + c));
    for (int c = 51; c <= 53; c++) table_write(8, c, standard_rewrite(c));
    write_bitmap(4, 8, bitmap('{51, 52, 53}));
    write_bitmap(4, 9, bitmap('{50, 51, 52, 53}));
    write_bitmap(4, 11, bitmap('{48, 49, 51, 52}));
    write_free_sid(functions[0], 1, 8);
    write_free_sid(functions[1], 1, 9);
    write_free_sid(functions[2], 1, 11);
    wait_idle();
    note("skip latency: each packet alone with every credit, once through each header engine");
    foreach (labels[which]) begin
      string each = "";
      int worst = -1;
      for (int engine = 0; engine < HEADER_ENGINES; engine++) begin
        packet_track track;
        wait_idle(20);
        wait (credit_mirror == CREDITS);
        if (crowded_latency) send_packet(sid_packet('h0003, 600), "flood in the way");
        track = track_for(sid_packet(functions[which], 60, six), labels[which], model);
        send(track);
        wait_idle(20);
        if (!track.alone || !track.consecutive || track.latency < 0) begin
          fail($sformatf("bench: %s could not be timed (alone %0d, beats back to back %0d)", track.label,
                         track.alone, track.consecutive));
          continue;
        end
        each = {each, $sformatf(" %0d", track.latency)};
        if (track.latency > worst) worst = track.latency;
      end
      $display("LATENCY %s %s: %0d cycles (each engine:%s), %s the %0d-cycle bound%s", revision, labels[which], worst,
               each, (worst > LATENCY_LIMIT) ? "OVER" : "within", LATENCY_LIMIT,
               "");
      if (worst > LATENCY_LIMIT) figures_over++;
    end
    reg_read(ADDR_COPY_SKIP, skipped);
    if (skipped !== model.counters[CNT_COPY_SKIP])
      fail($sformatf("COPY_SKIP reads %0d, expected %0d", skipped, model.counters[CNT_COPY_SKIP]));
  endtask

  // Core reset handshake
  // The report and answer lines, and the phase that they show. Both lines
  // are low before the report of a reset and after its handshake, so the
  // rise of the report since the cut began tells the two apart.
`ifdef D0_REPORT
  wire report_line = dut.cfg_reset_report;
  wire answer_line = dut.cfg_reset_answer;
  wire slave_report = dut.u_ahb_slave.reset_report;
`else
  wire report_line = 1'b0;
  wire answer_line = 1'b0;
  wire slave_report = 1'b0;
`endif

  typedef enum int {
    PHASE_BEFORE,
    PHASE_REPORTED,
    PHASE_ANSWERED,
    PHASE_WITHDRAWN,
    PHASE_DONE
  } report_phase;

  string phase_labels [5] = '{"before the report", "with the report up before the answer", "with the answer up",
                              "with the report down and the answer up", "after the handshake"};
  bit report_seen = 0;
  bit slave_report_seen = 0;

  always @(posedge report_line) report_seen = 1;
  always @(posedge slave_report) slave_report_seen = 1;

  function automatic report_phase phase_now();
    if (report_line === 1'b1) return (answer_line === 1'b1) ? PHASE_ANSWERED : PHASE_REPORTED;
    if (answer_line === 1'b1) return PHASE_WITHDRAWN;
    return report_seen ? PHASE_DONE : PHASE_BEFORE;
  endfunction

  // The same as the slave sees it, with the report through its synchronizer
  function automatic report_phase slave_phase();
    if (slave_report === 1'b1) return (answer_line === 1'b1) ? PHASE_ANSWERED : PHASE_REPORTED;
    if (answer_line === 1'b1) return PHASE_WITHDRAWN;
    return slave_report_seen ? PHASE_DONE : PHASE_BEFORE;
  endfunction

  function automatic string phase_counts_text(int counts [5]);
    string text = "";
    foreach (counts[k]) text = {text, (k == 0) ? "" : ", ", $sformatf("%0d %s", counts[k], phase_labels[k])};
    return text;
  endfunction

  // Case 11: core reset pulses across a write
  // Rewrite entry 0x83 holds the old entry and TBL_DATA the new one when a
  // TBL_COMMAND write starts, and locator 3's first prefix word or CONTROL
  // holds an old value when a register write starts. rst_n falls at the
  // edge that takes the write's address phase or up to 31 thirds of a core
  // cycle after it, and stays low for 0.3 ns, one core cycle or three
  // fabric cycles, or falls twice for 0.3 ns with the second pulse 1.5 to
  // 48 core cycles after the first, so that it meets the core's reset
  // report at each step. The write's response is judged by its acknowledge
  // as in case 7. The entry must then hold the old or the new entry, and
  // the register its reset value, because the core reset clears it whether
  // or not the write took effect before. A register write that ends in OKAY
  // must have taken effect before the core reset began, and none may take
  // effect after it. Every double pulse and every second single pulse is
  // followed by reads of ID up to the cycle in which the core side must be
  // available again, the others by a quiet bus, and then the entry or
  // register is read back. The sweep runs at the bench's core period and
  // again at the slowest that the integration notes allow.
  localparam int CUT_ENTRY = 'h83;
  localparam int CUT_LOCATOR = 3;
  localparam int CUT_STEPS = 32;
  localparam int CUT_RETRIES = 40;
  localparam real CROSSING_BOUND = 1.0;

  // The slowest core clock fits three of its cycles and the crossing bound
  // into one fabric cycle
  function automatic real slowest_core_period();
    return (fabric_period - CROSSING_BOUND) / 3.0;
  endfunction

  typedef enum int {
    CUT_TABLE,
    CUT_LOCATOR_WORD,
    CUT_CONTROL
  } cut_target;

  task automatic cut_pulse(real width);
    rst_n = 0;
    rst_fall_cycle = cycle + 1;
    ignore_egress = 1;
    model.core_reset();
    #(width);
    rst_n = 1;
    rst_rise_cycle = cycle + 1;
    rst_rise_time = $realtime;
  endtask

  // Reads of ID until two fabric cycles past the bound on availability
  task automatic availability_reads(string pulse, output real first_ok, output int read_errors);
    bit read_error;
    bit [31:0] rdata;
    real read_start;
    real read_done;
    first_ok = -1.0;
    read_errors = 0;
    while ($realtime - rst_rise_time < (CORE_AVAILABLE_HCLK + 2) * fabric_period) begin
      real since_rise;
      real since_fall;
      ahb_access(0, ADDR_ID, 0, read_error, rdata, read_start, read_done);
      since_rise = (read_start - rst_rise_time) / fabric_period;
      since_fall = (read_start - rst_fall_time) / fabric_period;
      if (!read_error && rdata !== ID_VALUE)
        fail($sformatf("%s: read of ID %.1f fabric cycles after rst_n rose returned %h", pulse, since_rise, rdata));
      else if (read_error && since_rise >= CORE_AVAILABLE_HCLK)
        fail($sformatf("%s: read of ID %.1f fabric cycles after rst_n rose got ERROR", pulse, since_rise));
      else if (read_error && since_fall >= FABRIC_RESET_SEEN && ahb_waits > 1)
        fail($sformatf("%s: read of ID %.1f fabric cycles after rst_n rose got ERROR after %0d wait states, not at once",
                       pulse, since_rise, ahb_waits));
      read_errors += read_error;
      if (!read_error && first_ok < 0.0) first_ok = since_rise;
    end
  endtask

  task automatic cut_sweep(cut_target target);
    bit [127:0] old_entry = rewrite(1, 77, OP_PUSH, 32'h8100_0383) | {64'h0083_0000_A5A5_0001, 64'h0};
    bit [127:0] new_entry = rewrite(1, 78, OP_TRANSLATE, 32'h88A8_0F83) | {64'h0083_0000_5A5A_0002, 64'h0};
    bit [31:0] read_command = {1'b0, 19'h0, 4'd8, 8'(CUT_ENTRY)};
    real periods [2] = '{core_period, slowest_core_period()};
    string width_labels [4] = '{"0.3 ns", "one core cycle", "three fabric cycles", "0.3 ns twice"};
    bit [15:0] address;
    string target_label;
    bit [127:0] entry;
    int all_in_flight = 0;
    int all_unacked = 0;
    int all_ok = 0;
    int cuts = 0;

    case (target)
      CUT_TABLE: begin
        address = ADDR_TBL_COMMAND;
        target_label = "TBL_COMMAND";
      end
      CUT_LOCATOR_WORD: begin
        address = ADDR_LOCATOR + 16'(32 * CUT_LOCATOR);
        target_label = $sformatf("LOC_PREFIX0 of locator %0d", CUT_LOCATOR);
      end
      default: begin
        address = ADDR_CONTROL;
        target_label = "CONTROL";
      end
    endcase
    if (target == CUT_TABLE) begin
      table_write(8, CUT_ENTRY, old_entry);
      entry = old_entry;
    end

    foreach (periods[p]) begin
      real widths [4];
      int sweep_cuts = 0;
      int in_flight = 0;
      int unacked = 0;
      int ended_error = 0;
      int ended_ok = 0;
      int kept = 0;
      int taken = 0;
      int erased = 0;
      int held = 0;
      int cleared = 0;
      int performed_after = 0;
      int read_trains = 0;
      int early_errors = 0;
      int second_phases [5] = '{default: 0};
      int answer_up = 0;
      real latest_ok = -1.0;
      real answer_up_ok = -1.0;

      core_period = periods[p];
      core_cycles(4);
      widths = '{0.3, core_period, 3.0 * fabric_period, 0.3};
      foreach (widths[w])
        for (int step = 0; step < CUT_STEPS; step++) begin
          real offset = step * core_period / 3.0;
          real gap = (w == 3) ? (close_pulses ? 0.4 + step * 0.01 : (step + 1) * 1.5 * core_period) : 0.0;
          string pulse = $sformatf("cut %swrite %0d, clk %.3f ns, rst_n low for %s%s from %.3f ns after the address phase",
                                   (target == CUT_TABLE) ? "" : {target_label, " "}, cuts + 1, core_period,
                                   width_labels[w], (w == 3) ? $sformatf(" %.3f ns apart", gap) : "", offset);
          string acked;
          bit error;
          bit read_error;
          bit [31:0] rdata;
          bit [31:0] write_data;
          bit [31:0] old_value;
          real start_time;
          real done_time;
          real read_start;
          real read_done;
          real margin;
          real cut_fall = -1.0;
          real first_ok = -1.0;
          int read_errors;
          int acks_before;
          int resets_before;
          int grants_before;
          int loads_before;
          int tries = 0;
          longint deadline;
          bit write_ended = 0;
          report_phase second_phase = PHASE_BEFORE;

          // Old value in place, new one staged or on the bus
          case (target)
            CUT_TABLE: begin
              write_data = {1'b1, 19'h0, 4'd8, 8'(CUT_ENTRY)};
              if (entry !== old_entry) table_write(8, CUT_ENTRY, old_entry);
              for (int word = 0; word < 4; word++) reg_write(ADDR_TBL_DATA + 16'(4 * word), new_entry[32 * word +: 32]);
            end
            CUT_LOCATOR_WORD: begin
              old_value = 32'hA5A5_F00F;
              write_data = {8'h5A, 8'(cuts), 16'h0C03};
              reg_write(address, old_value);
            end
            default: begin
              old_value = 32'h0000_00FF;
              write_data = {24'h0, 8'(1 + cuts % 253)};
              reg_write(address, old_value);
            end
          endcase
          acks_before = ack_rises;
          resets_before = reset_ack_rises.size();
          grants_before = table_grants.size();
          loads_before = register_loads.size();

          fork
            begin
              ahb_access(1, address, write_data, error, rdata, start_time, done_time);
              write_ended = 1;
            end
            begin
              @(ahb_address_taken);
              if (late_cut) wait (write_ended);
              #(fabric_period / 4.0 + offset);
              cut_fall = $realtime;
              report_seen = 0;
              cut_pulse(widths[w]);
              if (gap > 0.0) begin
                #(gap - widths[w]);
                second_phase = phase_now();
                cut_pulse(widths[w]);
              end
            end
          join
          deadline = cycle + 200;
          while (reset_ends.size() <= resets_before && cycle < deadline) core_cycles(1);
          cuts++;
          sweep_cuts++;
          in_flight += cut_fall >= start_time && cut_fall < done_time;
          ended_error += error;
          ended_ok += !error;
          if (w == 3) second_phases[second_phase]++;

          // Acknowledged a fabric cycle before rst_n fell, closer to it, or not at all
          margin = cut_fall - ack_time;
          if (reset_ack_rises.size() <= resets_before || reset_ends.size() <= resets_before
              || reset_starts.size() <= resets_before) begin
            fail($sformatf("bench: %s: the probes saw no core reset", pulse));
            acked = "unknown";
          end else if (reset_ack_rises[resets_before] <= acks_before) begin
            acked = "not acknowledged";
            unacked++;
            if (!error)
              fail($sformatf("%s: the write that the core had not acknowledged before its reset ended in OKAY", pulse));
          end else if (margin >= fabric_period) begin
            acked = $sformatf("acknowledged %.2f ns before rst_n fell", margin);
            if (error)
              fail($sformatf("%s: the write acknowledged by the core %.2f ns before rst_n fell ended in ERROR", pulse,
                             margin));
          end else begin
            acked = $sformatf("acknowledged %.2f ns %s rst_n fell", (margin < 0.0) ? -margin : margin,
                              (margin < 0.0) ? "after" : "before");
          end

          // Performed after the core reset, and held when it began
          if (target == CUT_TABLE) begin
            for (int g = grants_before; g < table_grants.size(); g++)
              if (table_grants[g].write && table_grants[g].index == 8'(CUT_ENTRY) && reset_ends.size() > resets_before
                  && table_grants[g].cycle > reset_ends[resets_before]) performed_after++;
          end else if (reset_starts.size() > resets_before) begin
            bit [31:0] at_reset = (target == CUT_CONTROL) ? 32'(reset_registers[resets_before].pass_port)
                                                          : reset_registers[resets_before].locator_word;
            for (int l = loads_before; l < register_loads.size(); l++) begin
              bit [31:0] loaded = (target == CUT_CONTROL) ? 32'(register_loads[l].pass_port)
                                                          : register_loads[l].locator_word;
              if (register_loads[l].cycle > reset_starts[resets_before] && loaded === write_data) begin
                performed_after++;
                fail($sformatf("%s, %s, ended in %s: %s took the value written %0d core cycles after its core reset began",
                               pulse, acked, error ? "ERROR" : "OKAY", target_label,
                               register_loads[l].cycle - reset_starts[resets_before]));
              end
            end
            if (!error && at_reset === write_data) held++;
            else if (!error)
              fail($sformatf("%s, %s: the write ended in OKAY, but %s held %h, not the value written %h, when the core reset began",
                             pulse, acked, target_label, at_reset, write_data));
          end

          // Reads of ID from the end of the pulse, or a quiet bus
          if (step % 2 == 1 || w == 3) begin
            read_trains++;
            availability_reads(pulse, first_ok, read_errors);
            early_errors += read_errors;
            if (first_ok > latest_ok) latest_ok = first_ok;
            if (w == 3 && (second_phase == PHASE_ANSWERED || second_phase == PHASE_WITHDRAWN)) begin
              answer_up++;
              if (first_ok > answer_up_ok) answer_up_ok = first_ok;
            end
          end else if ($realtime < rst_rise_time + (CORE_AVAILABLE_HCLK - 0.5) * fabric_period) begin
            #(rst_rise_time + (CORE_AVAILABLE_HCLK - 0.5) * fabric_period - $realtime);
          end

          // Read-back, whose first access must not be refused once the core side is available
          if (target == CUT_TABLE) begin
            do begin
              ahb_access(1, ADDR_TBL_COMMAND, read_command, read_error, rdata, read_start, read_done);
              if (read_error && tries == 0)
                fail($sformatf("%s: the read command %.1f fabric cycles after rst_n rose got ERROR", pulse,
                               (read_start - rst_rise_time) / fabric_period));
            end while (read_error && ++tries < CUT_RETRIES);
            model.write_register(ADDR_TBL_COMMAND, read_command);
            for (int word = 0; word < 4; word++) begin
              reg_read(ADDR_TBL_DATA + 16'(4 * word), rdata);
              entry[32 * word +: 32] = rdata;
            end
            if (entry === old_entry) begin
              kept++;
            end else if (entry === new_entry) begin
              taken++;
              model.tables[8][CUT_ENTRY] = new_entry;
            end else begin
              erased++;
              fail($sformatf("%s, %s, ended in %s: rewrite entry 83 reads %h, neither its old entry %h nor the write in flight %h",
                             pulse, acked, error ? "ERROR" : "OKAY", entry, old_entry, new_entry));
            end
            if (!error && entry !== new_entry)
              fail($sformatf("%s: the write ended in OKAY, but rewrite entry 83 reads %h", pulse, entry));
          end else begin
            do begin
              ahb_access(0, address, 0, read_error, rdata, read_start, read_done);
              if (read_error && tries == 0)
                fail($sformatf("%s: the read of %s %.1f fabric cycles after rst_n rose got ERROR", pulse, target_label,
                               (read_start - rst_rise_time) / fabric_period));
            end while (read_error && ++tries < CUT_RETRIES);
            if (read_error) begin
              fail($sformatf("%s: %0d reads of %s all got ERROR", pulse, CUT_RETRIES, target_label));
            end else if (rdata === 32'h0) begin
              cleared++;
            end else begin
              erased++;
              fail($sformatf("%s, %s, ended in %s: %s reads %h after the core reset, not its reset value 0 (old value %h, value written %h)",
                             pulse, acked, error ? "ERROR" : "OKAY", target_label, rdata, old_value, write_data));
            end
          end
          wait (!restart_high);
        end

      if (target == CUT_TABLE)
        $display("CUTWRITE %s ENGINES=%0d clk %.3f ns: %0d cut writes, %0d erased; %0d with rst_n falling in flight, %0d not acknowledged before the core reset; %0d ended in ERROR, %0d in OKAY; entry old %0d times, new %0d times; %0d writes performed after their core reset; %0d reads of ID with ERROR after %0d pulses, first OKAY at most %.1f fabric cycles after rst_n rose; second pulses %s; first OKAY at most %.1f fabric cycles after rst_n rose over the %0d whose second pulse met the last answer up (bound %0d, derived %.1f)",
                 revision, ENGINES, core_period, sweep_cuts, erased, in_flight, unacked, ended_error, ended_ok, kept,
                 taken, performed_after, early_errors, read_trains, latest_ok, phase_counts_text(second_phases),
                 answer_up_ok, answer_up, CORE_AVAILABLE_HCLK, 11.0 + 8.0 * core_period / fabric_period);
      else
        $display("CUTREGISTER %s ENGINES=%0d clk %.3f ns, %s: %0d cut writes, %0d not at the reset value afterwards; %0d with rst_n falling in flight, %0d not acknowledged before the core reset; %0d ended in ERROR, %0d in OKAY (%0d held when the core reset began); reset value afterwards %0d times; %0d writes performed after their core reset; %0d reads of ID with ERROR after %0d pulses, first OKAY at most %.1f fabric cycles after rst_n rose; second pulses %s; first OKAY at most %.1f fabric cycles after rst_n rose over the %0d whose second pulse met the last answer up (bound %0d, derived %.1f)",
                 revision, ENGINES, core_period, target_label, sweep_cuts, erased, in_flight, unacked, ended_error,
                 ended_ok, held, cleared, performed_after, early_errors, read_trains, latest_ok,
                 phase_counts_text(second_phases), answer_up_ok, answer_up, CORE_AVAILABLE_HCLK,
                 11.0 + 8.0 * core_period / fabric_period);
`ifdef D0_REPORT
      if (answer_up == 0)
        fail($sformatf("bench: no second core reset met the last answer up across the %s write at clk %.3f ns",
                       target_label, core_period));
`endif
      all_in_flight += in_flight;
      all_unacked += unacked;
      all_ok += ended_ok;
    end
    core_period = periods[0];

    if (all_in_flight == 0) fail($sformatf("bench: no core reset met the %s write in flight", target_label));
    if (all_unacked == 0) fail($sformatf("bench: no core reset came before the %s write's acknowledge", target_label));
    if (target != CUT_TABLE && all_ok == 0)
      fail($sformatf("bench: no cut %s write ended in OKAY, so none was acknowledged before its core reset",
                     target_label));
  endtask

  task automatic reset_cut_write_case();
    configure();
    wait_idle();
    note("reset cut write: rst_n pulses across a write of rewrite entry 0x83");
    cut_sweep(CUT_TABLE);
  endtask

  task automatic reset_cut_register_case();
    configure();
    wait_idle();
    note($sformatf("reset cut register: rst_n pulses across writes of LOC_PREFIX0 of locator %0d and of CONTROL",
                   CUT_LOCATOR));
    cut_sweep(CUT_LOCATOR_WORD);
    cut_sweep(CUT_CONTROL);
  endtask

  // Case 12: fabric reset across the core's reset report (D0 only)
  // A 0.3 ns pulse on rst_n at one of three points of the fabric cycle, and
  // a fabric reset of one cycle 0 to 20 fabric cycles after it, so that the
  // fabric reset meets each phase of the report handshake as the slave sees
  // it, with the report through its synchronizer. The first access after
  // both resets is a write of locator 3's first prefix word, with its
  // address phase at the first edge after the fabric reset. It is repeated
  // with a new value while it gets ERROR, which is allowed only where the
  // fabric reset met the handshake before its end. An attempt that ends in
  // OKAY must be acknowledged by the core once, one that ends in ERROR
  // never, and the word must then read back as the value that ended in
  // OKAY. At the bench's period, packets sent once out_restart falls run
  // across the later fabric resets.
  localparam int REPORT_RESET_DELAYS = 21;
  localparam int REPORT_RESET_TRIES = 40;

  task automatic fabric_reset_report_case();
    real periods [2] = '{core_period, slowest_core_period()};
    real points [3] = '{0.3, 0.4 * fabric_period, 0.73 * fabric_period};
    bit [15:0] address = ADDR_LOCATOR + 16'(32 * CUT_LOCATOR);
    string target_label = $sformatf("LOC_PREFIX0 of locator %0d", CUT_LOCATOR);
    configure();
    wait_idle();
    note("fabric reset report: fabric resets across the core's reset report");

    foreach (periods[p]) begin
      int phases [5] = '{default: 0};
      int first_error = 0;
      int first_ok = 0;
      int refused = 0;
      int packets = 0;
      int crossed = 0;
      int resets = 0;
      real worst_ok = -1.0;
      real worst_met = -1.0;

      core_period = periods[p];
      core_cycles(4);
      foreach (points[o])
        for (int delay = 0; delay < REPORT_RESET_DELAYS; delay++) begin
          int lag = late_fabric_reset ? delay + 20 : delay;
          string label = $sformatf("clk %.3f ns, fabric reset %0d fabric cycles after a 0.3 ns rst_n pulse %.2f ns into the fabric cycle",
                                   core_period, lag, points[o]);
          int rises = restart_rises;
          report_phase phase;

          @(posedge ahb_hclk);
          #(points[o]);
          report_seen = 0;
          slave_report_seen = 0;
          cut_pulse(0.3);
          fork
            begin
              int acks_at [$];
              bit [31:0] values [$];
              bit error;
              bit [31:0] rdata;
              real start_time;
              real done_time;
              real since_rise = -1.0;
              bit ok = 0;

              // Fabric reset of one cycle, taken at the edge after the phase is sampled
              repeat (lag) @(negedge ahb_hclk);
              @(negedge ahb_hclk);
              ahb_hresetn = 0;
              @(fabric_sample);
              phase = slave_phase();
              phases[phase]++;
              crossed += send_queue.size() > 0 || drive_track != null || expect_queue.size() > 0;
              @(negedge ahb_hclk);
              ahb_hresetn = 1;
              resets++;

              // First access after both resets, repeated while it gets ERROR
              while (!ok && values.size() < REPORT_RESET_TRIES) begin
                bit [31:0] value = {4'hF, 4'(o), 8'(delay), 8'(values.size()), 8'(p + 1)};
                acks_at.push_back(ack_rises);
                values.push_back(value);
                ahb_access(1, address, value, error, rdata, start_time, done_time, null, values.size() == 1);
                since_rise = (start_time - rst_rise_time) / fabric_period;
                if (values.size() == 1) begin
                  first_error += error;
                  first_ok += !error;
                  if (error && phase == PHASE_DONE)
                    fail($sformatf("%s, %s: the first write after both resets got ERROR, though the core side was available",
                                   label, phase_labels[phase]));
                end
                if (error) begin
                  refused++;
                  if (since_rise >= CORE_AVAILABLE_HCLK)
                    fail($sformatf("%s, %s: write of %s %.1f fabric cycles after rst_n rose got ERROR", label,
                                   phase_labels[phase], target_label, since_rise));
                end else begin
                  ok = 1;
                end
              end
              fabric_cycles(2);
              acks_at.push_back(ack_rises);
              if (!ok) begin
                fail($sformatf("%s, %s: %0d writes after both resets all got ERROR", label, phase_labels[phase],
                               values.size()));
              end else begin
                if (since_rise > worst_ok) worst_ok = since_rise;
                if (phase != PHASE_DONE && since_rise > worst_met) worst_met = since_rise;
                model.write_register(address, values[values.size() - 1]);
              end
              foreach (values[k]) begin
                int acks = acks_at[k + 1] - acks_at[k];
                bit last_ok = ok && k == values.size() - 1;
                if (acks != (last_ok ? 1 : 0))
                  fail($sformatf("%s, %s: write %0d after both resets ended in %s and was acknowledged by the core %0d times",
                                 label, phase_labels[phase], k + 1, last_ok ? "OKAY" : "ERROR", acks));
              end
              if (ok) begin
                reg_read(address, rdata);
                if (rdata !== values[values.size() - 1])
                  fail($sformatf("%s, %s: %s reads %h after the write of %h ended in OKAY", label, phase_labels[phase],
                                 target_label, rdata, values[values.size() - 1]));
              end
            end

            // Traffic from the fall of out_restart, at the bench's period only,
            // because the buffer models measure their clock grid from their edges
            if (p == 0) begin
              wait (restart_rises > rises);
              wait (!restart_high);
              for (int i = 0; i < 4; i++) begin
                send_packet(build({8'h5A, 120'($urandom)}, {}, 120 + $urandom_range(300)),
                            "pass-through across a fabric reset");
                packets++;
              end
            end
          join
          wait_idle();
        end

      $display("REPORT %s clk %.3f ns: %0d fabric resets 0 to %0d fabric cycles after a 0.3 ns rst_n pulse, as the slave saw the handshake %s; first write after both resets: %0d ERROR, %0d OKAY; %0d writes refused in all, each acknowledged once when OKAY and never when ERROR; first OKAY at most %.1f fabric cycles after rst_n rose, %.1f where the fabric reset met the handshake (bound %0d); %0d packets from the fall of out_restart, %0d fabric resets with packets in flight",
               revision, core_period, resets, REPORT_RESET_DELAYS - 1, phase_counts_text(phases), first_error, first_ok,
               refused, worst_ok, worst_met, CORE_AVAILABLE_HCLK, packets, crossed);
      if (p == 0 && crossed == 0)
        fail($sformatf("bench: no fabric reset met packets in flight at clk %.3f ns", core_period));
      for (int k = PHASE_REPORTED; k <= PHASE_DONE; k++)
        if (phases[k] == 0)
          fail($sformatf("bench: no fabric reset met the core reset handshake %s at clk %.3f ns", phase_labels[k],
                         core_period));
    end
    core_period = periods[0];
  endtask

  // Main
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("fail_limit=%d", fail_limit));
    crowded_latency = $test$plusargs("crowded_latency");
    preloaded_change = $test$plusargs("preloaded_change");
    reset_when_idle = $test$plusargs("reset_when_idle");
    skip_stray = $test$plusargs("skip_stray");
    late_credits = $test$plusargs("late_credits");
    idle_readback = $test$plusargs("idle_readback");
    late_access = $test$plusargs("late_access");
    late_fabric_reset = $test$plusargs("late_fabric_reset");
    slow_credits = $test$plusargs("slow_credits");
    late_cut = $test$plusargs("late_cut");
    close_pulses = $test$plusargs("close_pulses");
    void'($urandom(seed));
    model = new();
    $display("d0_bench_tb: %s, case %s, seed %0d, core period %.4f ns, read and entry stages %0d, %0d header engines",
             revision, case_name, seed, core_period, READ_STAGES, ENGINES);
    fork
      run_core_clock();
      run_fabric_clock(1.3);
    join_none

    rst_n = 0;
    ahb_hresetn = 0;
    core_cycles(20);
    @(negedge ahb_hclk);
    ahb_hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    rst_rise_cycle = cycle + 1;
    fabric_cycles(CORE_READY_HCLK + 1);

    case (case_name)
      "latency": latency_case();
      "ordering": ordering_case();
      "reset": reset_case();
      "stray": stray_case();
      "urgent_write": urgent_write_case();
      "urgent_read": urgent_read_case();
      "reset_access": reset_access_case();
      "fabric_reset": fabric_reset_case();
      "back_to_back": back_to_back_case();
      "skip_latency": skip_latency_case();
      "reset_cut_write": reset_cut_write_case();
      "reset_cut_register": reset_cut_register_case();
      "fabric_reset_report": fabric_reset_report_case();
      default: fail($sformatf("unknown case %s", case_name));
    endcase

    wait_idle();
    core_cycles(100);
    if (expect_queue.size() > 0 || rx_active) fail("copies still expected at the end");
    if (errors == 0 && failures == 0 && report_breaks == 0 && figures_over > 0)
      $display("BENCH OVER %0d figure%s over the bound", figures_over,
               (figures_over == 1) ? "" : "s");
    else if (errors == 0 && failures == 0 && report_breaks == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, %0d stray-write check failures, %0d report rule breaks", errors, failures,
                  report_breaks);
    $finish;
  end

  initial begin
    real limit_us;
    limit_us = 2000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run longer than %.0f us", limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
