// SID lookup. We take one key a cycle from the header engines in dispatch order,
// as long as a result credit is free, and the take cycle hashes the key and reads
// all four ways and the split-horizon mask. In the next cycle the four ways are
// compared in parallel and two levels of muxes pick the lowest hit's target and
// behavior, so the flood address leaves this unit a few gates after the SRAMs.
module sid_lookup #(
  parameter int ENGINES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [ENGINES-1:0]    key_valid,
  output logic [ENGINES-1:0]    key_take,
  input  logic [ENGINES*4-1:0]  key_status,
  input  logic [ENGINES*3-1:0]  key_locator,
  input  logic [ENGINES*32-1:0] key_function,
  input  logic [ENGINES*8-1:0]  key_argument,

  output logic                  sh_read,
  output logic [7:0]            sh_index,
  output logic                  lk_valid,
  output logic [3:0]            lk_status,
  output logic                  lk_dt2m,
  output logic [7:0]            lk_target,
  input  logic                  issue_hold,
  input  logic                  result_take,

  input  logic                  tbl_req,
  input  logic                  tbl_urgent,
  input  logic                  tbl_write,
  input  logic [1:0]            tbl_way,
  input  logic [7:0]            tbl_index,
  input  logic [63:0]           tbl_wdata,
  output logic                  tbl_done,
  output logic [63:0]           tbl_rdata
);

  localparam int WAYS = 4;
  localparam logic [3:0] STATUS_MISS = 4'd2;
  localparam logic [3:0] STATUS_OTHER = 4'd3;

  // Hash constants C(w, i), one row per way with C(w, 0) in the low byte.
  // The packed rows list way 3 first.
  localparam logic [WAYS-1:0][39:0] HASH_CONSTANTS = {
    40'h3D_5B_55_0F_08,
    40'h79_31_11_05_04,
    40'h0B_07_05_03_02,
    40'h01_01_01_01_01
  };

  // Product with a constant in GF(2^8), polynomial 0x11D. With the constant
  // fixed this folds to an XOR network.
  function automatic logic [7:0] gf_multiply(input logic [7:0] value, input logic [7:0] constant);
    logic [7:0] product;
    logic [7:0] power;
    product = '0;
    power = value;
    for (int i = 0; i < 8; i++) begin
      if (constant[i]) begin
        product = product ^ power;
      end
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // Engine in turn
  logic [ENGINES-1:0] turn;
  logic               turn_valid;
  logic [3:0]         turn_status;
  logic [2:0]         turn_locator;
  logic [31:0]        turn_function;
  logic [7:0]         turn_argument;

  always_comb begin
    turn_valid = 1'b0;
    turn_status = '0;
    turn_locator = '0;
    turn_function = '0;
    turn_argument = '0;
    for (int e = 0; e < ENGINES; e++) begin
      turn_valid |= turn[e] & key_valid[e];
      turn_status |= {4{turn[e]}} & key_status[e*4 +: 4];
      turn_locator |= {3{turn[e]}} & key_locator[e*3 +: 3];
      turn_function |= {32{turn[e]}} & key_function[e*32 +: 32];
      turn_argument |= {8{turn[e]}} & key_argument[e*8 +: 8];
    end
  end

  // Issue and table arbitration
  logic [2:0] credits;
  logic       want_issue;
  logic       issue;
  logic       tbl_pending;
  logic       tbl_go;

  assign want_issue = turn_valid & (credits != 3'd0) & ~issue_hold;
  assign tbl_pending = tbl_req & ~tbl_done;
  assign issue = want_issue & ~(tbl_pending & tbl_urgent);
  assign tbl_go = tbl_pending & ~issue;

  assign key_take = turn & {ENGINES{issue}};
  assign sh_read = issue;
  assign sh_index = turn_argument;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= ENGINES'(1);
    end else if (issue) begin
      turn <= (turn << 1) | (turn >> (ENGINES - 1));
    end
  end

  // Four credits match the four result slots of the pruner
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'd4;
    end else begin
      credits <= credits + 3'(result_take) - 3'(issue);
    end
  end

  // Ways
  logic [63:0] entry [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [7:0] hash;
    logic       ce;
    logic       sram_clk;

    assign hash = gf_multiply(turn_function[7:0], HASH_CONSTANTS[w][7:0])
                ^ gf_multiply(turn_function[15:8], HASH_CONSTANTS[w][15:8])
                ^ gf_multiply(turn_function[23:16], HASH_CONSTANTS[w][23:16])
                ^ gf_multiply(turn_function[31:24], HASH_CONSTANTS[w][31:24])
                ^ gf_multiply({5'b0, turn_locator}, HASH_CONSTANTS[w][39:32]);

    assign ce = issue | (tbl_go & (tbl_way == 2'(w)));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (ce),
      .test_enable (scan_en),
      .gclk        (sram_clk)
    );

    sram_1rw_256x64 u_sram (
      .clk   (sram_clk),
      .ce    (ce),
      .we    (tbl_go & tbl_write),
      .addr  (tbl_go ? tbl_index : hash),
      .wdata (tbl_wdata),
      .rdata (entry[w])
    );
  end

  // Key stage
  logic        stage_clk;
  logic [3:0]  key_status_q;
  logic [34:0] key_q;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    key_status_q <= turn_status;
    key_q <= {turn_locator, turn_function};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= issue;
    end
  end

  // Way compare and lowest-hit select
  logic [WAYS-1:0] hit;
  logic [9:0]      pick_low;
  logic [9:0]      pick_high;
  logic [9:0]      pick;
  logic [1:0]      behavior;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign hit[w] = entry[w][63] & (entry[w][62:28] == key_q);
  end

  // A mux tree on the hits is one level shorter than a one-hot priority select.
  // The pick is meaningless without a hit, and lk_status says so.
  assign pick_low = hit[0] ? entry[0][27:18] : entry[1][27:18];
  assign pick_high = hit[2] ? entry[2][27:18] : entry[3][27:18];
  assign pick = (hit[0] | hit[1]) ? pick_low : pick_high;
  assign lk_target = pick[7:0];
  assign behavior = pick[9:8];

  // Behavior decode
  always_comb begin
    if (key_status_q != 4'd0) begin
      lk_status = key_status_q;
    end else if (hit == '0) begin
      lk_status = STATUS_MISS;
    end else if (behavior[1]) begin
      lk_status = STATUS_OTHER;
    end else begin
      lk_status = 4'd0;
    end
  end

  assign lk_dt2m = (key_status_q == 4'd0) & (hit != '0) & (behavior == 2'd1);

  // Table port
  logic [1:0] tbl_way_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_done <= 1'b0;
    end else begin
      tbl_done <= tbl_go;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_go) begin
      tbl_way_q <= tbl_way;
    end
  end

  assign tbl_rdata = entry[tbl_way_q];

  // Checks start at the first reset, since flops power up in any state
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  // Checks
  credit_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) credits <= 3'd4);
  credit_return: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) !(result_take && credits == 3'd4 && !issue));

endmodule
