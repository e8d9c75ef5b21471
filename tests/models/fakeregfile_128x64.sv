// Simulation model of the 128 x 64 register file macro, for gated port clocks
//
// The memory behaves as in the ungated model. Its input checks measure each
// port against the core clock grid rather than against the port's previous
// edge, because a gated port sees its inputs change at core edges where its
// own clock stays low. We also fail an access whose clock edge came a cycle
// late or never came.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] memory [128];

  // Bits outside the mask keep their value
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word being written returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Input checks
  //
  // In a zero-delay run the flops on the core clock change a port's inputs in
  // the time step of a core edge, after the gated edge of that step. A change
  // in the same time step as an edge is therefore taken as coming after it,
  // whichever order the simulator runs the two in.
  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam real TOLERANCE = 0.001;

  // The grid period is measured on the port's own edges, because a bench
  // clock built from delays rounded to the time precision runs off the
  // nominal period (0.740 ns a cycle for +period_ns=0.7407), which adds up
  // over a long idle stretch. Pairs of edges more than this many periods
  // apart, or more than 5% off a whole number of periods, are left out.
  localparam int GRID_PAIR_LIMIT = 16;

  string instance_name = $sformatf("%m");
  string port_name [2] = '{"read", "write"};

  real plusarg_period = -1.0;
  real shortest_interval = 0.0;
  bit  period_missing_reported = 0;

  real last_edge [2] = '{-1.0, -1.0};
  real last_change [2] = '{-1.0, -1.0};
  real earlier_change [2] = '{-1.0, -1.0};
  real interval_sum [2] = '{0.0, 0.0};
  int  interval_periods [2] = '{0, 0};

  // Enabled accesses waiting for their edge, the newest one and the one due
  // in the current time step
  bit  open_access [2] = '{0, 0};
  real open_since [2] = '{0.0, 0.0};
  bit  due_access [2] = '{0, 0};
  real due_since [2] = '{0.0, 0.0};

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real nominal_period();
    if (plusarg_period < 0.0) begin
      if (!$value$plusargs("period_ns=%f", plusarg_period)) begin
        plusarg_period = 0.0;
      end
    end
    return plusarg_period > 0.0 ? plusarg_period : shortest_interval;
  endfunction

  // Zero when no period is known
  function automatic real grid_period(int port);
    if (interval_periods[port] > 0) begin
      return interval_sum[port] / interval_periods[port];
    end
    return nominal_period();
  endfunction

  task automatic report(int port, string text, string summary);
    $display("BENCH FAIL at %.3f ns: %s %s %s", $realtime, instance_name, port_name[port], text);
    $error("%s", summary);
  endtask

  function automatic real known_period(int port);
    real period = grid_period(port);

    if (period <= 0.0 && !period_missing_reported) begin
      period_missing_reported = 1;
      $display("BENCH FAIL at %.3f ns: %s core period unknown, give +period_ns=<ns>", $realtime, instance_name);
      $error("core period unknown");
    end
    return period;
  endfunction

  // Lost accesses, an enabled access with no port edge within one period
  task automatic settle(int port, bit at_edge);
    real now = $realtime;
    real period;

    if (!due_access[port] && !open_access[port]) begin
      return;
    end
    // Without a period an edge still serves what came before it
    period = grid_period(port);
    if (period <= 0.0) begin
      if (at_edge && due_access[port]) begin
        due_access[port] = 0;
      end
      if (at_edge && open_access[port] && now > open_since[port]) begin
        open_access[port] = 0;
      end
      return;
    end

    if (due_access[port]) begin
      if (at_edge && now <= due_since[port] + period + TOLERANCE) begin
        due_access[port] = 0;
      end else if (now > due_since[port] + period + TOLERANCE) begin
        report(port, $sformatf("access presented at %.3f ns got no clock edge by %.3f ns (R3 lost access)",
                               due_since[port], due_since[port] + period),
               "register file access lost, its port clock did not tick");
        due_access[port] = 0;
      end
    end

    if (open_access[port]) begin
      if (at_edge && now > open_since[port] && now <= open_since[port] + period + TOLERANCE) begin
        open_access[port] = 0;
      end else if (now > open_since[port] + period + TOLERANCE) begin
        report(port, $sformatf("access presented at %.3f ns got no clock edge by %.3f ns (R3 lost access)",
                               open_since[port], open_since[port] + period),
               "register file access lost, its port clock did not tick");
        open_access[port] = 0;
      end
    end
  endtask

  task automatic note_change(int port, logic enabled);
    real now = $realtime;

    settle(port, 0);

    // The newest access is either due in this time step, where its edge may
    // still follow, or withdrawn before it was due (a reset, say). Without a
    // period it is kept for the next edge.
    if (open_access[port]) begin
      if (now > open_since[port] && now >= open_since[port] + grid_period(port) - TOLERANCE) begin
        due_access[port] = 1;
        due_since[port] = open_since[port];
      end
      open_access[port] = 0;
    end

    if (now != last_change[port]) begin
      earlier_change[port] = last_change[port];
      last_change[port] = now;
    end

    if (enabled === 1'b1) begin
      open_access[port] = 1;
      open_since[port] = now;
    end
  endtask

  task automatic note_edge(int port, logic enabled);
    real now = $realtime;
    real nominal;
    real interval;
    real since;
    real span;
    real period;
    int  periods;

    // Grid period
    if (last_edge[port] >= 0.0 && now > last_edge[port]) begin
      interval = now - last_edge[port];
      if (shortest_interval == 0.0 || interval < shortest_interval) begin
        shortest_interval = interval;
      end
      nominal = nominal_period();
      periods = $rtoi(interval / nominal + 0.5);
      if (periods >= 1 && periods <= GRID_PAIR_LIMIT && magnitude(interval - periods * nominal) <= 0.05 * nominal) begin
        interval_sum[port] += interval;
        interval_periods[port] += periods;
      end
    end

    settle(port, 1);

    if (enabled === 1'b1) begin
      since = last_change[port] < now ? last_change[port] : earlier_change[port];
      if (since >= 0.0) begin
        period = known_period(port);
        if (period > 0.0) begin
          span = now - since;
          periods = $rtoi(span / period + 0.5);
          if (periods < 1 || magnitude(span - periods * period) > TOLERANCE) begin
            report(port, $sformatf("inputs changed at %.3f ns, off the %.4f ns core grid before the edge at %.3f ns (R1 grid)",
                                   since, period, now),
                   "register file inputs moved between core clock edges");
          end else if ((last_edge[port] < 0.0 || since >= last_edge[port]) && periods != 1) begin
            report(port, $sformatf("inputs presented at %.3f ns, %0d periods before the edge at %.3f ns with no edge between (R2 late gate)",
                                   since, periods, now),
                   "register file port clock ticked late");
          end
        end
      end
    end

    last_edge[port] = now;
  endtask

  // Event controls rather than sensitivity lists, because Verilator takes an
  // always @(list) for combinational logic and did not rerun it on a change
  always begin
    @(ren_in or raddr_in);
    note_change(READ, ren_in);
  end

  always begin
    @(wen_in or waddr_in or wdata_in or wmask_in);
    note_change(WRITE, wen_in);
  end

  always @(posedge rclk) begin
    note_edge(READ, ren_in);
  end

  always @(posedge wclk) begin
    note_edge(WRITE, wen_in);
  end

endmodule
