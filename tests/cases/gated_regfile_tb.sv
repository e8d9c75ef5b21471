`timescale 1ns/1ps

// Register file model behind one clock gate a port, as in revision C0. Case
// good must pass, and each other case must fail the model's input check.
module gated_regfile_tb;

  real   period = 0.7092;
  string case_name = "good";
  string port_choice = "both";
  int    errors = 0;
  int    reads_checked = 0;

  logic clk = 0;
  logic scan_en = 0;

  // Port inputs, all from flops on the core clock
  logic        ren = 0;
  logic [6:0]  raddr = '0;
  logic        wen = 0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  logic [63:0] rdata;

  logic        next_scan_en = 0;
  logic        next_ren = 0;
  logic [6:0]  next_raddr = '0;
  logic        next_wen = 0;
  logic [6:0]  next_waddr = '0;
  logic [63:0] next_wdata = '0;
  logic [63:0] next_wmask = '0;

  always_ff @(posedge clk) begin
    scan_en <= next_scan_en;
    ren <= next_ren;
    raddr <= next_raddr;
    wen <= next_wen;
    waddr <= next_waddr;
    wdata <= next_wdata;
    wmask <= next_wmask;
  end

  // Address bits flipped between edges in case moving_input
  logic [6:0] raddr_skew = '0;
  logic [6:0] waddr_skew = '0;

  // Gate enables, delayed by a flop or held low in the bad cases
  bit   late_read_gate = 0;
  bit   late_write_gate = 0;
  bit   shut_read_gate = 0;
  bit   shut_write_gate = 0;
  logic ren_delayed = 0;
  logic wen_delayed = 0;
  logic read_gate_enable;
  logic write_gate_enable;
  logic rclk;
  logic wclk;

  always_ff @(posedge clk) begin
    ren_delayed <= ren;
    wen_delayed <= wen;
  end

  assign read_gate_enable = shut_read_gate ? 1'b0 : late_read_gate ? ren_delayed : ren;
  assign write_gate_enable = shut_write_gate ? 1'b0 : late_write_gate ? wen_delayed : wen;

  ICGx1_ASAP7_75t_L u_read_gate (
    .CLK  (clk),
    .ENA  (read_gate_enable),
    .SE   (scan_en),
    .GCLK (rclk)
  );

  ICGx1_ASAP7_75t_L u_write_gate (
    .CLK  (clk),
    .ENA  (write_gate_enable),
    .SE   (scan_en),
    .GCLK (wclk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr ^ raddr_skew),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr ^ waddr_skew),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // Reference memory
  //
  // Every access presented in a cycle is performed at the next core edge when
  // the gates work, so the reference follows the inputs rather than the
  // gated clocks.
  logic [63:0] shadow [128];
  logic [63:0] expected = '0;
  logic        check_read = 0;

  always @(posedge clk) begin
    check_read <= ren;
    if (ren) begin
      expected <= shadow[raddr];
    end
    if (wen) begin
      shadow[waddr] <= (shadow[waddr] & ~wmask) | (wdata & wmask);
    end
  end

  always @(negedge clk) begin
    if (case_name == "good" && check_read) begin
      reads_checked++;
      if (rdata !== expected) begin
        errors++;
        $display("BENCH FAIL at %.3f ns: read data %h, expected %h", $realtime, rdata, expected);
      end
    end
  end

  // Stimulus
  task automatic present(bit read, logic [6:0] read_address, bit write, logic [6:0] write_address,
                         logic [63:0] data, logic [63:0] mask);
    @(negedge clk);
    next_ren = read;
    next_raddr = read_address;
    next_wen = write;
    next_waddr = write_address;
    next_wdata = data;
    next_wmask = mask;
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Idle cycles whose inputs still move, with both gates shut
  task automatic idle(int cycles);
    repeat (cycles) begin
      present(0, 7'($urandom), 0, 7'($urandom), random_word(), random_word());
    end
  endtask

  // Each port enabled on about one cycle in three, at random addresses, with
  // random masks and some reads of the word being written
  task automatic scattered(int cycles);
    bit         read;
    bit         write;
    logic [6:0] read_address;
    logic [6:0] write_address;

    repeat (cycles) begin
      read = $urandom_range(2) == 0;
      write = $urandom_range(2) == 0;
      write_address = 7'($urandom);
      read_address = $urandom_range(3) == 0 ? write_address : 7'($urandom);
      present(read, read_address, write, write_address, random_word(), random_word());
    end
  endtask

  task automatic good_case();
    // Fill, back to back, each word read in the cycle after its write
    for (int address = 0; address < 128; address++) begin
      present(address > 0, 7'(address - 1), 1, 7'(address), random_word(), '1);
    end
    present(1, 7'd127, 0, 7'd0, '0, '0);

    scattered(300);
    idle(40);

    // Read of the word being written, then of the new word
    present(1, 7'd42, 1, 7'd42, random_word(), '1);
    present(1, 7'd42, 0, 7'd42, '0, '0);
    present(1, 7'd42, 1, 7'd42, random_word(), 64'h0000_ffff_0000_ffff);
    present(1, 7'd42, 0, 7'd0, '0, '0);

    // Inputs held through a long idle stretch, then used
    present(0, 7'd17, 0, 7'd99, random_word(), 64'hff00_ff00_ff00_ff00);
    repeat (30) @(negedge clk);
    present(1, 7'd99, 1, 7'd99, random_word(), 64'hff00_ff00_ff00_ff00);
    present(0, 7'd99, 0, 7'd99, '0, '0);
    repeat (5) @(negedge clk);
    present(1, 7'd99, 0, 7'd0, '0, '0);
    repeat (3) @(negedge clk);

    // Free-running stretch, both gates held open by the test enable
    @(negedge clk);
    next_scan_en = 1;
    idle(5);
    scattered(100);
    idle(5);
    @(negedge clk);
    next_scan_en = 0;

    scattered(200);
    idle(10);
  endtask

  // Moves one port's address half a period after the edge that presented it,
  // with the port's clock open for the next edge
  task automatic moving_input(string port);
    idle(5);
    if (port == "read") begin
      present(1, 7'd5, 0, 7'd0, '0, '0);
    end else begin
      present(0, 7'd0, 1, 7'd5, random_word(), '1);
    end
    @(posedge clk);
    #(period / 2.0);
    if (port == "read") begin
      raddr_skew = 7'd12;
    end else begin
      waddr_skew = 7'd12;
    end
    idle(5);
    raddr_skew = '0;
    waddr_skew = '0;
  endtask

  // A single-cycle access and a two-cycle one, each with one address
  task automatic gated_accesses(string port);
    bit read = port == "read";

    idle(5);
    present(read, 7'd3, !read, 7'd3, random_word(), '1);
    idle(5);
    present(read, 7'd4, !read, 7'd4, random_word(), '1);
    @(negedge clk);
    idle(5);
  endtask

  task automatic run_port(string port);
    case (case_name)
      "moving_input": moving_input(port);
      "late_gate": begin
        late_read_gate = port == "read";
        late_write_gate = port == "write";
        gated_accesses(port);
      end
      "shut_gate": begin
        shut_read_gate = port == "read";
        shut_write_gate = port == "write";
        gated_accesses(port);
      end
    endcase
    late_read_gate = 0;
    late_write_gate = 0;
    shut_read_gate = 0;
    shut_write_gate = 0;
  endtask

  // Core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      clk = 1;
      #(period - period / 2.0);
      clk = 0;
    end
  end

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("port=%s", port_choice));
    $display("gated_regfile_tb: case %s, port %s, core period %.4f ns", case_name, port_choice, period);
    if (!(case_name == "good" || case_name == "moving_input" || case_name == "late_gate" || case_name == "shut_gate")
        || !(port_choice == "both" || port_choice == "read" || port_choice == "write")) begin
      $display("BENCH FAIL: unknown case %s or port %s", case_name, port_choice);
      $error("unknown case or port");
      $finish;
    end

    if (case_name == "good") begin
      good_case();
    end else begin
      if (port_choice != "write") run_port("read");
      if (port_choice != "read") run_port("write");
    end
    @(negedge clk);

    if (case_name != "good") begin
      $display("BENCH END: case %s ran to the end", case_name);
    end else if (errors == 0 && reads_checked > 0) begin
      $display("BENCH PASS: %0d reads checked", reads_checked);
    end else begin
      $display("BENCH FAIL: %0d errors, %0d reads checked", errors, reads_checked);
      $error("read data differs from the reference");
    end
    $finish;
  end

endmodule
