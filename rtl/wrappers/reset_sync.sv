// Reset synchronizer, asserted asynchronously and released on the clock
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic clear_n;
  logic [1:0] stage;

  // Test mode holds the clear off so that scan shift is never reset
  assign clear_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n_sync = stage[1];

endmodule
