// Header engine
//
// An engine takes the first four beats of one packet. As each beat is
// captured, every 8-byte position in it is reduced to what the walk needs: the
// class of its byte as a next header, the SRH checks and where the following
// header starts. The walk then reads one small table entry a cycle through a
// one-hot position, and beat 0's destination address is matched against the
// locators in the next cycle and cut into the key in the cycle after.
module header_engine #(
  parameter int ID = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          hdr_valid,
  input  logic [2:0]    hdr_engine,
  input  logic [1:0]    hdr_index,
  input  logic          hdr_last,
  input  logic [6:0]    hdr_bytes,
  input  logic [511:0]  hdr_data,
  input  logic          hdr_close,
  input  logic [2:0]    hdr_close_engine,
  output logic          idle,

  input  logic [1023:0] loc_prefix_ones,
  input  logic [1023:0] loc_prefix_zeros,
  input  logic [55:0]   loc_function_shift,
  input  logic [255:0]  loc_function_mask,
  input  logic [55:0]   loc_argument_shift,
  input  logic [63:0]   loc_argument_mask,

  output logic          key_valid,
  input  logic          key_take,
  output logic [3:0]    key_status,
  output logic [2:0]    key_locator,
  output logic [31:0]   key_function,
  output logic [7:0]    key_argument,

  output logic          walk_valid,
  input  logic          walk_take,
  output logic [3:0]    walk_status,
  output logic [7:0]    walk_offset
);

  localparam logic [2:0] ENGINE_ID = 3'(ID);

  // Beat capture
  logic       for_engine;
  logic       close_engine;
  logic [3:0] beat_load;
  logic       start_load;

  assign for_engine = hdr_valid & (hdr_engine == ENGINE_ID);
  assign close_engine = hdr_close & (hdr_close_engine == ENGINE_ID);

  for (genvar b = 0; b < 4; b++) begin : g_beat_load
    assign beat_load[b] = for_engine & (hdr_index == 2'(b));
  end

  assign start_load = beat_load[0];

  // Window clocks, one gate per beat
  logic [3:0] window_clk;

  for (genvar b = 0; b < 4; b++) begin : g_window_gate
    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (beat_load[b]),
      .test_enable (scan_en),
      .gclk        (window_clk[b])
    );
  end

  // Facts of the eight positions of the beat on the bus
  logic [7:0]      bus_ext;
  logic [7:0]      bus_routing;
  logic [7:0]      bus_eth;
  logic [7:0]      bus_type_ok;
  logic [7:0]      bus_sl_zero;
  logic [7:0][7:0] bus_length;

  for (genvar q = 0; q < 8; q++) begin : g_bus
    logic [7:0] header;

    assign header = hdr_data[64*q +: 8];
    assign bus_length[q] = hdr_data[64*q + 8 +: 8];
    assign bus_ext[q] = (header == 8'd0) | (header == 8'd43) | (header == 8'd60);
    assign bus_routing[q] = header == 8'd43;
    assign bus_eth[q] = header == 8'd143;
    assign bus_type_ok[q] = hdr_data[64*q + 16 +: 8] == 8'd4;
    assign bus_sl_zero[q] = hdr_data[64*q + 24 +: 8] == 8'd0;
  end

  // Header table for positions 5 to 31 (bytes 40 to 248)
  logic [31:5]      slot_ext;
  logic [31:5]      slot_routing;
  logic [31:5]      slot_eth;
  logic [31:5]      slot_type_ok;
  logic [31:5]      slot_sl_zero;
  logic [31:5]      slot_beyond;
  logic [31:5][4:0] slot_next;

  for (genvar p = 5; p < 32; p++) begin : g_slot
    localparam int BEAT = p / 8;
    localparam int LANE = p % 8;

    logic [8:0] follow;
    logic       ext_q;
    logic       routing_q;
    logic       eth_q;
    logic       type_ok_q;
    logic       sl_zero_q;
    logic       beyond_q;
    logic [4:0] next_q;

    // Position of the header after this one, in 8-byte units
    assign follow = 9'(p + 1) + {1'b0, bus_length[LANE]};

    always_ff @(posedge window_clk[BEAT]) begin
      ext_q     <= bus_ext[LANE];
      routing_q <= bus_routing[LANE];
      eth_q     <= bus_eth[LANE];
      type_ok_q <= bus_type_ok[LANE];
      sl_zero_q <= bus_sl_zero[LANE];
      beyond_q  <= |follow[8:5];
      next_q    <= follow[4:0];
    end

    assign slot_ext[p] = ext_q;
    assign slot_routing[p] = routing_q;
    assign slot_eth[p] = eth_q;
    assign slot_type_ok[p] = type_ok_q;
    assign slot_sl_zero[p] = sl_zero_q;
    assign slot_beyond[p] = beyond_q;
    assign slot_next[p] = next_q;
  end

  // Destination address and version from beat 0
  logic [127:0] address;
  logic         version_6;

  always_ff @(posedge window_clk[0]) begin
    for (int i = 0; i < 16; i++) begin
      address[127 - 8*i -: 8] <= hdr_data[8*(24 + i) +: 8];
    end
    version_6 <= hdr_data[7:4] == 4'd6;
  end

  // Packet end as far as this engine can see it
  logic [3:0] arrived;
  logic       ended;
  logic [1:0] last_beat;
  logic [6:0] last_bytes;
  logic [1:0] highest_beat;

  assign highest_beat = arrived[3] ? 2'd3 : arrived[2] ? 2'd2 : arrived[1] ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived    <= '0;
      ended      <= 1'b0;
      last_beat  <= '0;
      last_bytes <= '0;
    end else if (start_load) begin
      arrived    <= 4'b0001;
      ended      <= hdr_last;
      last_beat  <= 2'd0;
      last_bytes <= hdr_bytes;
    end else begin
      if (for_engine) begin
        arrived[hdr_index] <= 1'b1;
      end
      if (for_engine & hdr_last) begin
        ended      <= 1'b1;
        last_beat  <= hdr_index;
        last_bytes <= hdr_bytes;
      end else if (close_engine & ~ended) begin
        ended      <= 1'b1;
        last_beat  <= highest_beat;
        last_bytes <= 7'd64;
      end
    end
  end

  // Walk state
  logic        walking;
  logic        cur_ext;
  logic        cur_routing;
  logic        cur_eth;
  logic [31:5] pos_hot;
  logic [4:0]  pos;
  logic        pos_beyond;
  logic [2:0]  count;

  // Table entry at the walk position
  logic       entry_ext;
  logic       entry_routing;
  logic       entry_eth;
  logic       entry_type_ok;
  logic       entry_sl_zero;
  logic       entry_beyond;
  logic [4:0] entry_next;

  assign entry_ext = |(pos_hot & slot_ext);
  assign entry_routing = |(pos_hot & slot_routing);
  assign entry_eth = |(pos_hot & slot_eth);
  assign entry_type_ok = |(pos_hot & slot_type_ok);
  assign entry_sl_zero = |(pos_hot & slot_sl_zero);
  assign entry_beyond = |(pos_hot & slot_beyond);

  always_comb begin
    entry_next = '0;
    for (int p = 5; p < 32; p++) begin
      entry_next = entry_next | ({5{pos_hot[p]}} & slot_next[p]);
    end
  end

  // Header bytes 0 to 3 at the walk position
  logic [1:0] pos_beat;
  logic [2:0] pos_lane;
  logic       header_short;
  logic       header_ready;
  logic       header_outside;

  assign pos_beat = pos[4:3];
  assign pos_lane = pos[2:0];
  assign header_short = ended & (last_beat == pos_beat) & (last_bytes < {1'b0, pos_lane, 3'd4});
  assign header_ready = arrived[pos_beat] & ~header_short;
  assign header_outside = pos_beyond | (ended & (last_beat < pos_beat)) | header_short;

  // Inner frame bytes 0 to 15, which reach into the next beat from lane 7
  logic       frame_wraps;
  logic [1:0] frame_beat;
  logic [6:0] frame_need;
  logic       frame_short;
  logic       frame_ready;
  logic       frame_outside;

  assign frame_wraps = pos_lane == 3'd7;
  assign frame_beat = frame_wraps ? pos_beat + 2'd1 : pos_beat;
  assign frame_need = frame_wraps ? 7'd8 : {1'b0, pos_lane, 3'd0} + 7'd16;
  assign frame_short = ended & (last_beat == frame_beat) & (last_bytes < frame_need);
  assign frame_ready = arrived[frame_beat] & ~frame_short;
  assign frame_outside = pos_beyond | (frame_wraps & (pos_beat == 2'd3)) |
                         (ended & (last_beat < frame_beat)) | frame_short;

  // One walk step
  logic       step_done;
  logic [3:0] step_status;
  logic       advance;

  always_comb begin
    step_done = 1'b0;
    step_status = 4'd0;
    advance = 1'b0;
    if (walking) begin
      if (cur_eth) begin
        if (frame_outside) begin
          step_done = 1'b1;
          step_status = 4'd5;
        end else if (frame_ready) begin
          step_done = 1'b1;
          step_status = 4'd0;
        end
      end else if (cur_ext) begin
        if (count == 3'd6) begin
          step_done = 1'b1;
          step_status = 4'd4;
        end else if (header_outside) begin
          step_done = 1'b1;
          step_status = 4'd5;
        end else if (header_ready) begin
          if (cur_routing & ~entry_type_ok) begin
            step_done = 1'b1;
            step_status = 4'd6;
          end else if (cur_routing & ~entry_sl_zero) begin
            step_done = 1'b1;
            step_status = 4'd7;
          end else begin
            advance = 1'b1;
          end
        end
      end else begin
        step_done = 1'b1;
        step_status = 4'd6;
      end
    end
  end

  // The IPv6 next header (byte 6) is classed straight off the bus
  logic [7:0] first_header;

  assign first_header = hdr_data[55:48];

  always_ff @(posedge clk) begin
    if (rst) begin
      walking     <= 1'b0;
      cur_ext     <= 1'b0;
      cur_routing <= 1'b0;
      cur_eth     <= 1'b0;
      pos_hot     <= '0;
      pos         <= '0;
      pos_beyond  <= 1'b0;
      count       <= '0;
    end else if (start_load) begin
      walking     <= 1'b1;
      cur_ext     <= (first_header == 8'd0) | (first_header == 8'd43) | (first_header == 8'd60);
      cur_routing <= first_header == 8'd43;
      cur_eth     <= first_header == 8'd143;
      pos_hot     <= 27'd1;
      pos         <= 5'd5;
      pos_beyond  <= 1'b0;
      count       <= '0;
    end else if (advance) begin
      cur_ext     <= entry_ext;
      cur_routing <= entry_routing;
      cur_eth     <= entry_eth;
      for (int p = 5; p < 32; p++) begin
        pos_hot[p] <= ~entry_beyond & (entry_next == 5'(p));
      end
      pos         <= entry_next;
      pos_beyond  <= entry_beyond;
      count       <= count + 3'd1;
    end else if (step_done) begin
      walking     <= 1'b0;
    end
  end

  // Walk result
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid  <= 1'b0;
      walk_status <= '0;
      walk_offset <= '0;
    end else begin
      walk_valid <= step_done | (walk_valid & ~walk_take);
      if (step_done) begin
        walk_status <= step_status;
        walk_offset <= {pos, 3'd0};
      end
    end
  end

  // Locator match
  // A set bit of the ones or zeros term is an address bit that must be one or
  // zero. The terms already hold the valid bit and the prefix length.
  logic [7:0] hit;
  logic [7:0] first_hit;

  for (genvar l = 0; l < 8; l++) begin : g_match
    logic [127:0] mismatch;

    assign mismatch = (~address & loc_prefix_ones[128*l +: 128]) | (address & loc_prefix_zeros[128*l +: 128]);
    assign hit[l] = ~|mismatch;
  end

  assign first_hit[0] = hit[0];

  for (genvar l = 1; l < 8; l++) begin : g_first_hit
    assign first_hit[l] = hit[l] & ~|hit[l-1:0];
  end

  // Match stage, valid in the cycle after the match
  logic       match_none;
  logic [7:0] match_first;

  always_ff @(posedge clk) begin
    match_none  <= ~|hit;
    match_first <= first_hit;
  end

  // Cut terms of the matching locator, all zero without a match
  logic [2:0]  match_locator;
  logic [6:0]  match_function_shift;
  logic [31:0] match_function_mask;
  logic [6:0]  match_argument_shift;
  logic [7:0]  match_argument_mask;

  always_comb begin
    match_locator = '0;
    match_function_shift = '0;
    match_function_mask = '0;
    match_argument_shift = '0;
    match_argument_mask = '0;
    for (int l = 0; l < 8; l++) begin
      match_locator = match_locator | ({3{match_first[l]}} & 3'(l));
      match_function_shift = match_function_shift | ({7{match_first[l]}} & loc_function_shift[7*l +: 7]);
      match_function_mask = match_function_mask | ({32{match_first[l]}} & loc_function_mask[32*l +: 32]);
      match_argument_shift = match_argument_shift | ({7{match_first[l]}} & loc_argument_shift[7*l +: 7]);
      match_argument_mask = match_argument_mask | ({8{match_first[l]}} & loc_argument_mask[8*l +: 8]);
    end
  end

  // Function and argument cut, a rotation of the address and a mask
  logic [31:0] cut_function;
  logic [7:0]  cut_argument;

  assign cut_function = 32'({address, address} >> match_function_shift) & match_function_mask;
  assign cut_argument = 8'({address, address} >> match_argument_shift) & match_argument_mask;

  // Key
  logic match_pending;
  logic cut_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_pending <= 1'b0;
      cut_pending   <= 1'b0;
      key_valid     <= 1'b0;
      key_status    <= '0;
      key_locator   <= '0;
      key_function  <= '0;
      key_argument  <= '0;
    end else begin
      match_pending <= start_load;
      cut_pending   <= match_pending;
      key_valid     <= cut_pending | (key_valid & ~key_take);
      if (cut_pending) begin
        key_status   <= ~version_6 ? 4'd8 : match_none ? 4'd1 : 4'd0;
        key_locator  <= match_locator;
        key_function <= cut_function;
        key_argument <= cut_argument;
      end
    end
  end

  // Idle once both results are taken, including the cycle of the last take
  logic key_open;
  logic walk_open;

  assign key_open = match_pending | cut_pending | key_valid;
  assign walk_open = walking | walk_valid;
  assign idle = (~key_open | (key_valid & key_take)) & (~walk_open | (walk_valid & walk_take));

  // Checks start at the first reset, since flops power up in any state
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  // Interface checks, off while the reset is unknown at power-up
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) start_load |-> idle);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) key_take |-> key_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) walk_take |-> walk_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
                   for_engine & (hdr_index != 2'd0) |-> arrived[hdr_index - 2'd1] & ~arrived[hdr_index]);

endmodule
