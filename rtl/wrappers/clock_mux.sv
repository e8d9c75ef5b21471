// Clock root mux, test clock when select is high
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk_test : clk_func;

endmodule
