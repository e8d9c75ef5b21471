`timescale 1ns/1ps

// Register file model clocked on the falling edge by flops on the rising one,
// which its input checks must refuse on both ports. With +aligned it is
// clocked on the rising edge and must pass.
module bad_regfile_clock_tb;

  logic        clk = 0;
  logic        aligned = 0;
  logic        wen = 0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic        ren = 0;
  logic [6:0]  raddr = '0;
  logic [63:0] rdata;

  always #0.5 clk = ~clk;

  // Writes in order, each word read back in the next cycle
  always @(posedge clk) begin
    wen <= 1'b1;
    waddr <= waddr + 7'd1;
    wdata <= {$urandom, $urandom};
    ren <= wen;
    raddr <= waddr;
  end

  fakeregfile_128x64 u_macro (
    .rclk      (aligned ? clk : ~clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (aligned ? clk : ~clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  initial begin
    aligned = $test$plusargs("aligned");
    #20;
    $display("BENCH PASS");
    $finish;
  end

endmodule
