// Copy sequencer
//
// We join each packet's record, lookup result and walk result in dispatch
// order and turn the packet into one copy per set circuit of its bitmap
// (lowest first), one pass-through copy, or none. The next circuit is found
// and its rewrite entry read while the copy before it is still being sent, so
// copies follow each other without a gap. Each output beat is a pair read
// from the replication buffer, sent against an egress credit once the beats
// it needs are written.
module copy_sequencer #(
  parameter int ENGINES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 res_valid,
  output logic                 res_take,
  input  logic [3:0]           res_status,
  input  logic                 res_dt2m,
  input  logic [255:0]         res_bitmap,

  input  logic [ENGINES-1:0]   walk_valid,
  output logic [ENGINES-1:0]   walk_take,
  input  logic [ENGINES*4-1:0] walk_status,
  input  logic [ENGINES*8-1:0] walk_offset,

  input  logic                 pkt_valid,
  output logic                 pkt_take,
  input  logic [8:0]           pkt_start,

  input  logic                 end_valid,
  output logic                 end_take,
  input  logic [8:0]           end_last,
  input  logic [6:0]           end_bytes,
  input  logic                 end_error,

  input  logic [8:0]           buf_wr_ptr,
  output logic [8:0]           buf_free_ptr,
  output logic                 pkt_retire,
  output logic                 buf_rd_en,
  output logic [7:0]           buf_rd_addr,

  output logic                 sq_valid,
  output logic                 sq_sop,
  output logic                 sq_eop,
  output logic [6:0]           sq_bytes,
  output logic [3:0]           sq_shift,
  output logic [1:0]           sq_op,
  output logic [31:0]          sq_tag,
  output logic [7:0]           sq_port,
  output logic [7:0]           sq_circuit,
  output logic [1:0]           sq_kind,
  output logic                 sq_error,

  input  logic                 out_credit,
  output logic                 out_restart,
  input  logic [7:0]           pass_port,
  output logic [5:0]           credit_count,

  input  logic                 tbl_req,
  input  logic                 tbl_urgent,
  input  logic                 tbl_write,
  input  logic [7:0]           tbl_index,
  input  logic [127:0]         tbl_wdata,
  output logic                 tbl_done,
  output logic [127:0]         tbl_rdata,

  output logic                 cnt_pass,
  output logic                 cnt_drop_empty,
  output logic                 cnt_copy,
  output logic                 cnt_copy_skip
);

  // Bit i of the result is the OR of bits 0 to i
  function automatic logic [15:0] prefix_or(input logic [15:0] bits);
    logic [15:0] result;
    result = bits;
    result = result | {result[14:0], 1'b0};
    result = result | {result[13:0], 2'b0};
    result = result | {result[11:0], 4'b0};
    result = result | {result[7:0], 8'b0};
    return result;
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index[0] = |(onehot & 16'hAAAA);
    index[1] = |(onehot & 16'hCCCC);
    index[2] = |(onehot & 16'hF0F0);
    index[3] = |(onehot & 16'hFF00);
    return index;
  endfunction

  // Lowest set bit of a 256-bit map, as 16 groups of 16
  typedef struct packed {
    logic [255:0] cleared;
    logic [7:0]   index;
    logic         any;
    logic         multi;
  } find_t;

  function automatic find_t find_lowest(input logic [255:0] bitmap);
    find_t       result;
    logic [15:0] group_any;
    logic [15:0] group_multi;
    logic [15:0] group_seen;
    logic [15:0] group_first;
    logic [15:0] lowest [16];
    logic [15:0] seen;
    for (int g = 0; g < 16; g++) begin
      seen = prefix_or(bitmap[16*g +: 16]);
      lowest[g] = bitmap[16*g +: 16] & ~{seen[14:0], 1'b0};
      group_any[g] = seen[15];
      group_multi[g] = |(bitmap[16*g +: 16] & {seen[14:0], 1'b0});
    end
    group_seen = prefix_or(group_any);
    group_first = group_any & ~{group_seen[14:0], 1'b0};
    result.any = group_seen[15];
    result.multi = (|(group_any & {group_seen[14:0], 1'b0})) | (|(group_first & group_multi));
    result.index[7:4] = encode16(group_first);
    result.index[3:0] = '0;
    for (int g = 0; g < 16; g++) begin
      result.index[3:0] = result.index[3:0] | (encode16(lowest[g]) & {4{group_first[g]}});
      result.cleared[16*g +: 16] = bitmap[16*g +: 16] & ~(lowest[g] & {16{group_first[g]}});
    end
    return result;
  endfunction

  // A pair can be read once both its beats are written, or its first beat is
  // the packet's last
  function automatic logic pair_ready(
    input logic [8:0] written_to,
    input logic [8:0] pair,
    input logic       last_known,
    input logic [8:0] last
  );
    logic [8:0] ahead;
    ahead = written_to - pair;
    return ~ahead[8] & ((|ahead[7:1]) | (ahead[0] & last_known & (pair == last)));
  endfunction

  // The pair holds the copy's last byte
  function automatic logic pair_ends_copy(
    input logic [8:0] pair,
    input logic [3:0] shift,
    input logic       last_known,
    input logic [8:0] last,
    input logic [8:0] before_last,
    input logic [6:0] last_bytes
  );
    logic short_tail;
    short_tail = last_bytes <= {1'b0, shift, 2'b00};
    return last_known & ((pair == last) | ((pair == before_last) & short_tail));
  endfunction

  // Bytes in a copy's last beat, 64 when the modulo gives 0
  function automatic logic [6:0] tail_size(input logic [5:0] last_bytes, input logic [3:0] shift);
    logic [5:0] size;
    size = last_bytes - {shift, 2'b00};
    return {size == 6'd0, size};
  endfunction

  // Engine in turn
  logic [2:0] turn;
  logic       walk_ready;
  logic [3:0] walk_code;
  logic [7:0] inner_offset;

  always_comb begin
    walk_ready = 1'b0;
    walk_code = '0;
    inner_offset = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (turn == 3'(e)) begin
        walk_ready = walk_valid[e];
        walk_code = walk_status[e*4 +: 4];
        inner_offset = walk_offset[e*8 +: 8];
      end
    end
  end

  // Packet decision
  logic       res_early;
  logic       pass;
  logic [3:0] pass_code;
  logic [5:0] join_lanes;
  logic [3:0] join_lane;
  logic [8:0] join_base;
  logic [8:0] join_push_base;
  logic [1:0] join_kind;

  // Codes 8 and 1 rank above the walk's codes, 2 and 3 below them
  assign res_early = (res_status == 4'd8) | (res_status == 4'd1);
  assign pass = (res_status != 4'd0) | (walk_code != 4'd0);
  assign pass_code = (res_early | (walk_code == 4'd0)) ? res_status : walk_code;

  // Inner frame position in 4-byte lanes from the packet start
  assign join_lanes = pass ? 6'd0 : inner_offset[7:2];
  assign join_lane = join_lanes[3:0];
  assign join_base = pkt_start + {7'd0, join_lanes[5:4]};
  assign join_push_base = join_base - {8'd0, join_lane == 4'd0};
  assign join_kind = pass ? 2'd2 : {1'b0, res_dt2m};

  // Find and clear. The held bitmap and a new result each have their own
  // encoder, so the choice between them is made on the index and not in front
  // of 256 bits.
  logic         find_busy;
  logic [255:0] find_bitmap;
  find_t        find_held;
  find_t        find_new;
  logic [255:0] bitmap_cleared;
  logic [7:0]   found_index;
  logic         found_multi;

  assign find_held = find_lowest(find_bitmap);
  assign find_new = find_lowest(res_bitmap);
  assign found_index = find_busy ? find_held.index : find_new.index;
  assign found_multi = find_busy ? find_held.multi : find_new.multi;
  assign bitmap_cleared = find_busy ? find_held.cleared : find_new.cleared;

  // Token to the next-copy stage
  logic       join_ready;
  logic       token_pass;
  logic       token_drop;
  logic       token_copy;
  logic       token_last;
  logic       next_free;
  logic       emit;
  logic       join_take;
  logic       table_grant;
  logic [8:0] find_base;
  logic [8:0] find_push_base;
  logic [3:0] find_lane;
  logic [1:0] find_kind;

  assign join_ready = ~find_busy & pkt_valid & res_valid & walk_ready;
  assign token_pass = ~find_busy & pass;
  assign token_drop = ~find_busy & ~pass & ~find_new.any;
  assign token_copy = ~token_pass & ~token_drop;
  assign token_last = ~token_copy | ~found_multi;
  assign emit = ~rst & ~table_grant & next_free & (find_busy | join_ready);
  assign join_take = emit & ~find_busy;

  assign pkt_take = join_take;
  assign res_take = join_take;

  for (genvar e = 0; e < ENGINES; e++) begin : g_walk_take
    assign walk_take[e] = join_take & (turn == 3'(e));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      find_busy <= 1'b0;
      turn <= '0;
    end else begin
      if (emit) begin
        find_busy <= token_copy & found_multi;
      end
      if (join_take) begin
        turn <= (turn == 3'(ENGINES - 1)) ? 3'd0 : turn + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (join_take) begin
      find_base <= join_base;
      find_push_base <= join_push_base;
      find_lane <= join_lane;
      find_kind <= join_kind;
    end
  end

  // Remaining circuits, clocked only when a token leaves
  logic find_clk;

  clock_gate u_find_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (find_clk)
  );

  always_ff @(posedge find_clk) begin
    find_bitmap <= bitmap_cleared;
  end

  // Rewrite table, shared with configuration access
  logic         rewrite_ce;
  logic         rewrite_we;
  logic [7:0]   rewrite_addr;
  logic [127:0] rewrite_rdata;
  logic         rewrite_clk;
  logic         table_busy;
  logic         table_after;

  // Without urgency we only take cycles in which no find can start. Every
  // token reads the table, which keeps the clock gate's enable short.
  assign table_grant = ~rst & tbl_req & ~table_busy & ~table_after & (tbl_urgent | (~find_busy & ~res_valid));
  assign rewrite_ce = table_grant | emit;
  assign rewrite_we = table_grant & tbl_write;
  assign rewrite_addr = table_grant ? tbl_index : found_index;

  clock_gate u_rewrite_gate (
    .clk         (clk),
    .enable      (rewrite_ce),
    .test_enable (scan_en),
    .gclk        (rewrite_clk)
  );

  sram_1rw_256x128 u_rewrite_table (
    .clk   (rewrite_clk),
    .ce    (rewrite_ce),
    .we    (rewrite_we),
    .addr  (rewrite_addr),
    .wdata (tbl_wdata),
    .rdata (rewrite_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      table_busy <= 1'b0;
      table_after <= 1'b0;
    end else begin
      table_busy <= table_grant;
      table_after <= table_busy;
    end
  end

  assign tbl_done = table_busy;
  assign tbl_rdata = rewrite_rdata;

  // Next copy, with its rewrite entry straight from the table or held
  logic        next_valid;
  logic        next_fresh;
  logic        next_pass;
  logic        next_drop;
  logic        next_last;
  logic [8:0]  next_base;
  logic [8:0]  next_push_base;
  logic [3:0]  next_lane;
  logic [1:0]  next_kind;
  logic [7:0]  next_circuit;
  logic        held_valid;
  logic [7:0]  held_port;
  logic [1:0]  held_op;
  logic [31:0] held_tag;
  logic        next_take;

  assign next_free = ~next_valid | next_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_fresh <= 1'b0;
    end else begin
      next_valid <= emit | (next_valid & ~next_take);
      next_fresh <= emit & token_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      next_pass <= token_pass;
      next_drop <= token_drop;
      next_last <= token_last;
      next_base <= find_busy ? find_base : join_base;
      next_push_base <= find_busy ? find_push_base : join_push_base;
      next_lane <= find_busy ? find_lane : join_lane;
      next_kind <= find_busy ? find_kind : join_kind;
      next_circuit <= token_pass ? {4'd0, pass_code} : found_index;
    end
  end

  always_ff @(posedge clk) begin
    if (next_fresh) begin
      held_valid <= rewrite_rdata[63];
      held_port <= rewrite_rdata[47:40];
      held_op <= rewrite_rdata[33:32];
      held_tag <= rewrite_rdata[31:0];
    end
  end

  logic        entry_valid;
  logic [7:0]  entry_port;
  logic [1:0]  entry_op;
  logic [31:0] entry_tag;

  assign entry_valid = next_fresh ? rewrite_rdata[63] : held_valid;
  assign entry_port = next_fresh ? rewrite_rdata[47:40] : held_port;
  assign entry_op = next_fresh ? rewrite_rdata[33:32] : held_op;
  assign entry_tag = next_fresh ? rewrite_rdata[31:0] : held_tag;

  // Next copy geometry, worked out for each VLAN operation before the entry arrives
  logic [8:0] written_to;
  logic       known_end;
  logic [8:0] known_last;
  logic [8:0] known_before_last;
  logic [6:0] known_bytes;
  logic       known_error;
  logic [3:0] lane_push;
  logic [3:0] lane_pop;
  logic       ready_base;
  logic       ready_push;
  logic       ends_none;
  logic       ends_push;
  logic       ends_pop;
  logic [6:0] bytes_none;
  logic [6:0] bytes_push;
  logic [6:0] bytes_pop;

  logic [8:0] next_base_inc;
  logic [8:0] next_push_base_inc;

  assign next_base_inc = next_base + 9'd1;
  assign next_push_base_inc = next_push_base + 9'd1;
  assign lane_push = next_lane - 4'd1;
  assign lane_pop = next_lane + 4'd1;
  assign ready_base = pair_ready(written_to, next_base, known_end, known_last);
  assign ready_push = pair_ready(written_to, next_push_base, known_end, known_last);
  assign ends_none = pair_ends_copy(next_base, next_lane, known_end, known_last, known_before_last, known_bytes);
  assign ends_push = pair_ends_copy(next_push_base, lane_push, known_end, known_last, known_before_last, known_bytes);
  assign ends_pop = pair_ends_copy(next_base, lane_pop, known_end, known_last, known_before_last, known_bytes);
  assign bytes_none = ends_none ? tail_size(known_bytes[5:0], next_lane) : 7'd64;
  assign bytes_push = ends_push ? tail_size(known_bytes[5:0], lane_push) : 7'd64;
  assign bytes_pop = ends_pop ? tail_size(known_bytes[5:0], lane_pop) : 7'd64;

  logic [1:0] next_op;
  logic       next_push;
  logic       next_pop;
  logic       next_beats;
  logic       next_skip;
  logic [8:0] next_addr;
  logic [8:0] next_addr_inc;
  logic [3:0] next_shift;
  logic       next_ready;
  logic       next_ends;
  logic [6:0] next_bytes;
  logic [7:0] next_port;

  assign next_op = next_pass ? 2'd0 : entry_op;
  assign next_push = next_op == 2'd1;
  assign next_pop = next_op == 2'd2;
  assign next_beats = next_pass | (~next_drop & entry_valid);
  assign next_skip = ~next_pass & ~next_drop & ~entry_valid;
  assign next_addr = next_push ? next_push_base : next_base;
  assign next_addr_inc = next_push ? next_push_base_inc : next_base_inc;
  assign next_shift = next_push ? lane_push : (next_pop ? lane_pop : next_lane);
  assign next_ready = next_push ? ready_push : ready_base;
  assign next_ends = next_push ? ends_push : (next_pop ? ends_pop : ends_none);
  assign next_bytes = next_push ? bytes_push : (next_pop ? bytes_pop : bytes_none);
  assign next_port = next_pass ? pass_port : entry_port;

  // Copy in progress
  logic        copy_valid;
  logic        copy_wait;
  logic [8:0]  copy_addr;
  logic [3:0]  copy_shift;
  logic        copy_first;
  logic [1:0]  copy_op;
  logic [31:0] copy_tag;
  logic [7:0]  copy_port;
  logic [7:0]  copy_circuit;
  logic [1:0]  copy_kind;
  logic        copy_last;
  logic        copy_idle;
  logic        copy_ready;
  logic        copy_ends;
  logic [6:0]  copy_bytes;

  assign copy_idle = ~copy_valid & ~copy_wait;
  assign copy_ready = pair_ready(written_to, copy_addr, known_end, known_last);
  assign copy_ends = pair_ends_copy(copy_addr, copy_shift, known_end, known_last, known_before_last, known_bytes);
  assign copy_bytes = copy_ends ? tail_size(known_bytes[5:0], copy_shift) : 7'd64;

  // Beat issue. A copy's first beat may go straight from the table output
  // (issue_direct); the take and retire paths that leave the unit do not
  // depend on it.
  logic [5:0] credit_q;
  logic       credit_ok;
  logic       end_pending;
  logic       beat_ok;
  logic       issue_copy;
  logic       issue_direct;
  logic       issue;
  logic       issue_ends;
  logic       copy_finish;
  logic       retire;
  logic       load_next;
  logic       wait_next;

  // An end record not yet taken may belong to this packet, so no beat goes
  // until it is in the known registers
  assign end_pending = end_valid & ~known_end;
  assign credit_ok = credit_q != 6'd0;
  assign beat_ok = ~rst & credit_ok & ~end_pending;
  assign issue_copy = beat_ok & copy_valid & copy_ready;
  assign issue_direct = beat_ok & copy_idle & next_valid & next_beats & next_ready;
  assign issue = issue_copy | issue_direct;
  assign issue_ends = copy_valid ? copy_ends : next_ends;

  // A packet whose last circuit has no copy waits for its end without a beat
  assign copy_finish = (issue_copy & copy_ends) | (copy_wait & known_end);
  assign next_take = next_valid & (copy_idle | copy_finish);
  assign retire = (issue_copy & copy_ends & copy_last) | (copy_wait & known_end) | (issue_direct & next_ends & next_last);
  assign load_next = next_take & next_beats & ~(issue_direct & next_ends);
  assign wait_next = next_take & ~next_beats & next_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
      copy_wait <= 1'b0;
    end else begin
      copy_valid <= load_next | (copy_valid & ~(issue_copy & copy_ends));
      copy_wait <= wait_next | (copy_wait & ~known_end);
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      copy_addr <= issue_direct ? next_addr_inc : next_addr;
      copy_first <= ~issue_direct;
      copy_shift <= next_shift;
      copy_op <= next_op;
      copy_tag <= entry_tag;
      copy_port <= next_port;
      copy_circuit <= next_circuit;
      copy_kind <= next_kind;
      copy_last <= next_last;
    end else if (issue_copy) begin
      copy_addr <= copy_addr + 9'd1;
      copy_first <= 1'b0;
    end
  end

  assign buf_rd_en = issue;
  assign buf_rd_addr = copy_valid ? copy_addr[7:0] : next_addr[7:0];

  assign sq_valid = issue;
  assign sq_sop = copy_valid ? copy_first : 1'b1;
  assign sq_eop = issue_ends;
  assign sq_bytes = copy_valid ? copy_bytes : next_bytes;
  assign sq_shift = copy_valid ? copy_shift : next_shift;
  assign sq_op = copy_valid ? copy_op : next_op;
  assign sq_tag = copy_valid ? copy_tag : entry_tag;
  assign sq_port = copy_valid ? copy_port : next_port;
  assign sq_circuit = copy_valid ? copy_circuit : next_circuit;
  assign sq_kind = copy_valid ? copy_kind : next_kind;
  assign sq_error = issue_ends & known_error;

  // Packet ends: the oldest packet's in the known registers and the next
  // packet's in the spare ones, so that a retire never waits for a take
  logic       spare_end;
  logic [8:0] spare_last;
  logic [6:0] spare_bytes;
  logic       spare_error;
  logic       known_from_input;
  logic       known_from_spare;
  logic       spare_from_input;

  assign end_take = ~rst & end_valid & ~spare_end;
  assign known_from_input = end_take & (~known_end | retire);
  assign known_from_spare = retire & spare_end;
  assign spare_from_input = end_take & known_end & ~retire;

  always_ff @(posedge clk) begin
    if (rst) begin
      known_end <= 1'b0;
      spare_end <= 1'b0;
    end else begin
      known_end <= (known_end & ~retire) | known_from_spare | known_from_input;
      spare_end <= (spare_end & ~retire) | spare_from_input;
    end
  end

  always_ff @(posedge clk) begin
    if (known_from_spare) begin
      known_last <= spare_last;
      known_before_last <= spare_last - 9'd1;
      known_bytes <= spare_bytes;
      known_error <= spare_error;
    end else if (known_from_input) begin
      known_last <= end_last;
      known_before_last <= end_last - 9'd1;
      known_bytes <= end_bytes;
      known_error <= end_error;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_from_input) begin
      spare_last <= end_last;
      spare_bytes <= end_bytes;
      spare_error <= end_error;
    end
  end

  // Buffer pointers. The write pointer is seen two cycles late, so an end
  // record may reach us up to two cycles after the pointer passes its beat.
  logic [8:0] wr_ptr_seen;
  logic [8:0] free_ptr;
  logic       retire_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_seen <= '0;
      written_to <= '0;
      free_ptr <= '0;
      retire_pulse <= 1'b0;
    end else begin
      wr_ptr_seen <= buf_wr_ptr;
      written_to <= wr_ptr_seen;
      retire_pulse <= retire;
      if (retire) begin
        free_ptr <= known_last + 9'd1;
      end
    end
  end

  assign buf_free_ptr = free_ptr;
  assign pkt_retire = retire_pulse;

  // Credits and restart
  logic       credit_in;
  logic       restart_q;
  logic [5:0] restart_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credit_q <= '0;
      restart_q <= 1'b1;
      restart_count <= '0;
    end else begin
      credit_in <= out_credit;
      if (restart_q) begin
        credit_q <= '0;
      end else if (credit_in & ~issue & (credit_q != 6'd32)) begin
        credit_q <= credit_q + 6'd1;
      end else if (~credit_in & issue) begin
        credit_q <= credit_q - 6'd1;
      end
      if (restart_q) begin
        restart_count <= restart_count + 6'd1;
      end
      if (restart_count == 6'd63) begin
        restart_q <= 1'b0;
      end
    end
  end

  assign out_restart = restart_q;
  assign credit_count = credit_q;

  // Counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_pass <= 1'b0;
      cnt_drop_empty <= 1'b0;
      cnt_copy <= 1'b0;
      cnt_copy_skip <= 1'b0;
    end else begin
      cnt_pass <= emit & token_pass;
      cnt_drop_empty <= emit & token_drop;
      cnt_copy <= issue & sq_sop;
      cnt_copy_skip <= next_take & next_skip;
    end
  end

  // Inner offsets are whole lanes, and the spare bits of an entry are kept
  // for software only
  logic unused;

  assign unused = ^{inner_offset[1:0], rewrite_rdata[127:64], rewrite_rdata[62:48], rewrite_rdata[39:34]};

  // Invariants
  logic [8:0] issue_addr;
  logic [8:0] issue_ahead;

  assign issue_addr = copy_valid ? copy_addr : next_addr;
  assign issue_ahead = buf_wr_ptr - issue_addr;

  // Checks start at the first reset, since flops power up in any state
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  credit_never_negative: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) issue |-> credit_q != 6'd0);
  credit_at_most_32: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) credit_q <= 6'd32);
  read_written_beats: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    issue |-> (!issue_ahead[8] && issue_ahead[7:0] != 8'd0 && (issue_ahead[7:0] != 8'd1 || (known_end && issue_addr == known_last))));
  bitmap_not_empty_when_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) find_busy |-> find_held.any);
  last_beat_knows_end: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) (issue && issue_ends) |-> known_end);
  spare_behind_known: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) spare_end |-> known_end);

endmodule
