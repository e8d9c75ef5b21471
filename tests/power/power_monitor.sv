`timescale 1ns/1ps

// Phase tracker and SRAM clock counters for the power runs of the workload test
//
// The phases follow the workload test at slider_decap's ports. Configuration
// runs from reset release to the first start beat taken, the minimum End.DX2
// frames to the 1001st, and the mixed load to the last end beat sent out.
// What comes after that last beat is only known at the end of the run, so
// every counter holds it apart and folds it into the mixed load whenever
// another frame leaves.

package power_phase_pkg;

  typedef enum int {RESET, CONFIGURATION, FRAMES, MIXED, TAIL} phase_t;
  localparam int PHASES = 5;
  localparam int MINIMUM_FRAMES = 1000;

  // Set on falling core clock edges only, so that every counter reads a
  // settled value on its rising edge
  phase_t phase = RESET;
  int unsigned frames_out = 0;
  bit window = 0;

endpackage


module power_phase_tracker (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic in_ready,
  input logic in_sop,
  input logic out_valid,
  input logic out_eop
);

  import power_phase_pkg::*;

  longint   cycles [PHASES] = '{default: 0};
  longint   pending_cycles = 0;
  longint   window_cycles = 0;
  real      start_ns [PHASES] = '{default: -1.0};
  real      last_frame_ns = -1.0;
  real      from_ns = 0.0;
  real      to_ns = -1.0;
  int       frames_in = 0;
  bit       released = 0;
  bit       frame_started = 0;
  bit       frame_ended = 0;

  // Sample the ports on the rising edge, act on the falling one
  always @(posedge clk) begin
    if (rst_n === 1'b1) released = 1;
    frame_started = in_valid === 1'b1 && in_ready === 1'b1 && in_sop === 1'b1 && released;
    frame_ended = out_valid === 1'b1 && out_eop === 1'b1 && phase == MIXED;
    if (phase == MIXED) pending_cycles++;
    else cycles[phase]++;
    if (window) window_cycles++;
  end

  always @(negedge clk) begin
    if (phase == RESET && released) begin
      phase = CONFIGURATION;
      start_ns[CONFIGURATION] = $realtime;
    end
    if (frame_started) begin
      frames_in++;
      if (frames_in == 1) begin
        phase = FRAMES;
        start_ns[FRAMES] = $realtime;
      end else if (frames_in == MINIMUM_FRAMES + 1) begin
        phase = MIXED;
        start_ns[MIXED] = $realtime;
      end
    end
    if (frame_ended) begin
      cycles[MIXED] += pending_cycles;
      pending_cycles = 0;
      last_frame_ns = $realtime;
      frames_out++;
    end
    frame_started = 0;
    frame_ended = 0;
    window = $realtime >= from_ns && (to_ns < 0.0 || $realtime < to_ns);
  end

  initial begin
    start_ns[RESET] = 0.0;
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
  end

  final begin
    cycles[TAIL] = pending_cycles;
    start_ns[TAIL] = last_frame_ns;
    $display("POWER end_ns %.3f", $realtime);
    $display("POWER frames_in %0d frames_out %0d", frames_in, frames_out);
    $display("POWER window_cycles %0d", window_cycles);
    for (int p = 0; p < PHASES; p++)
      $display("POWER phase %0d start_ns %.3f cycles %0d", p, start_ns[p], cycles[p]);
  end

endmodule


// Rising clock edges at one SRAM port, and those with the port enabled, by phase
module power_clock_counter #(
  parameter string MACRO = "",
  parameter string PIN = ""
) (
  input logic clock,
  input logic enable
);

  import power_phase_pkg::*;

  longint edges [PHASES] = '{default: 0};
  longint enabled [PHASES] = '{default: 0};
  longint pending_edges = 0;
  longint pending_enabled = 0;
  longint window_edges = 0;
  longint window_enabled = 0;
  int unsigned folded = 0;

  always @(posedge clock) begin
    if (window) begin
      window_edges++;
      window_enabled += enable === 1'b1;
    end
    if (folded != frames_out) begin
      edges[MIXED] += pending_edges;
      enabled[MIXED] += pending_enabled;
      pending_edges = 0;
      pending_enabled = 0;
      folded = frames_out;
    end
    if (phase == MIXED) begin
      pending_edges++;
      pending_enabled += enable === 1'b1;
    end else begin
      edges[phase]++;
      enabled[phase] += enable === 1'b1;
    end
  end

  final begin
    if (folded != frames_out) begin
      edges[MIXED] += pending_edges;
      enabled[MIXED] += pending_enabled;
    end else begin
      edges[TAIL] = pending_edges;
      enabled[TAIL] = pending_enabled;
    end
    $display("POWER port %m %s %s edges %0d %0d %0d %0d %0d enabled %0d %0d %0d %0d %0d window %0d %0d",
             MACRO, PIN, edges[0], edges[1], edges[2], edges[3], edges[4],
             enabled[0], enabled[1], enabled[2], enabled[3], enabled[4], window_edges, window_enabled);
  end

endmodule


bind slider_decap power_phase_tracker power_phases (
  .clk       (clk),
  .rst_n     (rst_n),
  .in_valid  (in_valid),
  .in_ready  (in_ready),
  .in_sop    (in_sop),
  .out_valid (out_valid),
  .out_eop   (out_eop)
);

bind fakeregfile_128x64 power_clock_counter #(.MACRO("fakeregfile_128x64"), .PIN("rclk"))
  power_read_port (.clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 power_clock_counter #(.MACRO("fakeregfile_128x64"), .PIN("wclk"))
  power_write_port (.clock(wclk), .enable(wen_in));
bind fakeram_256x64 power_clock_counter #(.MACRO("fakeram_256x64"), .PIN("clk"))
  power_port (.clock(clk), .enable(ce_in));
bind fakeram_256x128 power_clock_counter #(.MACRO("fakeram_256x128"), .PIN("clk"))
  power_port (.clock(clk), .enable(ce_in));
