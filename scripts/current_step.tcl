# Power of a routed netlist in each core cycle of a window, typical corner

foreach lef $::env(STEP_LEF) {
  read_lef $lef
}
foreach library $::env(STEP_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(STEP_NETLIST)
link_design $::env(STEP_TOP)

read_spef $::env(STEP_SPEF)
report_parasitic_annotation -report_unannotated > $::env(STEP_UNANNOTATED)
puts "STEP parasitics read"

# Without a list of activity files the run only checks the parasitics
if {$::env(STEP_SAIF_LIST) eq ""} {
  exit
}

set_cmd_units -time ns -capacitance pF
create_clock -name core_clk -period $::env(STEP_CORE_PERIOD_NS) [get_ports clk]
create_clock -name fabric_clk -period $::env(STEP_FABRIC_PERIOD_NS) [get_ports ahb_hclk]
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

# One activity file and one report a cycle
set saif_list [open $::env(STEP_SAIF_LIST)]
foreach saif [split [string trim [read $saif_list]] "\n"] {
  puts "STEP cycle [file rootname [file tail $saif]]"
  read_saif -scope $::env(STEP_SCOPE) $saif
  report_power -digits 9
}
close $saif_list
puts "STEP done"
