// Simulation model of the 128 x 64 register file macro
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

  // Inputs held for the whole cycle
  //
  // In this block both ports are driven from flops on the core clock, which
  // reaches the macro ungated, so in a zero-delay run a port's inputs change
  // only in the time step of its rising clock. An access whose inputs moved
  // between two edges fails here, because its port is then clocked off the
  // wrong edge or by another clock, and its data can still come out right.
  realtime write_edge = -1.0;
  realtime write_change = -1.0;
  realtime read_edge = -1.0;
  realtime read_change = -1.0;

  // Event controls rather than sensitivity lists, because Verilator takes an
  // always @(list) for combinational logic and did not rerun it on a change
  always begin
    @(wen_in or waddr_in or wdata_in or wmask_in);
    write_change = $realtime;
  end

  always begin
    @(ren_in or raddr_in);
    read_change = $realtime;
  end

  always @(posedge wclk) begin
    if (wen_in && write_edge >= 0.0 && write_change > write_edge) begin
      $display("BENCH FAIL at %.3f ns: %m write inputs changed at %.3f ns, between write clock edges at %.3f and %.3f ns",
               $realtime, write_change, write_edge, $realtime);
      $error("write inputs not held since the last write clock edge");
    end
    write_edge = $realtime;
  end

  always @(posedge rclk) begin
    if (ren_in && read_edge >= 0.0 && read_change > read_edge) begin
      $display("BENCH FAIL at %.3f ns: %m read inputs changed at %.3f ns, between read clock edges at %.3f and %.3f ns",
               $realtime, read_change, read_edge, $realtime);
      $error("read inputs not held since the last read clock edge");
    end
    read_edge = $realtime;
  end

endmodule
