// Configuration registers on the core clock. A request from the AHB-Lite slave is
// synchronized, given one settling cycle for the held address and data, and then
// performed: register accesses at once, TBL_COMMAND writes by asking the table's
// owner for a free SRAM cycle. An access still waiting is dropped without an
// acknowledge when the request falls, and none is taken before the request has
// been seen low since reset. CONTROL.CLEAR walks all nine tables through the same
// owner ports, and TBL_COMMAND writes wait until it has finished.
module cfg_regs (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          req_async,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]   req_wdata,
  input  logic          req_write,
  output logic          ack,
  output logic [31:0]   ack_rdata,
  output logic          ack_error,

  output logic [1023:0] loc_prefix_ones,
  output logic [1023:0] loc_prefix_zeros,
  output logic [55:0]   loc_function_shift,
  output logic [255:0]  loc_function_mask,
  output logic [55:0]   loc_argument_shift,
  output logic [63:0]   loc_argument_mask,
  output logic [7:0]    pass_port,
  input  logic [5:0]    credit_count,
  input  logic          restart,

  input  logic          cnt_pkt_in,
  input  logic          cnt_pass,
  input  logic          cnt_drop_empty,
  input  logic          cnt_drop_length,
  input  logic          cnt_error,
  input  logic          cnt_copy,
  input  logic          cnt_copy_skip,

  output logic          tbl_write,
  output logic [1:0]    tbl_select,
  output logic [7:0]    tbl_index,
  output logic [127:0]  tbl_wdata,
  output logic          tbl_urgent,
  output logic          sid_tbl_req,
  input  logic          sid_tbl_done,
  input  logic [63:0]   sid_tbl_rdata,
  output logic          flood_tbl_req,
  input  logic          flood_tbl_done,
  input  logic [127:0]  flood_tbl_rdata,
  output logic          rewrite_tbl_req,
  input  logic          rewrite_tbl_done,
  input  logic [127:0]  rewrite_tbl_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5344_0001;
  localparam int LOCATORS = 8;
  localparam int COUNTERS = 7;

  // Request synchronizer
  logic req;
  logic armed;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!req) begin
      armed <= 1'b1;
    end
  end

  // Address decode
  logic [7:0] page;
  logic [5:0] word;
  logic [2:0] locator;
  logic [2:0] field;
  logic       is_command;
  logic [3:0] command_table;
  logic       table_error;

  assign page = req_addr[15:8];
  assign word = req_addr[7:2];
  assign locator = req_addr[7:5];
  assign field = req_addr[4:2];
  assign is_command = (page == 8'h02) & (word == 6'd4);
  assign command_table = req_wdata[11:8];
  assign table_error = req_write & is_command & (command_table > 4'd8);

  // Access sequence
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    TABLE_WAIT,
    DONE
  } state_t;

  state_t state;
  logic   clear_active;
  logic   command_held;
  logic   perform;
  logic   table_done;
  logic   write_command;
  logic   command_write;
  logic   command_done;
  logic   load_data;
  logic   ack_set;
  logic   ack_set_error;

  // A TBL_COMMAND write stays in ACCESS while a clear runs
  assign command_held = clear_active & req_write & is_command;
  assign perform = (state == ACCESS) & req & ~command_held;
  assign write_command = perform & req_write & is_command & ~table_error;
  assign table_done = (sid_tbl_req & sid_tbl_done)
                    | (flood_tbl_req & flood_tbl_done)
                    | (rewrite_tbl_req & rewrite_tbl_done);
  assign command_done = (state == TABLE_WAIT) & req & table_done;
  assign load_data = command_done & ~command_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (req && armed) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (!req) begin
            state <= IDLE;
          end else if (table_error) begin
            state <= DONE;
          end else if (write_command) begin
            state <= TABLE_WAIT;
          end else if (perform) begin
            state <= DONE;
          end
        end

        TABLE_WAIT: begin
          if (!req) begin
            state <= IDLE;
          end else if (table_done) begin
            state <= DONE;
          end
        end

        DONE: begin
          if (!req) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Acknowledge to the fabric
  // No reset here, not even the core's. A core reset after the acknowledge has
  // risen must not change it or its data before the fabric has seen them, and
  // the acknowledge falls once the request is seen low, reset or not.
  logic [31:0] read_data;

  assign ack_set_error = (state == ACCESS) & req & table_error;
  assign ack_set = ~rst & (ack_set_error | (perform & ~write_command) | command_done);

  always_ff @(posedge clk) begin
    if (!req) begin
      ack <= 1'b0;
    end else if (ack_set) begin
      ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_set) begin
      ack_rdata <= req_write ? '0 : read_data;
      ack_error <= ack_set_error;
    end
  end

  // Table clear, one entry at a time from table 0 index 0 to table 8 index 255.
  // The request stays up from entry to entry and the index steps on each done,
  // which the owner takes as a new request because it masks its request with
  // its own done pulse.
  logic       clear_start;
  logic       clear_step;
  logic       clear_table_end;
  logic       clear_end;
  logic [3:0] clear_table;
  logic [3:0] clear_next_table;
  logic [7:0] clear_index;

  assign clear_start = perform & req_write & (page == 8'h00) & (word == 6'd1) & req_wdata[16] & ~clear_active;
  assign clear_step = clear_active & table_done;
  assign clear_table_end = clear_index == 8'd255;
  assign clear_end = clear_table_end & (clear_table == 4'd8);
  assign clear_next_table = clear_table + 4'(clear_table_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b0;
      clear_table <= '0;
      clear_index <= '0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_table <= '0;
      clear_index <= '0;
    end else if (clear_step) begin
      clear_active <= ~clear_end;
      clear_table <= clear_next_table;
      clear_index <= clear_index + 8'd1;
    end
  end

  // Table requests, from a command or from the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      sid_tbl_req <= 1'b0;
      flood_tbl_req <= 1'b0;
      rewrite_tbl_req <= 1'b0;
    end else if (clear_start) begin
      sid_tbl_req <= 1'b1;
      flood_tbl_req <= 1'b0;
      rewrite_tbl_req <= 1'b0;
    end else if (clear_step) begin
      sid_tbl_req <= ~clear_end & (clear_next_table[3:2] == 2'd0);
      flood_tbl_req <= ~clear_end & (clear_next_table[3:2] == 2'd1);
      rewrite_tbl_req <= ~clear_end & clear_next_table[3];
    end else if (write_command) begin
      sid_tbl_req <= command_table[3:2] == 2'd0;
      flood_tbl_req <= command_table[3:2] == 2'd1;
      rewrite_tbl_req <= command_table[3];
    end else if ((state == TABLE_WAIT) && (!req || table_done)) begin
      sid_tbl_req <= 1'b0;
      flood_tbl_req <= 1'b0;
      rewrite_tbl_req <= 1'b0;
    end
  end

  // Urgency after 16 cycles of waiting
  logic [3:0] wait_count;
  logic       table_waiting;

  assign table_waiting = (clear_active | ((state == TABLE_WAIT) & req)) & ~table_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      tbl_urgent <= 1'b0;
    end else if (table_waiting) begin
      if (wait_count != 4'd15) begin
        wait_count <= wait_count + 4'd1;
      end
      if (wait_count == 4'd15) begin
        tbl_urgent <= 1'b1;
      end
    end else begin
      wait_count <= '0;
      tbl_urgent <= 1'b0;
    end
  end

  // Register writes
  // Every register word has its own clock gate, opened by its write or by reset, and
  // loads from one shared value that reset forces to zero. The gate is the only
  // enable, so the flops need neither a hold mux nor a reset gate of their own.
  logic        write_enable;
  logic [31:0] write_value;
  logic [7:0]  clamped_prefix_len;
  logic [5:0]  clamped_func_len;
  logic [3:0]  clamped_arg_len;

  assign write_enable = perform & req_write;
  assign write_value = rst ? '0 : req_wdata;
  assign clamped_prefix_len = (write_value[15:8] > 8'd128) ? 8'd128 : write_value[15:8];
  assign clamped_func_len = (write_value[13:8] > 6'd32) ? 6'd32 : write_value[13:8];
  assign clamped_arg_len = (write_value[27:24] > 4'd8) ? 4'd8 : write_value[27:24];

  // Control register
  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rst | (write_enable & (page == 8'h00) & (word == 6'd1))),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    pass_port <= write_value[7:0];
  end

  // Locators
  logic        locator_valid [LOCATORS];
  logic [31:0] prefix_word [LOCATORS][4];
  logic [7:0]  prefix_len [LOCATORS];
  logic [6:0]  func_offset [LOCATORS];
  logic [5:0]  func_len [LOCATORS];
  logic [6:0]  arg_offset [LOCATORS];
  logic [3:0]  arg_len [LOCATORS];

  for (genvar l = 0; l < LOCATORS; l++) begin : g_locator
    logic [5:0] word_clk;
    logic [5:0] word_enable;
    logic       valid;
    logic [7:0] prefix_length;
    logic [6:0] function_offset;
    logic [5:0] function_length;
    logic [6:0] argument_offset;
    logic [3:0] argument_length;

    for (genvar f = 0; f < 6; f++) begin : g_gate
      assign word_enable[f] = rst | (write_enable & (page == 8'h01) & (locator == 3'(l)) & (field == 3'(f)));

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (word_enable[f]),
        .test_enable (scan_en),
        .gclk        (word_clk[f])
      );
    end

    for (genvar p = 0; p < 4; p++) begin : g_prefix
      logic [31:0] value;

      always_ff @(posedge word_clk[p]) begin
        value <= write_value;
      end

      assign prefix_word[l][p] = value;
    end

    // Lengths beyond their fields are stored clamped
    always_ff @(posedge word_clk[4]) begin
      valid <= write_value[0];
      prefix_length <= clamped_prefix_len;
    end

    always_ff @(posedge word_clk[5]) begin
      function_offset <= write_value[6:0];
      function_length <= clamped_func_len;
      argument_offset <= write_value[22:16];
      argument_length <= clamped_arg_len;
    end

    assign locator_valid[l] = valid;
    assign prefix_len[l] = prefix_length;
    assign func_offset[l] = function_offset;
    assign func_len[l] = function_length;
    assign arg_offset[l] = argument_offset;
    assign arg_len[l] = argument_length;

    // Match and cut terms for the engines
    // They follow the stored fields one cycle late, loaded in the cycle after
    // any word of the locator is loaded (reset included). The write completes
    // on the bus well after that, so no packet it governs sees the old terms.
    logic         refresh;
    logic         derived_clk;
    logic [127:0] prefix;
    logic [127:0] care;
    logic [7:0]   function_end;
    logic [31:0]  function_inside;
    logic [7:0]   argument_end;
    logic [7:0]   argument_inside;
    logic [127:0] prefix_ones;
    logic [127:0] prefix_zeros;
    logic [6:0]   function_shift;
    logic [31:0]  function_mask;
    logic [6:0]   argument_shift;
    logic [7:0]   argument_mask;

    always_ff @(posedge clk) begin
      refresh <= |word_enable;
    end

    clock_gate u_derived_gate (
      .clk         (clk),
      .enable      (refresh),
      .test_enable (scan_en),
      .gclk        (derived_clk)
    );

    assign prefix = {prefix_word[l][0], prefix_word[l][1], prefix_word[l][2], prefix_word[l][3]};
    assign care = ~({128{1'b1}} >> prefix_length);

    // The engines cut by rotating the address, so the masks also clear the
    // bits that would come from past address bit 127.
    assign function_end = {1'b0, function_offset} + {2'b0, function_length};
    assign argument_end = {1'b0, argument_offset} + {4'b0, argument_length};

    for (genvar i = 0; i < 32; i++) begin : g_function_inside
      assign function_inside[i] = (6'(i) < function_length) & (8'(i + 128) >= function_end);
    end

    for (genvar i = 0; i < 8; i++) begin : g_argument_inside
      assign argument_inside[i] = (4'(i) < argument_length) & (8'(i + 128) >= argument_end);
    end

    // An invalid locator asks every bit to be both one and zero, so it never
    // matches.
    always_ff @(posedge derived_clk) begin
      prefix_ones <= {128{~valid}} | (prefix & care);
      prefix_zeros <= {128{~valid}} | (~prefix & care);
      function_shift <= 7'(8'd128 - function_end);
      function_mask <= function_inside;
      argument_shift <= 7'(8'd128 - argument_end);
      argument_mask <= argument_inside;
    end

    assign loc_prefix_ones[l*128 +: 128] = prefix_ones;
    assign loc_prefix_zeros[l*128 +: 128] = prefix_zeros;
    assign loc_function_shift[l*7 +: 7] = function_shift;
    assign loc_function_mask[l*32 +: 32] = function_mask;
    assign loc_argument_shift[l*7 +: 7] = argument_shift;
    assign loc_argument_mask[l*8 +: 8] = argument_mask;
  end

  // Table staging and command
  logic [31:0]  table_data [4];
  logic [127:0] table_rdata;

  always_comb begin
    if (sid_tbl_req) begin
      table_rdata = {64'd0, sid_tbl_rdata};
    end else if (flood_tbl_req) begin
      table_rdata = flood_tbl_rdata;
    end else begin
      table_rdata = rewrite_tbl_rdata;
    end
  end

  for (genvar d = 0; d < 4; d++) begin : g_data
    logic        data_clk;
    logic [31:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst | load_data | (write_enable & (page == 8'h02) & (word == 6'(d)))),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      value <= (load_data && !rst) ? table_rdata[d*32 +: 32] : write_value;
    end

    assign table_data[d] = value;
    assign tbl_wdata[d*32 +: 32] = value & {32{~clear_active}};
  end

  logic       command_clk;
  logic [3:0] table_number;
  logic [7:0] command_index;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (rst | write_command),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= write_value[31];
    table_number <= write_value[11:8];
    command_index <= write_value[7:0];
  end

  // The clear drives the table port while it runs
  assign tbl_write = clear_active | command_write;
  assign tbl_select = clear_active ? clear_table[1:0] : table_number[1:0];
  assign tbl_index = clear_active ? clear_index : command_index;

  // Counters
  logic [COUNTERS-1:0] events;
  logic [31:0]         counter [COUNTERS];

  assign events = {cnt_copy_skip, cnt_copy, cnt_error, cnt_drop_length, cnt_drop_empty, cnt_pass, cnt_pkt_in};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst | events[c]),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      value <= rst ? '0 : value + 32'd1;
    end

    assign counter[c] = value;
  end

  // Read data
  always_comb begin
    read_data = '0;
    case (page)
      8'h00: begin
        case (word)
          6'd0: read_data = ID_VALUE;
          6'd1: read_data = {15'd0, clear_active, 8'd0, pass_port};
          6'd2: read_data = {23'd0, restart, 2'd0, credit_count};
          6'd4: read_data = counter[0];
          6'd5: read_data = counter[1];
          6'd6: read_data = counter[2];
          6'd7: read_data = counter[3];
          6'd8: read_data = counter[4];
          6'd9: read_data = counter[5];
          6'd10: read_data = counter[6];
          default: read_data = '0;
        endcase
      end

      8'h01: begin
        case (field)
          3'd0, 3'd1, 3'd2, 3'd3: read_data = prefix_word[locator][field[1:0]];
          3'd4: read_data = {16'd0, prefix_len[locator], 7'd0, locator_valid[locator]};
          3'd5: read_data = {4'd0, arg_len[locator], 1'b0, arg_offset[locator], 2'd0, func_len[locator], 1'b0, func_offset[locator]};
          default: read_data = '0;
        endcase
      end

      8'h02: begin
        case (word)
          6'd0, 6'd1, 6'd2, 6'd3: read_data = table_data[word[1:0]];
          6'd4: read_data = {command_write, 19'd0, table_number, command_index};
          default: read_data = '0;
        endcase
      end

      default: read_data = '0;
    endcase
  end

  // Checks start at the first reset, since flops power up in any state
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  // Checks
  table_request_waits: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) (sid_tbl_req | flood_tbl_req | rewrite_tbl_req) |-> (state == TABLE_WAIT) || clear_active);
  clear_requests: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) clear_active |-> (sid_tbl_req | flood_tbl_req | rewrite_tbl_req) && (state != TABLE_WAIT));
  ack_data_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) ack |-> !ack_set);
  one_table: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) (2'(sid_tbl_req) + 2'(flood_tbl_req) + 2'(rewrite_tbl_req)) <= 2'd1);

endmodule
