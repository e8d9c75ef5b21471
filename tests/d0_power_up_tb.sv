`timescale 1ns/1ps

// One power-up of revision D0 from unknown flops, with its own reset releases
module d0_power_up_lane #(
  parameter string LABEL = "",
  parameter int    RST_RISE_PS = 0,
  parameter int    FABRIC_RISE_EDGE = 3
) (
  input logic clk,
  input logic ahb_hclk,
  input var real core_period,
  input var real fabric_period,
  input bit      known_start,
  input bit      late_reads,
  output bit     done,
  output int     errors,
  output bit     refused,
  output real    first_ok_since_rise,
  output real    first_ok_since_release
);

  localparam int AVAILABLE_HCLK = 24;
  localparam int WAIT_LIMIT = 200;
  localparam logic [31:0] ID_VALUE = 32'h5344_0001;
  localparam logic [15:0] ADDR_ID = 16'h0000;

  // DUT ports
  logic         rst_n;
  logic         ahb_hresetn;
  logic         ahb_hsel = 0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire          in_ready;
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
  wire  [15:0]  scan_out;

  slider_decap dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_sop        (1'b0),
    .in_eop        (1'b0),
    .in_bytes      (7'd0),
    .in_data       (512'd0),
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
    .out_credit    (1'b0),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  wire report_line = dut.cfg_reset_report;
  wire answer_line = dut.cfg_reset_answer;

  real rst_rise_time = -1.0;
  real fabric_rise_time = -1.0;
  real release_time = -1.0;
  bit  released = 0;
  bit  settled = 0;
  real known_time = -1.0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %.3f ns: %s, clk %.3f ns: %s", $realtime, LABEL, core_period, message);
    $error("%s, clk %.3f ns: %s", LABEL, core_period, message);
  endfunction

  // Both resets low from the start, as the clocks start
  initial begin
    errors = 0;
    done = 0;
    refused = 0;
    first_ok_since_rise = -1.0;
    first_ok_since_release = -1.0;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
  end

  // A bad stimulus sets the handshake and the bus response at once
  initial begin
    if (known_start) begin
      force dut.u_cfg_regs.reset_report = 1'b0;
      force dut.u_ahb_slave.reset_answer = 1'b0;
      force dut.u_ahb_slave.hreadyout = 1'b1;
      force dut.u_ahb_slave.hresp = 1'b0;
      #0.1;
      release dut.u_cfg_regs.reset_report;
      release dut.u_ahb_slave.reset_answer;
      release dut.u_ahb_slave.hreadyout;
      release dut.u_ahb_slave.hresp;
    end
  end

  // Flops start unknown
  initial begin
    #0.2;
    if (!$isunknown(dut.u_cfg_regs.report) || !$isunknown(report_line) || !$isunknown(answer_line)
        || !$isunknown(ahb_hreadyout) || !$isunknown(ahb_hresp))
      fail($sformatf("bench: the handshake or the bus response started known (report state %b, report %b, answer %b, hreadyout %b, hresp %b), so power-up from unknown flops is not checked",
                     dut.u_cfg_regs.report, report_line, answer_line, ahb_hreadyout, ahb_hresp));
  end

  // Reset releases
  initial begin
    #(RST_RISE_PS / 1000.0);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
  end

  initial begin
    repeat (FABRIC_RISE_EDGE) @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    fabric_rise_time = $realtime;
  end

  // Bus response never unknown once both resets are released
  always @(ahb_hreadyout or ahb_hresp)
    if (released && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("ahb_hreadyout %b, ahb_hresp %b after both resets were released", ahb_hreadyout, ahb_hresp));

  // Report and answer known, and at rest, from the first OKAY on
  always @(report_line or answer_line)
    if (settled && (report_line !== 1'b0 || answer_line !== 1'b0))
      fail($sformatf("report %b, answer %b after the first OKAY", report_line, answer_line));

  always @(report_line or answer_line)
    if (!$isunknown({report_line, answer_line}) && known_time < 0.0) known_time = $realtime;
    else if ($isunknown({report_line, answer_line})) known_time = -1.0;

  task automatic read_id(output bit error, output bit [31:0] rdata, output real start_time);
    int waits = 0;
    @(negedge ahb_hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 0;
    ahb_haddr = ADDR_ID;
    forever begin
      #(fabric_period / 4.0);
      if (ahb_hreadyout === 1'b1) break;
      @(negedge ahb_hclk);
    end
    start_time = $realtime + fabric_period / 4.0;
    @(negedge ahb_hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'd0;
    forever begin
      #(fabric_period / 4.0);
      if (ahb_hreadyout === 1'b1) break;
      if (++waits > WAIT_LIMIT) begin
        fail($sformatf("read of ID waits over %0d fabric cycles", WAIT_LIMIT));
        break;
      end
      @(negedge ahb_hclk);
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  // Reads of ID from the first edge after the later release
  initial begin
    bit error;
    bit [31:0] rdata;
    real start_time;
    real since_rise;
    wait (rst_rise_time >= 0.0 && fabric_rise_time >= 0.0);
    release_time = (rst_rise_time > fabric_rise_time) ? rst_rise_time : fabric_rise_time;
    released = 1;
    if ($isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("ahb_hreadyout %b, ahb_hresp %b when both resets were released", ahb_hreadyout, ahb_hresp));
    if (late_reads) repeat (AVAILABLE_HCLK + 2) @(negedge ahb_hclk);
    while ($realtime - rst_rise_time < (AVAILABLE_HCLK + 4) * fabric_period) begin
      read_id(error, rdata, start_time);
      since_rise = (start_time - rst_rise_time) / fabric_period;
      if (error) begin
        refused = 1;
        if (since_rise >= AVAILABLE_HCLK)
          fail($sformatf("read of ID %.1f fabric cycles after rst_n rose got ERROR", since_rise));
      end else begin
        if (rdata !== ID_VALUE)
          fail($sformatf("read of ID %.1f fabric cycles after rst_n rose returned %h", since_rise, rdata));
        if (first_ok_since_rise < 0.0) begin
          first_ok_since_rise = since_rise;
          first_ok_since_release = (start_time - release_time) / fabric_period;
          settled = 1;
          if (report_line !== 1'b0 || answer_line !== 1'b0)
            fail($sformatf("report %b, answer %b at the first OKAY", report_line, answer_line));
        end
      end
    end
    if (!refused)
      fail("bench: no read of ID got ERROR, so the reads missed the handshake");
    if (first_ok_since_rise < 0.0)
      fail($sformatf("no read of ID ended OKAY within %0d fabric cycles of rst_n rising", AVAILABLE_HCLK));
    else if (first_ok_since_rise > AVAILABLE_HCLK)
      fail($sformatf("first OKAY %.1f fabric cycles after rst_n rose", first_ok_since_rise));
    $display("POWERUP lane %s, clk %.3f ns: rst_n rose at %.2f ns, ahb_hresetn at %.2f ns; report and answer known from %.2f ns; first OKAY %.1f fabric cycles after rst_n rose, %.1f after the later release",
             LABEL, core_period, rst_rise_time, fabric_rise_time, known_time, first_ok_since_rise, first_ok_since_release);
    done = 1;
  end

endmodule

// Power-up of revision D0 with each order of the reset releases, at the
// bench's core period and at the slowest that the integration notes allow
module d0_power_up_tb;

  localparam int LANES = 10;
  localparam real CROSSING_BOUND = 1.0;

  string revision = "D0";
  real   fast_period = 0.625;
  real   fabric_period = 4.0;
  real   fabric_start = 1.3;
  real   slow_period;
  bit    known_start = 0;
  bit    late_reads = 0;
  logic  fast_clk = 0;
  logic  slow_clk = 0;
  logic  ahb_hclk = 0;

  bit  done [2][LANES];
  int  errors [2][LANES];
  bit  refused [2][LANES];
  real since_rise [2][LANES];
  real since_release [2][LANES];

  initial begin
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("period_ns=%f", fast_period));
    known_start = $test$plusargs("known_start");
    late_reads = $test$plusargs("late_reads");
    slow_period = (fabric_period - CROSSING_BOUND) / 3.0;
  end

  // Clocks, first rising edges after the check of the starting state
  initial begin
    #0.5;
    forever begin
      fast_clk = 1;
      #(fast_period / 2.0);
      fast_clk = 0;
      #(fast_period / 2.0);
    end
  end

  initial begin
    #0.5;
    forever begin
      slow_clk = 1;
      #(slow_period / 2.0);
      slow_clk = 0;
      #(slow_period / 2.0);
    end
  end

  initial begin
    #(fabric_start);
    forever begin
      ahb_hclk = 1;
      #(fabric_period / 2.0);
      ahb_hclk = 0;
      #(fabric_period / 2.0);
    end
  end

  // Lanes: rst_n rise in ps, and the falling fabric edge that releases
  // ahb_hresetn (the first falls at 3.3 ns, the third at 11.3 ns)
  localparam string LABELS [LANES] = '{"rst_n 1.3 ns first", "rst_n 9.3 ns first", "rst_n 25.3 ns first",
                                       "rst_n 49.3 ns first", "ahb_hresetn 0.3 ns first",
                                       "ahb_hresetn 4.7 ns first", "ahb_hresetn 19.5 ns first",
                                       "ahb_hresetn 48.8 ns first", "both together",
                                       "both together at the first falling fabric edge"};
  localparam int RST_RISE_PS [LANES] = '{10000, 10000, 10000, 10000, 11600, 16000, 30800, 60100, 11300, 3300};
  localparam int FABRIC_RISE_EDGE [LANES] = '{3, 5, 9, 15, 3, 3, 3, 3, 3, 1};

  for (genvar c = 0; c < 2; c++) begin : g_clock
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      d0_power_up_lane #(
        .LABEL            (LABELS[l]),
        .RST_RISE_PS      (RST_RISE_PS[l]),
        .FABRIC_RISE_EDGE (FABRIC_RISE_EDGE[l])
      ) u_lane (
        .clk                    (c == 0 ? fast_clk : slow_clk),
        .ahb_hclk               (ahb_hclk),
        .core_period            (c == 0 ? fast_period : slow_period),
        .fabric_period          (fabric_period),
        .known_start            (known_start),
        .late_reads             (late_reads),
        .done                   (done[c][l]),
        .errors                 (errors[c][l]),
        .refused                (refused[c][l]),
        .first_ok_since_rise    (since_rise[c][l]),
        .first_ok_since_release (since_release[c][l])
      );
    end
  end

  initial begin
    int total;
    real worst_rise;
    real worst_release;
    total = 0;
    #1000.0;
    for (int c = 0; c < 2; c++) begin
      worst_rise = -1.0;
      worst_release = -1.0;
      for (int l = 0; l < LANES; l++) begin
        if (!done[c][l]) begin
          total++;
          $display("BENCH FAIL: lane %0d at clk %.3f ns did not finish in 1 us", l, c == 0 ? fast_period : slow_period);
          $error("lane did not finish");
        end
        total += errors[c][l];
        if (since_rise[c][l] > worst_rise) worst_rise = since_rise[c][l];
        if (since_release[c][l] > worst_release) worst_release = since_release[c][l];
      end
      $display("POWERUP %s clk %.3f ns: %0d power-ups from unknown flops (rst_n first by 1.3 to 49.3 ns, ahb_hresetn first by 0.3 to 48.8 ns, both together at 3.3 and 11.3 ns); first OKAY at most %.1f fabric cycles after rst_n rose (bound 24), at most %.1f after the later release",
               revision, c == 0 ? fast_period : slow_period, LANES, worst_rise, worst_release);
    end

    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total);
    $finish;
  end

endmodule
