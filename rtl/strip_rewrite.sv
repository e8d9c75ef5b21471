// Strip and rewrite
//
// Each output beat arrives as a buffer pair with a lane shift from the copy
// sequencer. We register the pair, shift it down by 0, 4, 8 or 12 lanes and
// then by 0 to 3 lanes, so that output lane L is pair lane L + shift. On the
// first beat of a copy the VLAN edit rebuilds lanes 0 to 3, and bytes past the
// beat's size are cleared before the egress register.
module strip_rewrite (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [1023:0] rd_data,
  input  logic          sq_valid,
  input  logic          sq_sop,
  input  logic          sq_eop,
  input  logic [6:0]    sq_bytes,
  input  logic [3:0]    sq_shift,
  input  logic [1:0]    sq_op,
  input  logic [31:0]   sq_tag,
  input  logic [7:0]    sq_port,
  input  logic [7:0]    sq_circuit,
  input  logic [1:0]    sq_kind,
  input  logic          sq_error,

  output logic          out_valid,
  output logic          out_sop,
  output logic          out_eop,
  output logic [6:0]    out_bytes,
  output logic [511:0]  out_data,
  output logic [7:0]    out_port,
  output logic [7:0]    out_circuit,
  output logic [1:0]    out_kind,
  output logic          out_error
);

  localparam logic [1:0] OP_PUSH = 2'd1;
  localparam logic [1:0] OP_POP = 2'd2;
  localparam logic [1:0] OP_TRANSLATE = 2'd3;

  // Control in step with the pair read
  logic        read_valid;
  logic        read_sop;
  logic        read_eop;
  logic [6:0]  read_bytes;
  logic [3:0]  read_shift;
  logic [1:0]  read_op;
  logic [31:0] read_tag;
  logic [7:0]  read_port;
  logic [7:0]  read_circuit;
  logic [1:0]  read_kind;
  logic        read_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= sq_valid;
    end
  end

  // No clock gate here, because sq_valid arrives late, behind the rewrite table output
  always_ff @(posedge clk) begin
    read_sop <= sq_sop;
    read_eop <= sq_eop;
    read_bytes <= sq_bytes;
    read_shift <= sq_shift;
    read_op <= sq_op;
    read_tag <= sq_tag;
    read_port <= sq_port;
    read_circuit <= sq_circuit;
    read_kind <= sq_kind;
    read_error <= sq_error;
  end

  // Pair register; lane 31 is never selected
  logic         pair_valid;
  logic [991:0] pair_data;
  logic         pair_sop;
  logic         pair_eop;
  logic [6:0]   pair_bytes;
  logic [63:0]  pair_mask;
  logic [3:0]   pair_shift;
  logic [1:0]   pair_op;
  logic [31:0]  pair_tag;
  logic [7:0]   pair_port;
  logic [7:0]   pair_circuit;
  logic [1:0]   pair_kind;
  logic         pair_error;
  logic         pair_clk;
  logic [63:0]  read_mask;

  for (genvar b = 0; b < 64; b++) begin : g_read_mask
    assign read_mask[b] = read_bytes > 7'(b);
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= read_valid;
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_data <= rd_data[991:0];
    pair_sop <= read_sop;
    pair_eop <= read_eop;
    pair_bytes <= read_bytes;
    pair_mask <= read_mask;
    pair_shift <= read_shift;
    pair_op <= read_op;
    pair_tag <= read_tag;
    pair_port <= read_port;
    pair_circuit <= read_circuit;
    pair_kind <= read_kind;
    pair_error <= read_error;
  end

  // Coarse shift by 0, 4, 8 or 12 lanes. Coarse lane m is pair lane
  // 4 * shift[3:2] - 1 + m, so pop can reach one lane below the fine shift.
  logic [1023:0] pair_extended;
  logic [639:0]  coarse_next;

  assign pair_extended = {pair_data, 32'd0};

  always_comb begin
    case (pair_shift[3:2])
      2'd0: coarse_next = pair_extended[639:0];
      2'd1: coarse_next = pair_extended[767:128];
      2'd2: coarse_next = pair_extended[895:256];
      default: coarse_next = pair_extended[1023:384];
    endcase
  end

  // Lanes 0 to 2 of a first beat come from one lane further for push and one
  // lane nearer for pop
  logic [2:0] head_select;
  logic       tag_lane;

  always_comb begin
    head_select = {1'b0, pair_shift[1:0]} + 3'd1;
    if (pair_sop && pair_op == OP_PUSH) begin
      head_select = {1'b0, pair_shift[1:0]} + 3'd2;
    end else if (pair_sop && pair_op == OP_POP) begin
      head_select = {1'b0, pair_shift[1:0]};
    end
  end

  assign tag_lane = pair_sop & ((pair_op == OP_PUSH) | (pair_op == OP_TRANSLATE));

  logic         coarse_valid;
  logic [639:0] coarse_data;
  logic [1:0]   coarse_fine;
  logic [2:0]   coarse_head;
  logic         coarse_tag_lane;
  logic [31:0]  coarse_tag;
  logic         coarse_sop;
  logic         coarse_eop;
  logic [6:0]   coarse_bytes;
  logic [63:0]  coarse_mask;
  logic [7:0]   coarse_port;
  logic [7:0]   coarse_circuit;
  logic [1:0]   coarse_kind;
  logic         coarse_error;
  logic         coarse_clk;

  clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gclk        (coarse_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= pair_valid;
    end
  end

  always_ff @(posedge coarse_clk) begin
    coarse_data <= coarse_next;
    coarse_fine <= pair_shift[1:0];
    coarse_head <= head_select;
    coarse_tag_lane <= tag_lane;
    coarse_tag <= pair_tag;
    coarse_sop <= pair_sop;
    coarse_eop <= pair_eop;
    coarse_bytes <= pair_bytes;
    coarse_mask <= pair_mask;
    coarse_port <= pair_port;
    coarse_circuit <= pair_circuit;
    coarse_kind <= pair_kind;
    coarse_error <= pair_error;
  end

  // Fine shift, VLAN edit and byte mask
  logic [415:0] main_lanes;
  logic [95:0]  head_lanes;
  logic [31:0]  tag_word;
  logic [511:0] edited;
  logic [63:0]  byte_keep;
  logic [511:0] beat_next;

  // Output lanes 3 to 15, where lane L is coarse lane L + 1 + fine
  always_comb begin
    case (coarse_fine)
      2'd0: main_lanes = coarse_data[543:128];
      2'd1: main_lanes = coarse_data[575:160];
      2'd2: main_lanes = coarse_data[607:192];
      default: main_lanes = coarse_data[639:224];
    endcase
  end

  always_comb begin
    case (coarse_head)
      3'd0: head_lanes = coarse_data[95:0];
      3'd1: head_lanes = coarse_data[127:32];
      3'd2: head_lanes = coarse_data[159:64];
      3'd3: head_lanes = coarse_data[191:96];
      3'd4: head_lanes = coarse_data[223:128];
      default: head_lanes = coarse_data[255:160];
    endcase
  end

  // TAG[31:24] goes out first, as byte 12
  assign tag_word = {coarse_tag[7:0], coarse_tag[15:8], coarse_tag[23:16], coarse_tag[31:24]};

  assign edited[95:0] = head_lanes;
  assign edited[127:96] = coarse_tag_lane ? tag_word : main_lanes[31:0];
  assign edited[511:128] = main_lanes[415:32];

  assign byte_keep = coarse_mask & {64{coarse_valid & ~rst}};

  for (genvar b = 0; b < 64; b++) begin : g_keep
    assign beat_next[8*b +: 8] = edited[8*b +: 8] & {8{byte_keep[b]}};
  end

  // Egress register. Data is clocked once more after the last beat, and in
  // reset, to return to zero.
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (coarse_valid | out_valid | rst),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= beat_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_bytes <= '0;
      out_port <= '0;
      out_circuit <= '0;
      out_kind <= '0;
      out_error <= 1'b0;
    end else begin
      out_valid <= coarse_valid;
      out_sop <= coarse_valid & coarse_sop;
      out_eop <= coarse_valid & coarse_eop;
      out_bytes <= coarse_valid ? coarse_bytes : 7'd0;
      out_port <= coarse_valid ? coarse_port : 8'd0;
      out_circuit <= coarse_valid ? coarse_circuit : 8'd0;
      out_kind <= coarse_valid ? coarse_kind : 2'd0;
      out_error <= coarse_valid & coarse_error;
    end
  end

  logic unused;

  assign unused = ^rd_data[1023:992];

endmodule
