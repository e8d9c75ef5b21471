# Scan shift mode of slider_decap (ps, fF)

# Clock
set scan_period 10000.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# In shift mode both clock muxes pass scan_clk to the core and fabric
# domains, the resets are held off and every clock gate is open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped during shift. Synthesis builds each clock
# mux with a consensus term, which the select alone does not cut in the timer.
set_case_analysis 0 [get_ports {clk ahb_hclk}]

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
set scan_edge [at_mean_arrival scan_clk]

# Every port
set shift_inputs [delete_from_list [all_inputs] [get_ports {clk ahb_hclk scan_clk scan_mode scan_en}]]
set_input_delay {*}$scan_edge -max 4000 $shift_inputs
set_input_delay {*}$scan_edge -min 0 $shift_inputs
set_output_delay {*}$scan_edge -max 4000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
