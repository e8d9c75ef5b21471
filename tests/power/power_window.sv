`timescale 1ns/1ps

// Value dump of the netlist's top nets over one window of a gate-level run
module power_window;

  string path;
  real   from_ns = 0.0;
  real   to_ns = -1.0;

  // The dump starts at the window and the run stops at its end, so the file
  // holds nothing outside it. Only the top level is dumped, because the cell
  // models' own nets are not in the layout.
  initial begin
    if (!$value$plusargs("power_vcd=%s", path)) begin
      $display("POWER window off");
    end else begin
      void'($value$plusargs("power_from_ns=%f", from_ns));
      void'($value$plusargs("power_to_ns=%f", to_ns));
      #(from_ns);
      $dumpfile(path);
      $dumpvars(1, slider_decap_tb.dut);
      $display("POWER window from_ns %.3f", $realtime);
      if (to_ns > from_ns) begin
        #(to_ns - from_ns);
        $dumpflush;
        $display("POWER window to_ns %.3f", $realtime);
        $finish;
      end
    end
  end

endmodule

bind slider_decap_tb power_window power_window ();
