// Flood pruner. The split-horizon halves are read by argument in the lookup's
// issue cycle and registered, the flood halves are read by the lookup's target in
// the next cycle, and the cycle after that registers flood AND NOT mask (or the
// one-hot circuit of an End.DX2 hit) into a four-entry result queue. The queue
// head is a register of its own, so the sequencer sees its bitmap straight from flops.
module flood_pruner (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         sh_read,
  input  logic [7:0]   sh_index,
  input  logic         lk_valid,
  input  logic [3:0]   lk_status,
  input  logic         lk_dt2m,
  input  logic [7:0]   lk_target,
  output logic         issue_hold,

  output logic         res_valid,
  input  logic         res_take,
  output logic [3:0]   res_status,
  output logic         res_dt2m,
  output logic [255:0] res_bitmap,

  input  logic         tbl_req,
  input  logic         tbl_urgent,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_select,
  input  logic [7:0]   tbl_index,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_done,
  output logic [127:0] tbl_rdata
);

  localparam int FLOOD_LOW = 0;
  localparam int FLOOD_HIGH = 1;
  localparam int MASK_LOW = 2;
  localparam int MASK_HIGH = 3;
  localparam int RESULT_BITS = 4 + 1 + 256;
  localparam int RING = 3;

  // Table arbitration
  // A mask SRAM is free when the lookup does not issue, a flood SRAM when no lookup
  // is in its compare cycle. An urgent flood access holds issue only while a lookup
  // is in compare, so the flood SRAMs are free in the next cycle.
  logic       tbl_pending;
  logic       tbl_mask;
  logic       tbl_go;
  logic [3:0] tbl_access;

  assign tbl_pending = tbl_req & ~tbl_done;
  assign tbl_mask = tbl_select[1];
  assign tbl_go = tbl_pending & (tbl_mask ? ~sh_read : ~lk_valid);
  assign issue_hold = tbl_pending & tbl_urgent & (tbl_mask | lk_valid);

  for (genvar i = 0; i < 4; i++) begin : g_access
    assign tbl_access[i] = tbl_go & (tbl_select == 2'(i));
  end

  // SRAMs
  logic [3:0]   sram_ce;
  logic [7:0]   sram_addr [4];
  logic [127:0] sram_rdata [4];

  assign sram_ce[FLOOD_LOW] = lk_valid | tbl_access[FLOOD_LOW];
  assign sram_ce[FLOOD_HIGH] = lk_valid | tbl_access[FLOOD_HIGH];
  assign sram_ce[MASK_LOW] = sh_read | tbl_access[MASK_LOW];
  assign sram_ce[MASK_HIGH] = sh_read | tbl_access[MASK_HIGH];

  // The flood address comes late from the way compare, so it passes one mux only
  assign sram_addr[FLOOD_LOW] = lk_valid ? lk_target : tbl_index;
  assign sram_addr[FLOOD_HIGH] = lk_valid ? lk_target : tbl_index;
  assign sram_addr[MASK_LOW] = sh_read ? sh_index : tbl_index;
  assign sram_addr[MASK_HIGH] = sh_read ? sh_index : tbl_index;

  for (genvar i = 0; i < 4; i++) begin : g_sram
    logic sram_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (sram_ce[i]),
      .test_enable (scan_en),
      .gclk        (sram_clk)
    );

    sram_1rw_256x128 u_sram (
      .clk   (sram_clk),
      .ce    (sram_ce[i]),
      .we    (tbl_access[i] & tbl_write),
      .addr  (sram_addr[i]),
      .wdata (tbl_wdata),
      .rdata (sram_rdata[i])
    );
  end

  // Compare stage registers
  logic         stage_clk;
  logic         stage_valid;
  logic [3:0]   stage_status;
  logic         stage_dt2m;
  logic [7:0]   stage_target;
  logic [255:0] stage_mask;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (lk_valid),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_status <= lk_status;
    stage_dt2m <= lk_dt2m;
    stage_target <= lk_target;
    stage_mask <= {sram_rdata[MASK_HIGH], sram_rdata[MASK_LOW]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= lk_valid;
    end
  end

  // Pruned bitmap
  logic [255:0]           flood;
  logic [255:0]           circuit;
  logic [255:0]           pruned;
  logic [RESULT_BITS-1:0] result;

  assign flood = {sram_rdata[FLOOD_HIGH], sram_rdata[FLOOD_LOW]};
  assign circuit = 256'(1) << stage_target;

  always_comb begin
    if (stage_status != 4'd0) begin
      pruned = '0;
    end else if (stage_dt2m) begin
      pruned = flood & ~stage_mask;
    end else begin
      pruned = circuit;
    end
  end

  assign result = {stage_status, stage_dt2m, pruned};

  // Result queue
  // The head register is loaded from the oldest ring entry, or from the new result
  // when the ring is empty, so its data mux does not depend on res_take.
  logic [1:0]             ring_count;
  logic [1:0]             ring_read;
  logic [1:0]             ring_write;
  logic                   ring_empty;
  logic                   ring_push;
  logic                   ring_pop;
  logic                   head_load;
  logic                   pop;
  logic [RESULT_BITS-1:0] ring [RING];
  logic [RESULT_BITS-1:0] head;

  assign pop = res_take & res_valid;
  assign ring_empty = ring_count == 2'd0;
  assign head_load = (~res_valid | pop) & (~ring_empty | stage_valid);
  assign ring_push = stage_valid & ~(head_load & ring_empty);
  assign ring_pop = head_load & ~ring_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      ring_count <= 2'd0;
      ring_read <= 2'd0;
      ring_write <= 2'd0;
    end else begin
      res_valid <= head_load | (res_valid & ~pop);
      ring_count <= ring_count + 2'(ring_push) - 2'(ring_pop);
      if (ring_pop) begin
        ring_read <= (ring_read == 2'(RING - 1)) ? 2'd0 : ring_read + 2'd1;
      end
      if (ring_push) begin
        ring_write <= (ring_write == 2'(RING - 1)) ? 2'd0 : ring_write + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < RING; i++) begin : g_ring
    logic                   ring_clk;
    logic [RESULT_BITS-1:0] entry;

    // The entry at the write pointer takes every new result, also one that goes
    // straight to the head, so res_take stays off this gate's enable.
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_valid & (ring_write == 2'(i))),
      .test_enable (scan_en),
      .gclk        (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      entry <= result;
    end

    assign ring[i] = entry;
  end

  // Pointer value 3 never occurs
  logic [RESULT_BITS-1:0] ring_oldest;

  always_comb begin
    case (ring_read)
      2'd0: ring_oldest = ring[0];
      2'd1: ring_oldest = ring[1];
      default: ring_oldest = ring[2];
    endcase
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= ring_empty ? result : ring_oldest;
  end

  assign res_status = head[RESULT_BITS-1 -: 4];
  assign res_dt2m = head[256];
  assign res_bitmap = head[255:0];

  // Table port
  logic [1:0] tbl_select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_done <= 1'b0;
    end else begin
      tbl_done <= tbl_go;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_go) begin
      tbl_select_q <= tbl_select;
    end
  end

  assign tbl_rdata = sram_rdata[tbl_select_q];

  // Checks start at the first reset, since flops power up in any state
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  // Checks
  ring_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) !(ring_push && !ring_pop && ring_count == 2'(RING)));

endmodule
