// Ingress
//
// Beats are registered at the pins and handled from a head stage, which is the
// pin register or, after a stall, a one-beat skid register beside it. The head
// beat is framed and capped, written to the replication buffer and, for beats
// 0 to 3, sent to its packet's header engine. A start beat waits at the head
// until the engine in turn is idle and fewer than 14 packets are in flight, and
// in_ready falls while the skid register is full or the buffer is nearly full.
module ingress #(
  parameter int ENGINES = 4
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic               in_sop,
  input  logic               in_eop,
  input  logic [6:0]         in_bytes,
  input  logic [511:0]       in_data,

  output logic               buf_wr_en,
  output logic [7:0]         buf_wr_addr,
  output logic [511:0]       buf_wr_data,
  output logic [8:0]         buf_wr_ptr,
  input  logic [8:0]         buf_free_ptr,

  output logic               hdr_valid,
  output logic [2:0]         hdr_engine,
  output logic [1:0]         hdr_index,
  output logic               hdr_last,
  output logic [6:0]         hdr_bytes,
  output logic [511:0]       hdr_data,
  output logic               hdr_close,
  output logic [2:0]         hdr_close_engine,
  input  logic [ENGINES-1:0] eng_idle,

  output logic               pkt_valid,
  input  logic               pkt_take,
  output logic [8:0]         pkt_start,
  output logic               end_valid,
  input  logic               end_take,
  output logic [8:0]         end_last,
  output logic [6:0]         end_bytes,
  output logic               end_error,
  input  logic               pkt_retire,

  output logic               cnt_pkt_in,
  output logic               cnt_drop_length,
  output logic               cnt_error
);

  // Pin register, which holds while in_ready is low
  logic         pin_valid;
  logic         pin_sop;
  logic         pin_eop;
  logic [6:0]   pin_bytes;
  logic [511:0] pin_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_sop <= 1'b0;
      pin_eop <= 1'b0;
    end else if (in_ready) begin
      pin_sop <= in_sop;
      pin_eop <= in_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      pin_bytes <= in_bytes;
      pin_data  <= in_data;
    end
  end

  // Byte keep of the pin beat. Bytes of an end beat above its size read as
  // zero to every reader: the decodes below, the skid register, the buffer and
  // the engines. The size compare is split into its high and low three bits
  // to keep the decode shallow.
  logic [6:0]   pin_size;
  logic         pin_full;
  logic [7:0]   high_greater;
  logic [7:0]   high_equal;
  logic [7:0]   low_greater;
  logic [63:0]  pin_keep;
  logic [511:0] pin_beat;

  assign pin_size = ((pin_bytes == 7'd0) | (pin_bytes > 7'd64)) ? 7'd64 : pin_bytes;
  assign pin_full = ~pin_eop | (pin_bytes == 7'd0) | pin_bytes[6];

  assign high_greater[7] = 1'b0;
  assign low_greater[7] = 1'b0;

  for (genvar i = 0; i < 8; i++) begin : g_size_decode
    assign high_equal[i] = pin_bytes[5:3] == 3'(i);
  end

  for (genvar i = 0; i < 7; i++) begin : g_size_compare
    assign high_greater[i] = pin_bytes[5:3] > 3'(i);
    assign low_greater[i] = pin_bytes[2:0] > 3'(i);
  end

  for (genvar b = 0; b < 64; b++) begin : g_pin_keep
    assign pin_keep[b] = pin_full | high_greater[b / 8] | (high_equal[b / 8] & low_greater[b % 8]);
    assign pin_beat[8*b +: 8] = pin_data[8*b +: 8] & {8{pin_keep[b]}};
  end

  // Beat fields of the pin beat. Beat 0 fields are decoded before the head
  // select so that the start decision does not wait for the 512-bit mux.
  logic        pin_version_6;
  logic [15:0] pin_payload;
  logic        pin_too_long;
  logic        pin_first_at_cap;
  logic [6:0]  pin_first_cap_bytes;
  logic [13:0] pin_cap_end;

  assign pin_version_6 = pin_beat[7:4] == 4'd6;
  assign pin_payload = {pin_beat[39:32], pin_beat[47:40]};
  assign pin_too_long = pin_version_6 & (pin_payload > 16'd9560);
  assign pin_first_at_cap = pin_version_6 & (pin_payload <= 16'd24);
  assign pin_first_cap_bytes = pin_payload[6:0] + 7'd40;
  assign pin_cap_end = pin_version_6 ? pin_payload[13:0] + 14'd39 : 14'd9599;

  // Skid register, a copy of the pin register while empty, so it already
  // holds a pin beat that stalls. A pin beat behind a stalled skid beat stays
  // where it is, because in_ready is low while the skid register is full.
  logic         skid_valid;
  logic         skid_sop;
  logic         skid_eop;
  logic [6:0]   skid_size;
  logic [511:0] skid_data;
  logic         skid_version_6;
  logic         skid_too_long;
  logic         skid_first_at_cap;
  logic [6:0]   skid_first_cap_bytes;
  logic [13:0]  skid_cap_end;

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_sop             <= pin_sop;
      skid_eop             <= pin_eop;
      skid_size            <= pin_size;
      skid_data            <= pin_beat;
      skid_version_6       <= pin_version_6;
      skid_too_long        <= pin_too_long;
      skid_first_at_cap    <= pin_first_at_cap;
      skid_first_cap_bytes <= pin_first_cap_bytes;
      skid_cap_end         <= pin_cap_end;
    end
  end

  // Head stage
  logic         head_valid;
  logic         head_sop;
  logic         head_eop;
  logic [6:0]   head_size;
  logic [511:0] head_data;
  logic         head_version_6;
  logic         head_too_long;
  logic         head_first_at_cap;
  logic [6:0]   head_first_cap_bytes;
  logic [13:0]  head_cap_end;
  logic         head_go;

  assign head_valid = skid_valid | pin_valid;
  assign head_sop = skid_valid ? skid_sop : pin_sop;
  assign head_eop = skid_valid ? skid_eop : pin_eop;
  assign head_size = skid_valid ? skid_size : pin_size;
  assign head_version_6 = skid_valid ? skid_version_6 : pin_version_6;
  assign head_too_long = skid_valid ? skid_too_long : pin_too_long;
  assign head_first_at_cap = skid_valid ? skid_first_at_cap : pin_first_at_cap;
  assign head_first_cap_bytes = skid_valid ? skid_first_cap_bytes : pin_first_cap_bytes;
  assign head_cap_end = skid_valid ? skid_cap_end : pin_cap_end;

  // The byte keep is folded into the select of the pin beat, so the beat data
  // passes one AND-OR gate on its way to the buffer and the engines
  for (genvar b = 0; b < 64; b++) begin : g_head_data
    logic pin_select;

    assign pin_select = ~skid_valid & pin_keep[b];
    assign head_data[8*b +: 8] = (skid_data[8*b +: 8] & {8{skid_valid}}) | (pin_data[8*b +: 8] & {8{pin_select}});
  end

  // Buffer room: the pin and skid beats, one arriving and one more accepted
  // need at most four free beats.
  logic [8:0] wr_ptr;
  logic [8:0] used;
  logic       room;
  logic       skid_valid_next;

  assign used = wr_ptr - buf_free_ptr;
  assign room = used <= 9'd252;
  assign skid_valid_next = head_valid & ~head_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      pin_valid  <= in_ready ? in_valid : (pin_valid & skid_valid);
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next & room;
    end
  end

  // Packet in progress
  logic       pkt_open;
  logic       pkt_skip;
  logic [2:0] turn;
  logic [2:0] cur_engine;
  logic [7:0] beat_count;
  logic       header_beats;
  logic       cap_next;
  logic [7:0] cap_beat;
  logic [6:0] cap_bytes;
  logic       cur_version_6;

  // Head beat against its cap
  logic [7:0] beat_index;
  logic       at_cap;
  logic [6:0] cap_limit;
  logic       beat_version_6;

  assign beat_index = head_sop ? 8'd0 : beat_count;
  assign at_cap = head_sop ? head_first_at_cap : cap_next;
  assign cap_limit = head_sop ? head_first_cap_bytes : cap_bytes;
  assign beat_version_6 = head_sop ? head_version_6 : cur_version_6;

  // Start conditions
  logic [ENGINES-1:0] idle_seen;
  logic               turn_idle;
  logic [3:0]         in_flight;
  logic               flight_full;

  always_comb begin
    turn_idle = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      turn_idle = turn_idle | (idle_seen[e] & (turn == 3'(e)));
    end
  end

  // A start beat that finds a packet open first closes it, in a cycle of its
  // own, so that one cycle never pushes two end records.
  logic start_ok;
  logic need_close;
  logic admit;
  logic drop;
  logic write;
  logic last;

  assign start_ok = ~pkt_open & turn_idle & ~flight_full;
  assign need_close = head_valid & head_sop & pkt_open;
  assign head_go = head_valid & (~head_sop | start_ok);
  assign admit = head_valid & head_sop & start_ok & ~head_too_long;
  assign drop = head_valid & head_sop & start_ok & head_too_long;
  assign write = head_valid & (head_sop ? start_ok & ~head_too_long : pkt_open);
  assign last = write & (head_eop | at_cap);

  // Bytes kept and error at the last beat
  logic [6:0] kept_bytes;
  logic       capped;
  logic       shortened;

  assign kept_bytes = (~head_eop | (at_cap & (head_size > cap_limit))) ? cap_limit : head_size;
  assign capped = at_cap & (~head_eop | (head_size > cap_limit));
  assign shortened = beat_version_6 & head_eop & (~at_cap | (head_size < cap_limit));

  // Cap of a new packet, loaded while its start beat waits at the head
  logic start_waits;

  assign start_waits = head_valid & head_sop & ~pkt_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_open      <= 1'b0;
      pkt_skip      <= 1'b0;
      turn          <= '0;
      cur_engine    <= '0;
      beat_count    <= '0;
      header_beats  <= 1'b1;
      cap_next      <= 1'b0;
      cap_beat      <= '0;
      cap_bytes     <= '0;
      cur_version_6 <= 1'b0;
    end else begin
      if (need_close) begin
        pkt_open <= 1'b0;
      end else if (head_go & head_sop) begin
        pkt_open <= admit & ~last;
        pkt_skip <= ((admit & last) | drop) & ~head_eop;
      end else if (head_go & pkt_open) begin
        pkt_open <= ~last;
        pkt_skip <= last & ~head_eop;
      end else if (head_go & pkt_skip) begin
        pkt_skip <= ~head_eop;
      end

      if (admit) begin
        turn       <= (turn == 3'(ENGINES - 1)) ? 3'd0 : turn + 3'd1;
        cur_engine <= turn;
      end

      if (start_waits) begin
        beat_count    <= 8'd1;
        header_beats  <= 1'b1;
        cap_next      <= head_cap_end[13:6] == 8'd1;
        cap_beat      <= head_cap_end[13:6];
        cap_bytes     <= {1'b0, head_cap_end[5:0]} + 7'd1;
        cur_version_6 <= head_version_6;
      end else if (write) begin
        beat_count   <= beat_count + 8'd1;
        header_beats <= beat_count < 8'd3;
        cap_next     <= beat_count + 8'd1 == cap_beat;
      end
    end
  end

  // Buffer write
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
    end else if (write) begin
      wr_ptr <= wr_ptr + 9'd1;
    end
  end

  assign buf_wr_en = write;
  assign buf_wr_addr = wr_ptr[7:0];
  assign buf_wr_data = head_data;
  assign buf_wr_ptr = wr_ptr;

  // Header beats, beats 0 to 3 of each admitted packet
  assign hdr_valid = head_valid & (head_sop ? start_ok & ~head_too_long : pkt_open & header_beats);
  assign hdr_engine = head_sop ? turn : cur_engine;
  assign hdr_index = beat_index[1:0];
  assign hdr_last = last;
  assign hdr_bytes = last ? kept_bytes : 7'd64;
  assign hdr_data = head_data;
  assign hdr_close = need_close & header_beats;
  assign hdr_close_engine = cur_engine;

  // Engine idle as seen last cycle, less the engine just given a packet
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rst) begin
        idle_seen[e] <= 1'b0;
      end else begin
        idle_seen[e] <= eng_idle[e] & ~(admit & (turn == 3'(e)));
      end
    end
  end

  // Packets in flight
  logic [3:0] in_flight_next;

  always_comb begin
    in_flight_next = in_flight;
    if (admit & ~pkt_retire) begin
      in_flight_next = in_flight + 4'd1;
    end else if (~admit & pkt_retire) begin
      in_flight_next = in_flight - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight   <= '0;
      flight_full <= 1'b0;
    end else begin
      in_flight   <= in_flight_next;
      flight_full <= in_flight_next >= 4'd14;
    end
  end

  // Packet records: 16 entries behind a registered head
  logic [4:0]  pkt_wr;
  logic [4:0]  pkt_rd;
  logic [8:0]  pkt_start_mem [16];
  logic        pkt_empty;
  logic        pkt_head_free;

  assign pkt_empty = pkt_wr == pkt_rd;
  assign pkt_head_free = ~pkt_valid | pkt_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_valid <= 1'b0;
      pkt_wr    <= '0;
      pkt_rd    <= '0;
    end else begin
      if (pkt_head_free) begin
        pkt_valid <= ~pkt_empty | admit;
        if (~pkt_empty) begin
          pkt_rd <= pkt_rd + 5'd1;
        end
      end
      if (admit & ~(pkt_head_free & pkt_empty)) begin
        pkt_wr <= pkt_wr + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_head_free) begin
      pkt_start <= pkt_empty ? wr_ptr : pkt_start_mem[pkt_rd[3:0]];
    end
    if (admit) begin
      pkt_start_mem[pkt_wr[3:0]] <= wr_ptr;
    end
  end

  // End records, at the last written beat or at a close
  logic       end_push;
  logic [8:0] push_last;
  logic [6:0] push_bytes;
  logic       push_error;
  logic [4:0] end_wr;
  logic [4:0] end_rd;
  logic [8:0] end_last_mem [16];
  logic [6:0] end_bytes_mem [16];
  logic       end_error_mem [16];
  logic       end_empty;
  logic       end_head_free;

  assign end_push = last | need_close;
  assign push_last = need_close ? wr_ptr - 9'd1 : wr_ptr;
  assign push_bytes = need_close ? 7'd64 : kept_bytes;
  assign push_error = need_close | capped | shortened;
  assign end_empty = end_wr == end_rd;
  assign end_head_free = ~end_valid | end_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
      end_wr    <= '0;
      end_rd    <= '0;
    end else begin
      if (end_head_free) begin
        end_valid <= ~end_empty | end_push;
        if (~end_empty) begin
          end_rd <= end_rd + 5'd1;
        end
      end
      if (end_push & ~(end_head_free & end_empty)) begin
        end_wr <= end_wr + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_head_free) begin
      end_last  <= end_empty ? push_last : end_last_mem[end_rd[3:0]];
      end_bytes <= end_empty ? push_bytes : end_bytes_mem[end_rd[3:0]];
      end_error <= end_empty ? push_error : end_error_mem[end_rd[3:0]];
    end
    if (end_push) begin
      end_last_mem[end_wr[3:0]]  <= push_last;
      end_bytes_mem[end_wr[3:0]] <= push_bytes;
      end_error_mem[end_wr[3:0]] <= push_error;
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_pkt_in      <= 1'b0;
      cnt_drop_length <= 1'b0;
      cnt_error       <= 1'b0;
    end else begin
      cnt_pkt_in      <= admit;
      cnt_drop_length <= drop;
      cnt_error       <= end_push & push_error;
    end
  end

  // Checks start at the first reset, since flops power up in any state
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  // Queue and flow checks, off while the reset is unknown at power-up
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) admit |-> (pkt_wr - pkt_rd) != 5'd16);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) end_push |-> (end_wr - end_rd) != 5'd16);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) pkt_take |-> pkt_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) end_take |-> end_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) pkt_retire |-> (in_flight != 4'd0) | admit);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) used <= 9'd256);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) ~(need_close & last));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) header_beats == (beat_count < 8'd4));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) pkt_open |-> cap_next == (beat_count == cap_beat));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) hdr_valid == (write & (beat_index < 8'd4)));

endmodule
