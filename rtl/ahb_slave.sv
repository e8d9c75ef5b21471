// AHB-Lite slave on the fabric clock. The address phase is sampled at the clock
// edge and the response comes from registers, so IDLE and BUSY get a zero-wait OKAY
// and every register access holds the bus until the core side has acknowledged it
// through the four-phase handshake. While the core is in reset, or has just left it,
// accesses end with ERROR and drop their request.
module ahb_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  input  logic        hsel,
  input  logic [15:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        req,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack_async,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // Acknowledge synchronizer
  logic ack;

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (ack_async),
    .q   (ack)
  );

  // Core reset window
  // Accesses keep failing for 8 cycles after the core leaves reset, which covers
  // the core's own synchronizer and gives its handshake time to see the request low.
  logic [3:0] core_hold;
  logic       core_down;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_hold <= '0;
    end else if (core_rst) begin
      core_hold <= 4'd8;
    end else if (core_hold != 4'd0) begin
      core_hold <= core_hold - 4'd1;
    end
  end

  assign core_down = core_rst | (core_hold != 4'd0);

  // Start-up wait
  // Our reset drops the request at once, but the core may still be waiting on it.
  // Four cycles of low request let the core abandon that access before a new
  // address and request can reach it.
  logic [2:0] startup;
  logic       started;

  always_ff @(posedge clk) begin
    if (rst) begin
      startup <= '0;
    end else if (!started) begin
      startup <= startup + 3'd1;
    end
  end

  assign started = startup == 3'd4;

  // Transfer decode
  logic transfer;
  logic legal;

  assign transfer = hsel & hready & htrans[1];
  assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  // Data phase
  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    REQUEST,
    ERROR
  } state_t;

  state_t state;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      req <= 1'b0;
    end else begin
      hrdata <= '0;
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (transfer && (!legal || core_down)) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR;
          end else if (transfer) begin
            hreadyout <= 1'b0;
            state <= PENDING;
          end
        end

        PENDING: begin
          if (core_down) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (started && !ack) begin
            req <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (core_down || ack) begin
            req <= 1'b0;
          end
          if (core_down || (ack && ack_error)) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (ack) begin
            hreadyout <= 1'b1;
            hrdata <= req_write ? '0 : ack_rdata;
            state <= IDLE;
          end
        end

        ERROR: begin
          hreadyout <= 1'b1;
          hresp <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request address and data
  // These hold no reset and change only while the request is low, so a fabric reset
  // in mid-access cannot alter what the core performs.
  always_ff @(posedge clk) begin
    if ((state == IDLE) && transfer) begin
      req_addr <= haddr;
      req_write <= hwrite;
    end
    if (state == PENDING) begin
      req_wdata <= hwdata;
    end
  end

  // Checks start at the first reset, since flops power up in any state
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  // Checks
  // The request data registers load only in IDLE and PENDING
  request_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) (state == IDLE || state == PENDING) |-> !req);

endmodule
