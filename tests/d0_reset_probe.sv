// Core reset starts and ends, and the registers that cut writes aim at, for the D0 bench
module d0_reset_probe (
  input logic        clk,
  input logic        rst,
  input logic [7:0]  pass_port,
  input logic [31:0] locator_word
);

  import d0_bench_pkg::*;

  logic        rst_last = 1'b0;
  logic [7:0]  pass_last = '0;
  logic [31:0] word_last = '0;

  // Sampled at the edge, so the values at a reset's first edge are the ones
  // that the reset is about to clear
  always @(posedge clk) begin
    if (rst === 1'b1 && rst_last !== 1'b1) begin
      reset_starts.push_back(sample_cycle);
      reset_registers.push_back('{cycle: sample_cycle, pass_port: pass_port, locator_word: locator_word});
    end
    if (rst !== 1'b1 && rst_last === 1'b1) begin
      reset_ends.push_back(sample_cycle);
    end
    if (rst === 1'b0 && (pass_port !== pass_last || locator_word !== word_last)) begin
      register_loads.push_back('{cycle: sample_cycle, pass_port: pass_port, locator_word: locator_word});
    end
    rst_last = rst;
    pass_last = pass_port;
    word_last = locator_word;
  end

endmodule

bind cfg_regs d0_reset_probe u_d0_reset_probe (
  .clk          (clk),
  .rst          (rst),
  .pass_port    (pass_port),
  .locator_word (prefix_word[3][0])
);

`ifdef D0_REPORT
// Rules of the core reset report, each side on its own clock. The slave
// raises its answer only after a cycle with its request low, and the core
// sees the request low for its next access only once it has seen the
// answer high, in the report's lowered or done state.
module d0_answer_probe (
  input logic clk,
  input logic rst,
  input logic req,
  input logic reset_answer
);

  import d0_bench_pkg::*;

  logic answer_last = 1'b0;
  logic req_last = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b0 && reset_answer === 1'b1 && answer_last === 1'b0 && req_last !== 1'b0) begin
      report_breaks++;
      $display("BENCH FAIL at %.3f ns: the slave raised reset_answer with its request up", $realtime);
      $error("reset_answer raised with the request up");
    end
    answer_last = (rst === 1'b0) ? reset_answer : 1'b1;
    req_last = req;
  end

endmodule

module d0_arm_probe (
  input logic       clk,
  input logic       armed,
  input logic [1:0] report
);

  import d0_bench_pkg::*;

  localparam logic [1:0] REPORT_LOWERED = 2'd2;
  localparam logic [1:0] REPORT_DONE = 2'd3;

  logic       armed_last = 1'b1;
  logic [1:0] report_last = REPORT_DONE;

  always @(posedge clk) begin
    if (armed === 1'b1 && armed_last === 1'b0 && report_last !== REPORT_LOWERED && report_last !== REPORT_DONE) begin
      report_breaks++;
      $display("BENCH FAIL at %.3f ns: the core took the request as low in report state %0d, before the answer was seen",
               $realtime, report_last);
      $error("request taken as low before the answer was seen");
    end
    armed_last = armed;
    report_last = report;
  end

endmodule

bind ahb_slave d0_answer_probe u_d0_answer_probe (
  .clk          (clk),
  .rst          (rst),
  .req          (req),
  .reset_answer (reset_answer)
);

bind cfg_regs d0_arm_probe u_d0_arm_probe (
  .clk    (clk),
  .armed  (armed),
  .report (report)
);
`endif
