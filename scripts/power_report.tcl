# Power of a routed netlist from recorded switching activity, typical corner

foreach lef $::env(POWER_LEF) {
  read_lef $lef
}
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

set_cmd_units -time ns -capacitance pF
create_clock -name core_clk -period $::env(POWER_CORE_PERIOD_NS) [get_ports clk]
create_clock -name fabric_clk -period $::env(POWER_FABRIC_PERIOD_NS) [get_ports ahb_hclk]
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

report_power -digits 6

# Instance table
report_power -instances [get_cells *] -digits 9 > $::env(POWER_INSTANCES)
puts "POWER instances [llength [get_cells *]]"
