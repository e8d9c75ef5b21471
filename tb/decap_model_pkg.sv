// Transaction-level reference model of slider_decap
package decap_model_pkg;

  // Register map
  localparam bit [15:0] ADDR_ID          = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL     = 16'h0004;
  localparam bit [15:0] ADDR_STATUS      = 16'h0008;
  localparam bit [15:0] ADDR_PKT_IN      = 16'h0010;
  localparam bit [15:0] ADDR_PKT_PASS    = 16'h0014;
  localparam bit [15:0] ADDR_DROP_EMPTY  = 16'h0018;
  localparam bit [15:0] ADDR_DROP_LENGTH = 16'h001C;
  localparam bit [15:0] ADDR_PKT_ERROR   = 16'h0020;
  localparam bit [15:0] ADDR_COPIES      = 16'h0024;
  localparam bit [15:0] ADDR_COPY_SKIP   = 16'h0028;
  localparam bit [15:0] ADDR_LOCATOR     = 16'h0100;
  localparam bit [15:0] ADDR_TBL_DATA    = 16'h0200;
  localparam bit [15:0] ADDR_TBL_COMMAND = 16'h0210;

  localparam bit [31:0] ID_VALUE = 32'h5344_0001;

  // Counter numbers, in address order from PKT_IN
  localparam int CNT_PKT_IN      = 0;
  localparam int CNT_PKT_PASS    = 1;
  localparam int CNT_DROP_EMPTY  = 2;
  localparam int CNT_DROP_LENGTH = 3;
  localparam int CNT_PKT_ERROR   = 4;
  localparam int CNT_COPIES      = 5;
  localparam int CNT_COPY_SKIP   = 6;
  localparam int COUNTERS        = 7;

  // Pass-through reason codes
  localparam int CODE_LOCAL      = 0;
  localparam int CODE_NO_LOCATOR = 1;
  localparam int CODE_SID_MISS   = 2;
  localparam int CODE_BEHAVIOR   = 3;
  localparam int CODE_CHAIN_LONG = 4;
  localparam int CODE_BEYOND     = 5;
  localparam int CODE_NEXT_HDR   = 6;
  localparam int CODE_SEG_LEFT   = 7;
  localparam int CODE_VERSION    = 8;

  // Output kinds
  localparam int KIND_DX2  = 0;
  localparam int KIND_DT2M = 1;
  localparam int KIND_PASS = 2;

  // VLAN operations
  localparam int OP_NONE      = 0;
  localparam int OP_PUSH      = 1;
  localparam int OP_POP       = 2;
  localparam int OP_TRANSLATE = 3;

  // Limits
  localparam int MAX_BYTES       = 9600;
  localparam int MAX_PAYLOAD     = 9560;
  localparam int WINDOW_BYTES    = 256;
  localparam int MAX_EXTENSIONS  = 6;

  // Table clear: 2,304 entries at two to three core cycles each
  localparam int TABLE_ENTRIES   = 9 * 256;

  // SID hash constants C(w, i), way w, byte i
  localparam bit [7:0] HASH_CONSTANT [4][5] = '{
    '{8'h01, 8'h01, 8'h01, 8'h01, 8'h01},
    '{8'h02, 8'h03, 8'h05, 8'h07, 8'h0B},
    '{8'h04, 8'h05, 8'h11, 8'h31, 8'h79},
    '{8'h08, 8'h0F, 8'h55, 8'h5B, 8'h3D}
  };

  // One copy on the egress bus
  class decap_copy;
    int unsigned packet;
    bit [7:0] port;
    bit [7:0] circuit;
    bit [1:0] kind;
    bit error;
    byte unsigned data[$];
  endclass

  // One packet as offered at the ingress, from its start beat on
  class decap_packet;
    byte unsigned data[$];
    bit open_end;

    function int beats();
      return (data.size() + 63) / 64;
    endfunction
  endclass

  // Everything the model predicts for one packet
  class decap_result;
    int unsigned packet;
    decap_copy copies[$];
    int code;
    int inner_offset;
    int length;
    bit error;
    bit dropped_length;
    bit dropped_empty;
    int skipped;
    bit dt2m;
    bit unknown_entry;
    string unknown_what;
    bit [31:0] counts[COUNTERS];
  endclass

  class decap_model;

    // Register mirrors
    bit [31:0] loc_prefix [8][4];
    bit        loc_valid [8];
    bit [7:0]  loc_prefix_len [8];
    bit [6:0]  loc_func_offset [8];
    bit [5:0]  loc_func_len [8];
    bit [6:0]  loc_arg_offset [8];
    bit [3:0]  loc_arg_len [8];
    bit [7:0]  pass_port;
    bit [31:0] tbl_data [4];
    bit        tbl_data_known [4];
    bit [31:0] tbl_command;
    bit        tbl_command_known;
    bit        clear_running;
    bit [31:0] counters [COUNTERS];

    // Table mirrors, SID ways in the low 64 bits
    bit [127:0] tables [9][256];
    bit         table_known [9][256];

    int unsigned packets;

    // Replication buffer beats written since the last core reset
    int unsigned buffer_beats;

    function new();
      foreach (table_known[t, i]) table_known[t][i] = 0;
      core_reset();
      packets = 0;
    endfunction

    // Core reset clears locators, CONTROL, counters and the staging
    // registers, and keeps the SRAMs
    function void core_reset();
      for (int l = 0; l < 8; l++) begin
        for (int w = 0; w < 4; w++) loc_prefix[l][w] = '0;
        loc_valid[l] = 0;
        loc_prefix_len[l] = '0;
        loc_func_offset[l] = '0;
        loc_func_len[l] = '0;
        loc_arg_offset[l] = '0;
        loc_arg_len[l] = '0;
      end
      pass_port = '0;
      clear_running = 0;
      buffer_beats = 0;
      foreach (counters[i]) counters[i] = '0;
      foreach (tbl_data[i]) begin
        tbl_data[i] = '0;
        tbl_data_known[i] = 1;
      end
      tbl_command = '0;
      tbl_command_known = 1;
    endfunction

    // CONTROL.CLEAR: every entry of the nine tables reads zero once it ends
    function void clear_tables();
      foreach (tables[t, i]) begin
        tables[t][i] = '0;
        table_known[t][i] = 1;
      end
      clear_running = 1;
    endfunction

    // Address decode
    static function bit is_locator(bit [15:0] addr, output int l, output int field);
      if (addr >= ADDR_LOCATOR && addr < ADDR_LOCATOR + 16'h0100) begin
        l = (addr - ADDR_LOCATOR) >> 5;
        field = ((addr - ADDR_LOCATOR) & 16'h1F) >> 2;
        return field < 6;
      end
      return 0;
    endfunction

    static function bit access_error(bit [15:0] addr, bit [2:0] size, bit write, bit [31:0] data);
      if (size != 3'd2 || addr[1:0] != 2'b00) return 1;
      if (write && addr == ADDR_TBL_COMMAND && data[11:8] > 4'd8) return 1;
      return 0;
    endfunction

    // Read value of a register. known is 0 where the value is not the
    // model's to give: STATUS, CONTROL while a clear runs, staging data that
    // came from an entry never written.
    function bit [31:0] read_register(bit [15:0] addr, output bit known);
      int l;
      int field;
      known = 1;
      if (is_locator(addr, l, field)) begin
        case (field)
          0, 1, 2, 3: return loc_prefix[l][field];
          4: return {16'h0, loc_prefix_len[l], 7'h0, loc_valid[l]};
          default: return {4'h0, loc_arg_len[l], 1'b0, loc_arg_offset[l], 2'b0, loc_func_len[l],
                           1'b0, loc_func_offset[l]};
        endcase
      end
      case (addr)
        ADDR_ID: return ID_VALUE;
        ADDR_CONTROL: begin
          known = !clear_running;
          return {24'h0, pass_port};
        end
        ADDR_STATUS: begin
          known = 0;
          return '0;
        end
        ADDR_PKT_IN, ADDR_PKT_PASS, ADDR_DROP_EMPTY, ADDR_DROP_LENGTH, ADDR_PKT_ERROR,
        ADDR_COPIES, ADDR_COPY_SKIP:
          return counters[(addr - ADDR_PKT_IN) >> 2];
        ADDR_TBL_DATA, ADDR_TBL_DATA + 4, ADDR_TBL_DATA + 8, ADDR_TBL_DATA + 12: begin
          known = tbl_data_known[(addr - ADDR_TBL_DATA) >> 2];
          return tbl_data[(addr - ADDR_TBL_DATA) >> 2];
        end
        ADDR_TBL_COMMAND: begin
          known = tbl_command_known;
          return tbl_command;
        end
        default: return '0;
      endcase
    endfunction

    // Apply a completed write. The caller has already ruled out errors.
    function void write_register(bit [15:0] addr, bit [31:0] data);
      int l;
      int field;
      if (is_locator(addr, l, field)) begin
        case (field)
          0, 1, 2, 3: loc_prefix[l][field] = data;
          4: begin
            loc_valid[l] = data[0];
            loc_prefix_len[l] = (data[15:8] > 8'd128) ? 8'd128 : data[15:8];
          end
          default: begin
            loc_func_offset[l] = data[6:0];
            loc_func_len[l] = (data[13:8] > 6'd32) ? 6'd32 : data[13:8];
            loc_arg_offset[l] = data[22:16];
            loc_arg_len[l] = (data[27:24] > 4'd8) ? 4'd8 : data[27:24];
          end
        endcase
        return;
      end
      case (addr)
        ADDR_CONTROL: begin
          pass_port = data[7:0];
          if (data[16] && !clear_running) clear_tables();
        end
        ADDR_TBL_DATA, ADDR_TBL_DATA + 4, ADDR_TBL_DATA + 8, ADDR_TBL_DATA + 12: begin
          tbl_data[(addr - ADDR_TBL_DATA) >> 2] = data;
          tbl_data_known[(addr - ADDR_TBL_DATA) >> 2] = 1;
        end
        ADDR_TBL_COMMAND: table_command(data);
        default: ;
      endcase
    endfunction

    // A write to TBL_COMMAND with a legal table number
    function void table_command(bit [31:0] data);
      int t = data[11:8];
      int i = data[7:0];
      bit [127:0] staged = {tbl_data[3], tbl_data[2], tbl_data[1], tbl_data[0]};
      tbl_command = data & 32'h8000_0FFF;
      tbl_command_known = 1;
      if (data[31]) begin
        tables[t][i] = (t < 4) ? {64'h0, staged[63:0]} : staged;
        table_known[t][i] = tbl_data_known[0] && tbl_data_known[1]
                            && (t < 4 || (tbl_data_known[2] && tbl_data_known[3]));
      end else begin
        bit [127:0] entry = tables[t][i];
        if (t < 4) entry[127:64] = '0;
        {tbl_data[3], tbl_data[2], tbl_data[1], tbl_data[0]} = entry;
        foreach (tbl_data_known[w]) tbl_data_known[w] = table_known[t][i];
      end
    endfunction

    // Carry-less product, then reduced by x^8 + x^4 + x^3 + x^2 + 1
    static function bit [7:0] gf_product(bit [7:0] a, bit [7:0] b);
      bit [14:0] wide = '0;
      for (int i = 0; i < 8; i++) if (b[i]) wide ^= 15'(a) << i;
      for (int i = 14; i >= 8; i--) if (wide[i]) wide ^= 15'h11D << (i - 8);
      return wide[7:0];
    endfunction

    // SID index in way w
    static function bit [7:0] sid_index(int w, bit [2:0] locator, bit [31:0] function_value);
      bit [7:0] bytes [5] = '{function_value[7:0], function_value[15:8], function_value[23:16],
                              function_value[31:24], {5'b0, locator}};
      bit [7:0] index = '0;
      foreach (bytes[i]) index ^= gf_product(bytes[i], HASH_CONSTANT[w][i]);
      return index;
    endfunction

    // Address bit b, bit 0 being the top bit of byte 0
    static function bit address_bit(bit [127:0] address, int b);
      if (b > 127) return 0;
      return address[127 - b];
    endfunction

    static function bit [31:0] address_field(bit [127:0] address, int offset, int length);
      bit [31:0] value = '0;
      for (int i = 0; i < length; i++) value = {value[30:0], address_bit(address, offset + i)};
      return value;
    endfunction

    function int match_locator(bit [127:0] address);
      for (int l = 0; l < 8; l++) begin
        bit [127:0] prefix = {loc_prefix[l][0], loc_prefix[l][1], loc_prefix[l][2], loc_prefix[l][3]};
        bit hit = loc_valid[l];
        for (int b = 0; b < loc_prefix_len[l]; b++)
          if (address_bit(address, b) != address_bit(prefix, b)) hit = 0;
        if (hit) return l;
      end
      return -1;
    endfunction

    // Header walk over the capped packet, returning a pass-through code or 0.
    // It stops at its first failure. A next header outside 0, 43, 60 and 143
    // gives code 6 wherever it lies, because no header byte is needed to
    // reject it.
    static function int walk(const ref byte unsigned data[$], input int length, output int offset);
      int limit = (length < WINDOW_BYTES) ? length : WINDOW_BYTES;
      int pos = 40;
      int next_header = (data.size() > 6) ? data[6] : 0;
      int extensions = 0;
      offset = 0;
      forever begin
        if (next_header == 143) begin
          if (pos + 16 > limit) return CODE_BEYOND;
          offset = pos;
          return CODE_LOCAL;
        end
        if (next_header != 0 && next_header != 43 && next_header != 60) return CODE_NEXT_HDR;
        if (extensions == MAX_EXTENSIONS) return CODE_CHAIN_LONG;
        if (pos + 4 > limit) return CODE_BEYOND;
        if (next_header == 43 && data[pos + 2] != 4) return CODE_NEXT_HDR;
        if (next_header == 43 && data[pos + 3] != 0) return CODE_SEG_LEFT;
        extensions++;
        next_header = data[pos];
        pos += 8 * (data[pos + 1] + 1);
      end
    endfunction

    // VLAN edit of bytes 12 to 15
    static function void edit(const ref byte unsigned frame[$], input int op, input bit [31:0] tag,
                              ref byte unsigned result[$]);
      result.delete();
      for (int i = 0; i < 12; i++) result.push_back(frame[i]);
      if (op == OP_PUSH || op == OP_TRANSLATE)
        for (int i = 0; i < 4; i++) result.push_back(tag[31 - 8 * i -: 8]);
      for (int i = (op == OP_NONE || op == OP_PUSH) ? 12 : 16; i < frame.size(); i++)
        result.push_back(frame[i]);
    endfunction

    function void note_unknown(decap_result r, string what);
      if (!r.unknown_entry) r.unknown_what = what;
      r.unknown_entry = 1;
    endfunction

    // Everything that one packet produces, in egress order
    function decap_result process(decap_packet p);
      decap_result r = new;
      int delivered = p.data.size();
      bit version6 = delivered > 0 && p.data[0][7:4] == 4'd6;
      int payload = {(delivered > 4) ? p.data[4] : 8'h00, (delivered > 5) ? p.data[5] : 8'h00};
      int cap;
      int length;
      int locator;
      bit [127:0] address;
      bit [255:0] bitmap;

      r.packet = packets++;
      foreach (r.counts[i]) r.counts[i] = '0;
      r.code = CODE_LOCAL;

      // Length rules
      cap = MAX_BYTES;
      if (version6 && payload + 40 < cap) cap = payload + 40;
      length = (delivered < cap) ? delivered : cap;
      r.length = length;
      r.error = delivered > cap || (version6 && delivered < payload + 40) || p.open_end;
      if (version6 && payload > MAX_PAYLOAD) begin
        r.dropped_length = 1;
        r.counts[CNT_DROP_LENGTH] = 1;
        add_counts(r);
        return r;
      end
      r.counts[CNT_PKT_IN] = 1;
      if (r.error) r.counts[CNT_PKT_ERROR] = 1;
      buffer_beats += (length + 63) / 64;

      // Classification
      for (int i = 0; i < 16; i++) address[127 - 8 * i -: 8] = (24 + i < delivered) ? p.data[24 + i] : 8'h00;
      locator = -1;
      if (!version6) r.code = CODE_VERSION;
      else begin
        locator = match_locator(address);
        if (locator < 0) r.code = CODE_NO_LOCATOR;
        else r.code = walk(p.data, length, r.inner_offset);
      end

      if (r.code == CODE_LOCAL) begin
        bit [31:0] function_value = address_field(address, loc_func_offset[locator], loc_func_len[locator]);
        bit [7:0] argument = address_field(address, loc_arg_offset[locator], loc_arg_len[locator]);
        int way = -1;
        bit [63:0] entry;
        for (int w = 0; w < 4 && way < 0; w++) begin
          bit [7:0] index = sid_index(w, locator[2:0], function_value);
          bit [63:0] slot = tables[w][index][63:0];
          if (!table_known[w][index])
            note_unknown(r, $sformatf("SID way %0d entry %0d", w, index));
          if (slot[63] && slot[62:60] == locator[2:0] && slot[59:28] == function_value) begin
            way = w;
            entry = slot;
          end
        end
        if (way < 0) r.code = CODE_SID_MISS;
        else if (entry[27:26] > 2'd1) r.code = CODE_BEHAVIOR;
        else if (entry[27:26] == 2'd0) begin
          bitmap = '0;
          bitmap[entry[25:18]] = 1'b1;
        end else begin
          bit [255:0] flood;
          bit [255:0] mask;
          r.dt2m = 1;
          if (!table_known[4][entry[25:18]] || !table_known[5][entry[25:18]])
            note_unknown(r, $sformatf("flood bitmap %0d", entry[25:18]));
          if (!table_known[6][argument] || !table_known[7][argument])
            note_unknown(r, $sformatf("split-horizon mask %0d", argument));
          flood = {tables[5][entry[25:18]], tables[4][entry[25:18]]};
          mask = {tables[7][argument], tables[6][argument]};
          bitmap = flood & ~mask;
          if (bitmap == '0) begin
            r.dropped_empty = 1;
            r.counts[CNT_DROP_EMPTY] = 1;
          end
        end
      end

      // Copies
      if (r.code != CODE_LOCAL) begin
        decap_copy c = new;
        c.packet = r.packet;
        c.port = pass_port;
        c.circuit = r.code;
        c.kind = KIND_PASS;
        c.error = r.error;
        for (int i = 0; i < length; i++) c.data.push_back(p.data[i]);
        r.copies.push_back(c);
        r.counts[CNT_PKT_PASS] = 1;
        r.counts[CNT_COPIES] = 1;
      end else if (!r.dropped_empty) begin
        byte unsigned frame[$];
        for (int i = r.inner_offset; i < length; i++) frame.push_back(p.data[i]);
        for (int circuit = 0; circuit < 256; circuit++) begin
          if (bitmap[circuit]) begin
            bit [127:0] rewrite = tables[8][circuit];
            if (!table_known[8][circuit]) note_unknown(r, $sformatf("rewrite entry %0d", circuit));
            if (!rewrite[63]) begin
              r.skipped++;
              r.counts[CNT_COPY_SKIP]++;
            end else begin
              decap_copy c = new;
              c.packet = r.packet;
              c.port = rewrite[47:40];
              c.circuit = circuit[7:0];
              c.kind = r.dt2m ? KIND_DT2M : KIND_DX2;
              c.error = r.error;
              edit(frame, rewrite[33:32], rewrite[31:0], c.data);
              r.copies.push_back(c);
              r.counts[CNT_COPIES]++;
            end
          end
        end
      end
      add_counts(r);
      return r;
    endfunction

    function void add_counts(decap_result r);
      foreach (counters[i]) counters[i] += r.counts[i];
    endfunction

  endclass

endpackage
