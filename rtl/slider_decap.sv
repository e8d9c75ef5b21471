// Slider-DECAP, SRv6 egress decapsulation and flood replication
module slider_decap #(
  parameter int ENGINES = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [6:0]   in_bytes,
  input  logic [511:0] in_data,

  output logic         out_valid,
  output logic         out_sop,
  output logic         out_eop,
  output logic [6:0]   out_bytes,
  output logic [511:0] out_data,
  output logic [7:0]   out_port,
  output logic [7:0]   out_circuit,
  output logic [1:0]   out_kind,
  output logic         out_error,
  output logic         out_restart,
  input  logic         out_credit,

  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clock roots
  logic core_clk;
  logic fabric_clk;

  clock_mux u_core_clk_mux (
    .clk_func (clk),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clk)
  );

  clock_mux u_fabric_clk_mux (
    .clk_func (ahb_hclk),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (fabric_clk)
  );

  // Core reset: synchronizer, then two plain flops so that both edges are timed
  logic core_rst_sync_n;
  logic [1:0] core_rst_pipe;
  logic core_rst;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (scan_mode),
    .rst_n_sync (core_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_pipe[0] <= ~core_rst_sync_n;
    core_rst_pipe[1] <= core_rst_pipe[0];
  end

  assign core_rst = core_rst_pipe[1] & ~scan_mode;

  // Core reset as seen by the fabric domain
  logic fabric_core_sync_n;
  logic [1:0] fabric_core_pipe;
  logic fabric_core_rst;

  reset_sync u_fabric_core_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (rst_n),
    .test_mode  (scan_mode),
    .rst_n_sync (fabric_core_sync_n)
  );

  always_ff @(posedge fabric_clk) begin
    fabric_core_pipe[0] <= ~fabric_core_sync_n;
    fabric_core_pipe[1] <= fabric_core_pipe[0];
  end

  assign fabric_core_rst = fabric_core_pipe[1] & ~scan_mode;

  // Fabric reset is released synchronously by the bus
  logic fabric_rst;

  assign fabric_rst = ~ahb_hresetn & ~scan_mode;

  // Configuration
  logic [1023:0] loc_prefix_ones;
  logic [1023:0] loc_prefix_zeros;
  logic [55:0]   loc_function_shift;
  logic [255:0]  loc_function_mask;
  logic [55:0]   loc_argument_shift;
  logic [63:0]   loc_argument_mask;
  logic [7:0]    pass_port;
  logic [5:0]    credit_count;

  // Handshake between the fabric and core domains
  logic         cfg_req;
  logic [15:0]  cfg_req_addr;
  logic [31:0]  cfg_req_wdata;
  logic         cfg_req_write;
  logic         cfg_ack;
  logic [31:0]  cfg_ack_rdata;
  logic         cfg_ack_error;

  // Table access
  logic         tbl_write;
  logic [1:0]   tbl_select;
  logic [7:0]   tbl_index;
  logic [127:0] tbl_wdata;
  logic         tbl_urgent;
  logic         sid_tbl_req;
  logic         sid_tbl_done;
  logic [63:0]  sid_tbl_rdata;
  logic         flood_tbl_req;
  logic         flood_tbl_done;
  logic [127:0] flood_tbl_rdata;
  logic         rewrite_tbl_req;
  logic         rewrite_tbl_done;
  logic [127:0] rewrite_tbl_rdata;

  // Counter events
  logic cnt_pkt_in;
  logic cnt_pass;
  logic cnt_drop_empty;
  logic cnt_drop_length;
  logic cnt_error;
  logic cnt_copy;
  logic cnt_copy_skip;

  // Replication buffer
  logic          buf_wr_en;
  logic [7:0]    buf_wr_addr;
  logic [511:0]  buf_wr_data;
  logic [8:0]    buf_wr_ptr;
  logic [8:0]    buf_free_ptr;
  logic          buf_rd_en;
  logic [7:0]    buf_rd_addr;
  logic [1023:0] buf_rd_data;

  // Header beats to the engines
  logic         hdr_valid;
  logic [2:0]   hdr_engine;
  logic [1:0]   hdr_index;
  logic         hdr_last;
  logic [6:0]   hdr_bytes;
  logic [511:0] hdr_data;
  logic         hdr_close;
  logic [2:0]   hdr_close_engine;
  logic [ENGINES-1:0] eng_idle;

  // Packet and end records
  logic        pkt_valid;
  logic        pkt_take;
  logic [8:0]  pkt_start;
  logic        end_valid;
  logic        end_take;
  logic [8:0]  end_last;
  logic [6:0]  end_bytes;
  logic        end_error;
  logic        pkt_retire;

  // Keys and walk results
  logic [ENGINES-1:0]    key_valid;
  logic [ENGINES-1:0]    key_take;
  logic [ENGINES*4-1:0]  key_status;
  logic [ENGINES*3-1:0]  key_locator;
  logic [ENGINES*32-1:0] key_function;
  logic [ENGINES*8-1:0]  key_argument;
  logic [ENGINES-1:0]    walk_valid;
  logic [ENGINES-1:0]    walk_take;
  logic [ENGINES*4-1:0]  walk_status;
  logic [ENGINES*8-1:0]  walk_offset;

  // Lookup and pruner
  logic         sh_read;
  logic [7:0]   sh_index;
  logic         lk_valid;
  logic [3:0]   lk_status;
  logic         lk_dt2m;
  logic [7:0]   lk_target;
  logic         issue_hold;
  logic         res_valid;
  logic         res_take;
  logic [3:0]   res_status;
  logic         res_dt2m;
  logic [255:0] res_bitmap;

  // Beat control to strip and rewrite
  logic        sq_valid;
  logic        sq_sop;
  logic        sq_eop;
  logic [6:0]  sq_bytes;
  logic [3:0]  sq_shift;
  logic [1:0]  sq_op;
  logic [31:0] sq_tag;
  logic [7:0]  sq_port;
  logic [7:0]  sq_circuit;
  logic [1:0]  sq_kind;
  logic        sq_error;

  ahb_slave u_ahb_slave (
    .clk           (fabric_clk),
    .rst           (fabric_rst),
    .core_rst      (fabric_core_rst),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .req           (cfg_req),
    .req_addr      (cfg_req_addr),
    .req_wdata     (cfg_req_wdata),
    .req_write     (cfg_req_write),
    .ack_async     (cfg_ack),
    .ack_rdata     (cfg_ack_rdata),
    .ack_error     (cfg_ack_error)
  );

  cfg_regs u_cfg_regs (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .req_async          (cfg_req),
    .req_addr           (cfg_req_addr),
    .req_wdata          (cfg_req_wdata),
    .req_write          (cfg_req_write),
    .ack                (cfg_ack),
    .ack_rdata          (cfg_ack_rdata),
    .ack_error          (cfg_ack_error),
    .loc_prefix_ones    (loc_prefix_ones),
    .loc_prefix_zeros   (loc_prefix_zeros),
    .loc_function_shift (loc_function_shift),
    .loc_function_mask  (loc_function_mask),
    .loc_argument_shift (loc_argument_shift),
    .loc_argument_mask  (loc_argument_mask),
    .pass_port          (pass_port),
    .credit_count       (credit_count),
    .restart            (out_restart),
    .cnt_pkt_in         (cnt_pkt_in),
    .cnt_pass           (cnt_pass),
    .cnt_drop_empty     (cnt_drop_empty),
    .cnt_drop_length    (cnt_drop_length),
    .cnt_error          (cnt_error),
    .cnt_copy           (cnt_copy),
    .cnt_copy_skip      (cnt_copy_skip),
    .tbl_write          (tbl_write),
    .tbl_select         (tbl_select),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_urgent         (tbl_urgent),
    .sid_tbl_req        (sid_tbl_req),
    .sid_tbl_done       (sid_tbl_done),
    .sid_tbl_rdata      (sid_tbl_rdata),
    .flood_tbl_req      (flood_tbl_req),
    .flood_tbl_done     (flood_tbl_done),
    .flood_tbl_rdata    (flood_tbl_rdata),
    .rewrite_tbl_req    (rewrite_tbl_req),
    .rewrite_tbl_done   (rewrite_tbl_done),
    .rewrite_tbl_rdata  (rewrite_tbl_rdata)
  );

  ingress #(
    .ENGINES (ENGINES)
  ) u_ingress (
    .clk             (core_clk),
    .rst             (core_rst),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_bytes        (in_bytes),
    .in_data         (in_data),
    .buf_wr_en       (buf_wr_en),
    .buf_wr_addr     (buf_wr_addr),
    .buf_wr_data     (buf_wr_data),
    .buf_wr_ptr      (buf_wr_ptr),
    .buf_free_ptr    (buf_free_ptr),
    .hdr_valid       (hdr_valid),
    .hdr_engine      (hdr_engine),
    .hdr_index       (hdr_index),
    .hdr_last        (hdr_last),
    .hdr_bytes       (hdr_bytes),
    .hdr_data        (hdr_data),
    .hdr_close       (hdr_close),
    .hdr_close_engine(hdr_close_engine),
    .eng_idle        (eng_idle),
    .pkt_valid       (pkt_valid),
    .pkt_take        (pkt_take),
    .pkt_start       (pkt_start),
    .end_valid       (end_valid),
    .end_take        (end_take),
    .end_last        (end_last),
    .end_bytes       (end_bytes),
    .end_error       (end_error),
    .pkt_retire      (pkt_retire),
    .cnt_pkt_in      (cnt_pkt_in),
    .cnt_drop_length (cnt_drop_length),
    .cnt_error       (cnt_error)
  );

  // Header engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    header_engine #(
      .ID (e)
    ) u_header_engine (
      .clk                (core_clk),
      .rst                (core_rst),
      .scan_en            (scan_en),
      .hdr_valid          (hdr_valid),
      .hdr_engine         (hdr_engine),
      .hdr_index          (hdr_index),
      .hdr_last           (hdr_last),
      .hdr_bytes          (hdr_bytes),
      .hdr_data           (hdr_data),
      .hdr_close          (hdr_close),
      .hdr_close_engine   (hdr_close_engine),
      .idle               (eng_idle[e]),
      .loc_prefix_ones    (loc_prefix_ones),
      .loc_prefix_zeros   (loc_prefix_zeros),
      .loc_function_shift (loc_function_shift),
      .loc_function_mask  (loc_function_mask),
      .loc_argument_shift (loc_argument_shift),
      .loc_argument_mask  (loc_argument_mask),
      .key_valid          (key_valid[e]),
      .key_take           (key_take[e]),
      .key_status         (key_status[e*4 +: 4]),
      .key_locator        (key_locator[e*3 +: 3]),
      .key_function       (key_function[e*32 +: 32]),
      .key_argument       (key_argument[e*8 +: 8]),
      .walk_valid         (walk_valid[e]),
      .walk_take          (walk_take[e]),
      .walk_status        (walk_status[e*4 +: 4]),
      .walk_offset        (walk_offset[e*8 +: 8])
    );
  end

  sid_lookup #(
    .ENGINES (ENGINES)
  ) u_sid_lookup (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .key_valid    (key_valid),
    .key_take     (key_take),
    .key_status   (key_status),
    .key_locator  (key_locator),
    .key_function (key_function),
    .key_argument (key_argument),
    .sh_read      (sh_read),
    .sh_index     (sh_index),
    .lk_valid     (lk_valid),
    .lk_status    (lk_status),
    .lk_dt2m      (lk_dt2m),
    .lk_target    (lk_target),
    .issue_hold   (issue_hold),
    .result_take  (res_take),
    .tbl_req      (sid_tbl_req),
    .tbl_urgent   (tbl_urgent),
    .tbl_write    (tbl_write),
    .tbl_way      (tbl_select),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata[63:0]),
    .tbl_done     (sid_tbl_done),
    .tbl_rdata    (sid_tbl_rdata)
  );

  flood_pruner u_flood_pruner (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .sh_read    (sh_read),
    .sh_index   (sh_index),
    .lk_valid   (lk_valid),
    .lk_status  (lk_status),
    .lk_dt2m    (lk_dt2m),
    .lk_target  (lk_target),
    .issue_hold (issue_hold),
    .res_valid  (res_valid),
    .res_take   (res_take),
    .res_status (res_status),
    .res_dt2m   (res_dt2m),
    .res_bitmap (res_bitmap),
    .tbl_req    (flood_tbl_req),
    .tbl_urgent (tbl_urgent),
    .tbl_write  (tbl_write),
    .tbl_select (tbl_select),
    .tbl_index  (tbl_index),
    .tbl_wdata  (tbl_wdata),
    .tbl_done   (flood_tbl_done),
    .tbl_rdata  (flood_tbl_rdata)
  );

  copy_sequencer #(
    .ENGINES (ENGINES)
  ) u_copy_sequencer (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_take       (res_take),
    .res_status     (res_status),
    .res_dt2m       (res_dt2m),
    .res_bitmap     (res_bitmap),
    .walk_valid     (walk_valid),
    .walk_take      (walk_take),
    .walk_status    (walk_status),
    .walk_offset    (walk_offset),
    .pkt_valid      (pkt_valid),
    .pkt_take       (pkt_take),
    .pkt_start      (pkt_start),
    .end_valid      (end_valid),
    .end_take       (end_take),
    .end_last       (end_last),
    .end_bytes      (end_bytes),
    .end_error      (end_error),
    .buf_wr_ptr     (buf_wr_ptr),
    .buf_free_ptr   (buf_free_ptr),
    .pkt_retire     (pkt_retire),
    .buf_rd_en      (buf_rd_en),
    .buf_rd_addr    (buf_rd_addr),
    .sq_valid       (sq_valid),
    .sq_sop         (sq_sop),
    .sq_eop         (sq_eop),
    .sq_bytes       (sq_bytes),
    .sq_shift       (sq_shift),
    .sq_op          (sq_op),
    .sq_tag         (sq_tag),
    .sq_port        (sq_port),
    .sq_circuit     (sq_circuit),
    .sq_kind        (sq_kind),
    .sq_error       (sq_error),
    .out_credit     (out_credit),
    .out_restart    (out_restart),
    .pass_port      (pass_port),
    .credit_count   (credit_count),
    .tbl_req        (rewrite_tbl_req),
    .tbl_urgent     (tbl_urgent),
    .tbl_write      (tbl_write),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (rewrite_tbl_done),
    .tbl_rdata      (rewrite_tbl_rdata),
    .cnt_pass       (cnt_pass),
    .cnt_drop_empty (cnt_drop_empty),
    .cnt_copy       (cnt_copy),
    .cnt_copy_skip  (cnt_copy_skip)
  );

  repl_buffer u_repl_buffer (
    .clk     (core_clk),
    .wr_en   (buf_wr_en),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data),
    .rd_en   (buf_rd_en),
    .rd_addr (buf_rd_addr),
    .rd_data (buf_rd_data)
  );

  strip_rewrite u_strip_rewrite (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .rd_data     (buf_rd_data),
    .sq_valid    (sq_valid),
    .sq_sop      (sq_sop),
    .sq_eop      (sq_eop),
    .sq_bytes    (sq_bytes),
    .sq_shift    (sq_shift),
    .sq_op       (sq_op),
    .sq_tag      (sq_tag),
    .sq_port     (sq_port),
    .sq_circuit  (sq_circuit),
    .sq_kind     (sq_kind),
    .sq_error    (sq_error),
    .out_valid   (out_valid),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_bytes   (out_bytes),
    .out_data    (out_data),
    .out_port    (out_port),
    .out_circuit (out_circuit),
    .out_kind    (out_kind),
    .out_error   (out_error)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Burst, protection and the scan inputs have no load here
  logic unused;

  assign unused = ^{ahb_hburst, ahb_hprot, scan_in};

endmodule
