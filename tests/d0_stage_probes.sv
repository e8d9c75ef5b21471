// Copy sequencer and configuration probes for the D0 bench, bound into the RTL
module d0_stage_probe (
  input logic       clk,
  input logic       rst,
  input logic       table_grant,
  input logic       tbl_req,
  input logic       tbl_urgent,
  input logic       tbl_write,
  input logic [7:0] tbl_index,
  input logic       table_read,
  input logic [7:0] read_index,
  input logic       find_busy,
  input logic       res_valid,
  input logic       read_valid,
  input logic       read_copy,
  input logic [7:0] read_circuit,
  input logic       fetch_free,
  input logic       fetch_valid,
  input logic [7:0] fetch_circuit,
  input logic       next_valid,
  input logic       next_take,
  input logic       copy_valid
);

  import d0_bench_pkg::*;

  logic rst_last = 1'b0;
  logic req_last = 1'b0;
  request_record request;

  // Sampled at the edge, so each value is the one of the cycle that the edge ends
  always @(posedge clk) begin
    stage_read = read_valid === 1'b1;
    stage_entry = fetch_valid === 1'b1;
    stage_next = next_valid === 1'b1;
    stage_copy = copy_valid === 1'b1;
    entry_held = fetch_valid === 1'b1 && fetch_free !== 1'b1;
    next_held = next_valid === 1'b1 && next_take !== 1'b1;
    read_blocks = read_valid === 1'b1;
    find_blocks = find_busy === 1'b1 || res_valid === 1'b1;

    if (rst === 1'b1 && rst_last !== 1'b1) begin
      reset_stages.push_back({read_valid === 1'b1, fetch_valid === 1'b1, next_valid === 1'b1, copy_valid === 1'b1});
    end
    rst_last = rst;

    if (rst === 1'b0 && table_grant === 1'b1) begin
      grant_record grant;
      grant.cycle = sample_cycle;
      grant.urgent = tbl_urgent === 1'b1;
      grant.write = tbl_write === 1'b1;
      grant.index = tbl_index;
      grant.reads_before = table_reads[tbl_index];
      grant.read_valid = read_valid === 1'b1;
      grant.read_copy = read_copy === 1'b1;
      grant.read_circuit = read_circuit;
      grant.fetch_free = fetch_free === 1'b1;
      grant.fetch_valid = fetch_valid === 1'b1;
      grant.fetch_circuit = fetch_circuit;
      grant.next_valid = next_valid === 1'b1;
      grant.next_take = next_take === 1'b1;
      grant.copy_valid = copy_valid === 1'b1;
      table_grants.push_back(grant);
    end

    if (rst === 1'b0 && table_grant === 1'b1 && tbl_urgent === 1'b1) begin
      urgent_grants++;
      if (read_valid === 1'b1 && fetch_free === 1'b1) begin
        held_grants++;
      end
    end

    if (rst === 1'b0 && table_read === 1'b1) begin
      table_reads[read_index]++;
    end

    // Requests: the wait ends at the grant, or when the request falls without one
    if (rst === 1'b1) begin
      req_last = 1'b0;
    end else begin
      if (tbl_req === 1'b1 && req_last !== 1'b1) begin
        table_requests++;
        request_cycle = sample_cycle;
        request = '{rise_cycle: sample_cycle, granted: 1'b0, waited: 0, read_blocked: 0, find_blocked: 0};
      end
      if (tbl_req === 1'b1 && !request.granted) begin
        if (table_grant === 1'b1) begin
          request.granted = 1'b1;
        end else begin
          request.waited++;
          request.read_blocked += read_valid === 1'b1;
          request.find_blocked += find_busy === 1'b1 || res_valid === 1'b1;
        end
      end
      if (tbl_req !== 1'b1 && req_last === 1'b1) begin
        request_outcomes.push_back(request);
      end
      req_last = tbl_req;
    end
  end

endmodule

module d0_config_probe (
  input logic clk,
  input logic rst,
  input logic ack
);

  import d0_bench_pkg::*;

  logic rst_last = 1'b0;
  logic ack_last = 1'b0;
  real  edge_last = 0.0;

  // An acknowledge seen at the same edge as the reset was raised before it
  always @(posedge clk) begin
    if (ack === 1'b1 && ack_last !== 1'b1) begin
      ack_rises++;
      ack_time = edge_last;
    end
    ack_last = ack;
    edge_last = $realtime;
    if (rst === 1'b1 && rst_last !== 1'b1) begin
      reset_ack_rises.push_back(ack_rises);
    end
    rst_last = rst;
  end

endmodule

bind cfg_regs d0_config_probe u_d0_config_probe (
  .clk (clk),
  .rst (rst),
  .ack (ack)
);

// C0 has no read or entry stage, so its probe sees them empty, and its
// copy tokens read the table as the find emits them
`ifdef D0_STAGES
bind copy_sequencer d0_stage_probe u_d0_stage_probe (
  .clk           (clk),
  .rst           (rst),
  .table_grant   (table_grant),
  .tbl_req       (tbl_req),
  .tbl_urgent    (tbl_urgent),
  .tbl_write     (tbl_write),
  .tbl_index     (tbl_index),
  .table_read    (read_move & read_copy),
  .read_index    (read_circuit),
  .find_busy     (find_busy),
  .res_valid     (res_valid),
  .read_valid    (read_valid),
  .read_copy     (read_copy),
  .read_circuit  (read_circuit),
  .fetch_free    (fetch_free),
  .fetch_valid   (fetch_valid),
  .fetch_circuit (fetch_circuit),
  .next_valid    (next_valid),
  .next_take     (next_take),
  .copy_valid    (copy_valid)
);
`else
bind copy_sequencer d0_stage_probe u_d0_stage_probe (
  .clk           (clk),
  .rst           (rst),
  .table_grant   (table_grant),
  .tbl_req       (tbl_req),
  .tbl_urgent    (tbl_urgent),
  .tbl_write     (tbl_write),
  .tbl_index     (tbl_index),
  .table_read    (emit & token_copy),
  .read_index    (found_index),
  .find_busy     (find_busy),
  .res_valid     (res_valid),
  .read_valid    (1'b0),
  .read_copy     (1'b0),
  .read_circuit  (8'd0),
  .fetch_free    (1'b0),
  .fetch_valid   (1'b0),
  .fetch_circuit (8'd0),
  .next_valid    (next_valid),
  .next_take     (next_take),
  .copy_valid    (copy_valid)
);
`endif
