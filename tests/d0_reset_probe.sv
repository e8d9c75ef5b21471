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
