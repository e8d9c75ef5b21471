# Functional mode of slider_decap (ps, fF)

# Revision period
# A0 runs at 740.7 ps. The B0 flow and sign-off set CORE_PERIOD_PS to 709.2.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 740.7
}
set fabric_period 4000.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports ahb_hclk]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# In functional mode the clock muxes pass clk and ahb_hclk, and the
# clock gates follow their own enables
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low outside test. Synthesis builds each clock mux with a
# consensus term, which the select alone does not cut in the timer.
set_case_analysis 0 [get_ports scan_clk]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# Ingress
set ingress_inputs [get_ports {in_valid in_sop in_eop in_bytes* in_data*}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# Egress
set egress_outputs [get_ports {out_valid out_sop out_eop out_bytes* out_data* out_port* out_circuit* out_kind* out_error out_restart}]
set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports out_credit]
set_input_delay {*}$core_edge -min 0 [get_ports out_credit]

# AHB-Lite, with ahb_hresetn timed as a synchronous input
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_edge -max 2000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 2000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Scan chains, chain 15 on the fabric domain
set fabric_scan_in [get_ports {scan_in[15]}]
set fabric_scan_out [get_ports {scan_out[15]}]
set core_scan_in [delete_from_list [get_ports scan_in*] $fabric_scan_in]
set core_scan_out [delete_from_list [get_ports scan_out*] $fabric_scan_out]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fabric_edge -max [expr {0.40 * $fabric_period}] $fabric_scan_in
set_input_delay {*}$fabric_edge -min 0 $fabric_scan_in
set_output_delay {*}$fabric_edge -max [expr {0.45 * $fabric_period}] $fabric_scan_out
set_output_delay {*}$fabric_edge -min 0 $fabric_scan_out

# Core reset
# rst_n is asserted asynchronously at the two reset synchronizers and
# released through them, so only its wires are bounded, to within a core
# period.
set reset_bound 700
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Configuration handshake
# The only paths between the two clocks are the handshake lines. The request
# and acknowledge each pass a two-stage synchronizer, and address, data,
# write, read data and error are held in registers while they are sampled.
# The request can leave with its data, and the core acts on it two core
# periods later at the earliest (1418 ps at B0), so a bound of 1000 ps lets
# the held lines settle first.
set crossing_bound 1000
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Acknowledge, read data and error back to the fabric domain, held the same way
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
