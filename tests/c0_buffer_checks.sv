// Clock gate checks of the replication buffer in revision C0, bound into the design
module c0_buffer_checks (
  input logic clk,
  input logic scan_en,
  input logic wr_en,
  input logic rd_en,
  input logic even_write,
  input logic odd_write
);

  // A bank is written only by a beat that the ingress writes, and by one
  // bank at a time
  always @(posedge clk) begin
    if (scan_en === 1'b0) begin
      if ((even_write === 1'b1 || odd_write === 1'b1) && wr_en !== 1'b1) begin
        $display("BENCH FAIL at %0t: buffer write enable without a write", $time);
        $error("buffer write enable without a write");
      end
      if (even_write === 1'b1 && odd_write === 1'b1) begin
        $display("BENCH FAIL at %0t: both buffer banks written at once", $time);
        $error("both buffer banks written at once");
      end
    end
  end

endmodule

bind repl_buffer c0_buffer_checks u_c0_buffer_checks (
  .clk        (clk),
  .scan_en    (scan_en),
  .wr_en      (wr_en),
  .rd_en      (rd_en),
  .even_write (even_write),
  .odd_write  (odd_write)
);
