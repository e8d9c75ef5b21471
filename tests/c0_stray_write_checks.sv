// Bound checks that a stray odd-bank buffer write (C0's mutant 12) never reaches the egress bus

// Counts for the benches that want them
package stray_write_counts;
  int stray_cycles = 0;
  int partner_stray = 0;
  int partner_unwritten = 0;
  int largest_use = 0;
  int window_use = 0;
  int full_stray = 0;
  int failures = 0;
endpackage

module c0_stray_write_checks (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        wr_en,
  input logic [7:0]  wr_addr,
  input logic [8:0]  wr_ptr,
  input logic [8:0]  free_ptr,
  input logic        rd_en,
  input logic [7:0]  rd_addr,
  input logic        pair_valid,
  input logic        pair_sop,
  input logic [1:0]  pair_op,
  input logic [3:0]  pair_shift,
  input logic [63:0] pair_mask
);

  import stray_write_counts::*;

  localparam int UNWRITTEN = 0;
  localparam int WRITTEN = 1;
  localparam int STRAY = 2;
  localparam int REPORTS = 5;

  // What each beat address holds: nothing written since the last reset, a
  // beat written since, or whatever a stray write may have left after it.
  // A cycle counts as a stray write whenever the mutant would write, with
  // or without the mutant in the RTL.
  int beat_state [256];

  bit       armed = 0;
  bit [7:0] next_write = '0;
  int       reports = 0;

  // Reads in step with strip and rewrite: the read edge, then the pair register
  bit read_taken = 0;
  int read_low = WRITTEN;
  int read_high = WRITTEN;
  bit [7:0] read_address = '0;
  bit pair_taken = 0;
  int pair_low = WRITTEN;
  int pair_high = WRITTEN;
  bit [7:0] pair_address = '0;

  function automatic void fail(string message);
    failures++;
    if (reports < REPORTS) begin
      $display("BENCH FAIL at %0t: stray-write check: %s", $time, message);
      $error("stray-write check: %s", message);
    end else if (reports == REPORTS) begin
      $display("BENCH FAIL at %0t: stray-write check: further failures not shown", $time);
      $error("stray-write check failures");
    end
    reports++;
  endfunction

  function automatic string state_name(int state);
    return (state == UNWRITTEN) ? "no beat written since the core reset" : "a stray write after its last beat";
  endfunction

  // Pair lane of each kept output byte, as strip and rewrite selects it
  function automatic void check_pair();
    bit uses_low = 0;
    bit uses_high = 0;
    int low_byte = -1;
    int high_byte = -1;
    for (int b = 0; b < 64; b++) begin
      int lane = b / 4;
      int source = pair_shift + lane;
      if (pair_mask[b] !== 1'b1) continue;
      if (pair_sop && lane == 3 && (pair_op == 2'd1 || pair_op == 2'd3)) continue;
      if (pair_sop && lane < 3 && pair_op == 2'd1) source++;
      if (pair_sop && lane < 3 && pair_op == 2'd2) source--;
      if (source < 0) continue;
      if (source < 16) begin
        uses_low = 1;
        if (low_byte < 0) low_byte = b;
      end else begin
        uses_high = 1;
        if (high_byte < 0) high_byte = b;
      end
    end

    if (uses_low && pair_low != WRITTEN)
      fail($sformatf("output byte %0d came from buffer beat %0d, which holds %s", low_byte, pair_address,
                     state_name(pair_low)));
    if (uses_high && pair_high != WRITTEN)
      fail($sformatf("output byte %0d came from buffer beat %0d, which holds %s", high_byte, 8'(pair_address + 1),
                     state_name(pair_high)));
    if (!uses_high && pair_high == STRAY) partner_stray++;
    if (!uses_high && pair_high == UNWRITTEN) partner_unwritten++;
  endfunction

  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      armed = 0;
    end else if (rst === 1'b1) begin
      armed = 1;
      next_write = '0;
      foreach (beat_state[a]) beat_state[a] = UNWRITTEN;
      read_taken = 0;
      pair_taken = 0;
    end else if (armed) begin
      int used;

      used = 9'(wr_ptr - free_ptr);

      // A stray write lands on the beat that the next real write takes
      if (wr_addr !== next_write)
        fail($sformatf("buffer write address %0d is not the next beat to write, %0d", wr_addr, next_write));

      // That beat is never one that a packet still holds
      if (used > largest_use) largest_use = used;
      if (used > window_use) window_use = used;
      if (used > 255)
        fail($sformatf("the buffer holds %0d beats, so the beat at the write pointer is still in use", used));

      // Bytes that reach the egress register come from written beats only
      if (pair_valid !== pair_taken)
        fail($sformatf("pair register %s, out of step with the buffer reads", pair_valid ? "loaded" : "idle"));
      if (pair_valid === 1'b1 && pair_taken) check_pair();

      // A read takes the state before this edge's write, because the macro
      // returns the old word when a row is read and written in one cycle
      pair_taken = read_taken;
      pair_low = read_low;
      pair_high = read_high;
      pair_address = read_address;
      read_taken = rd_en === 1'b1;
      if (read_taken) begin
        read_address = rd_addr;
        read_low = beat_state[rd_addr];
        read_high = beat_state[8'(rd_addr + 1)];
      end

      if (wr_en === 1'b1) begin
        beat_state[wr_addr] = WRITTEN;
        next_write++;
      end else if (wr_addr[0] === 1'b1) begin
        beat_state[wr_addr] = STRAY;
        stray_cycles++;
        if (used >= 253) full_stray++;
      end
    end
  end

  final begin
    $display("stray-write checks: %0d cycles with a stray odd-bank write (%0d of them with 253 or more beats in use), %0d pair reads whose unused second beat held a stray write and %0d whose unused second beat was unwritten, largest buffer use %0d beats, %0d failures",
             stray_cycles, full_stray, partner_stray, partner_unwritten, largest_use, failures);
  end

endmodule

bind slider_decap c0_stray_write_checks u_stray_write_checks (
  .clk        (core_clk),
  .rst        (core_rst),
  .scan_en    (scan_en),
  .wr_en      (buf_wr_en),
  .wr_addr    (buf_wr_addr),
  .wr_ptr     (buf_wr_ptr),
  .free_ptr   (buf_free_ptr),
  .rd_en      (buf_rd_en),
  .rd_addr    (buf_rd_addr),
  .pair_valid (u_strip_rewrite.pair_valid),
  .pair_sop   (u_strip_rewrite.pair_sop),
  .pair_op    (u_strip_rewrite.pair_op),
  .pair_shift (u_strip_rewrite.pair_shift),
  .pair_mask  (u_strip_rewrite.pair_mask)
);
