// Replication buffer: 256 beats in two banks by beat address bit 0, eight 64-bit columns each
module repl_buffer (
  input  logic          clk,
  input  logic          wr_en,
  input  logic [7:0]    wr_addr,
  input  logic [511:0]  wr_data,
  input  logic          rd_en,
  input  logic [7:0]    rd_addr,
  output logic [1023:0] rd_data
);

  // Beat a is in bank a[0] and beat a + 1 in the other one, one row further
  // on when a is odd
  logic [6:0]   even_row;
  logic [6:0]   odd_row;
  logic [511:0] even_data;
  logic [511:0] odd_data;
  logic         odd_first;

  assign odd_row = rd_addr[7:1];
  assign even_row = rd_addr[7:1] + {6'd0, rd_addr[0]};

  for (genvar c = 0; c < 8; c++) begin : g_column
    sram_1r1w_128x64 u_even (
      .clk   (clk),
      .ren   (rd_en),
      .raddr (even_row),
      .rdata (even_data[64*c +: 64]),
      .wen   (wr_en & ~wr_addr[0]),
      .waddr (wr_addr[7:1]),
      .wdata (wr_data[64*c +: 64])
    );

    sram_1r1w_128x64 u_odd (
      .clk   (clk),
      .ren   (rd_en),
      .raddr (odd_row),
      .rdata (odd_data[64*c +: 64]),
      .wen   (wr_en & wr_addr[0]),
      .waddr (wr_addr[7:1]),
      .wdata (wr_data[64*c +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      odd_first <= rd_addr[0];
    end
  end

  assign rd_data = odd_first ? {even_data, odd_data} : {odd_data, even_data};

endmodule
