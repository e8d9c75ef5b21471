# Synthesis of slider_decap

# Words from make: output folder, ENGINES, threads and the RTL files
lassign $argv out_dir engines threads
set sources [lrange $argv 3 end]
set top slider_decap
file mkdir $out_dir

# Libraries at the slow corner
# LVT is the base and SLVT is for the critical paths. RVT is left out, since
# at 0.63 V it is too slow for the core clock. LVT is read first and sets the
# units (ps, fF). The SRAM views are in ns and pF, so they come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set liberty_files {}
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend liberty_files [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set macros {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
foreach macro $macros {
  lappend liberty_files $nldm/$macro.lib
}
read_liberty $liberty_files

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells left out
# Scan flops and clock gates come from the scan stage and the RTL's own
# wrappers. DFFHQx4 and DFFLQx4 have no scan twin, so the scan stage could
# not swap them. The fractional sizes stay barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Margins
# SLVT is priced up to hold it under 15% of cells, which leaves the B0 ECO
# room under the specification's cap. A 5% derate on top of the SDC's keeps
# slack for the layout and for the step to 709.2 ps.
set_layout_estimate -figures {leak_price 0.08 derate 0.05}

# Registers as written
# The sign-off RTL check pairs registers by name, so none are merged, dropped
# as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter ENGINES=$engines {*}$sources
link_design $top

# Instantiated clock gates and the clock root muxes stay as drawn
# A clock gate whose enable is constant would otherwise be removed.
set clock_cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
lappend clock_cells {*}[get_cells {u_core_clk_mux u_fabric_clk_mux}]
set_dont_touch $clock_cells

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Port budgets count from the mean clock arrival at the registers, not from
# the clock ports, so the clocks are timed as they reach the registers.
set_clock_latency 0 [all_clocks]

set_thread_count $threads
synthesize -stages $out_dir/stages

# Netlist and the reference for equivalence
write_netlist $out_dir/$top.synth.v
write_register_record $out_dir/$top.registers.tsv
write_reference -findings $out_dir/$top.ref.findings $out_dir/$top.ref.v

# An x, an undriven net or a full_case in the RTL leaves its value open, so
# the netlist may take any value there.
set findings [open $out_dir/$top.ref.findings]
set golden_x free
foreach line [split [read $findings] \n] {
  if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $findings

# The checker refuses a netlist behind a symbolic link, such as build/, and
# wants it below its working folder. It runs in the real parent of the output
# folder, and the job names files from there. The SRAMs are compared at their
# pins, from their Liberty views.
set here [file tail $out_dir]
set job [open $out_dir/eqcheck.yaml w]
puts $job "input_paths:"
puts $job "  - \['$here/$top.ref.v', '$here/$top.ref.v.boxes'\]"
puts $job "  - \['$here/$top.synth.v', '$here/$top.ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap file $liberty_files {string cat ' $file '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'ahb_hclk', 'scan_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['$here/stages'\]"
puts $job "threads: $threads"
puts $job "report_json: '$here/eqcheck.json'"
puts $job "log_file: '$here/eqcheck.log'"
close $job

# Reports
report_results > $out_dir/$top.results.rpt
report_estimate -path_count 4 > $out_dir/$top.estimate.rpt
report_checks -path_count 20 > $out_dir/$top.timing.rpt
report_cell_usage -flat > $out_dir/$top.cells.rpt
report_self_check > $out_dir/$top.self_check.rpt

# Cells, area and threshold voltage
set masters [dict create]
foreach cell [get_cells *] {
  dict incr masters [get_property $cell ref_name]
}

set totals [dict create]
foreach kind {LVT RVT SLVT macro box} {
  dict set totals $kind [list 0 0.0]
}
set flops [dict create]
set clock_gates 0
dict for {master count} $masters {
  set view [get_lib_cells -quiet */$master]
  set area [expr {[llength $view] ? $count * [get_property [lindex $view 0] area] : 0.0}]
  if {$master in $macros} {
    set kind macro
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    set kind [dict get {L LVT R RVT SL SLVT} $flavour]
  } else {
    set kind box
  }
  lassign [dict get $totals $kind] cells sum
  dict set totals $kind [list [expr {$cells + $count}] [expr {$sum + $area}]]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    dict incr flops $master $count
  }
  if {[string match ICG* $master]} {
    incr clock_gates $count
  }
}

set standard_cells 0
set standard_area 0.0
foreach kind {LVT RVT SLVT} {
  lassign [dict get $totals $kind] cells sum
  incr standard_cells $cells
  set standard_area [expr {$standard_area + $sum}]
}
set slvt_share [expr {double([lindex [dict get $totals SLVT] 0]) / max(1, $standard_cells)}]

set summary [open $out_dir/$top.area.rpt w]
puts $summary [format "%-22s %8s %8s %12s" kind cells share "area um2"]
foreach kind {LVT RVT SLVT} {
  lassign [dict get $totals $kind] cells sum
  puts $summary [format "%-22s %8d %7.1f%% %12.2f" $kind $cells [expr {100.0 * $cells / max(1, $standard_cells)}] $sum]
}
puts $summary [format "%-22s %8d %8s %12.2f" "standard cells" $standard_cells "" $standard_area]
lassign [dict get $totals macro] cells sum
puts $summary [format "%-22s %8d %8s %12.2f" macros $cells "" $sum]
puts $summary [format "%-22s %8d %8s %12.2f" total [expr {$standard_cells + $cells}] "" [expr {$standard_area + $sum}]]
puts $summary [format "%-22s %8d" "without Liberty" [lindex [dict get $totals box] 0]]
puts $summary ""
set flop_count 0
foreach master [lsort [dict keys $flops]] {
  set count [dict get $flops $master]
  puts $summary [format "%-30s %8d" $master $count]
  incr flop_count $count
}
puts $summary [format "%-30s %8d" flops $flop_count]
puts $summary [format "%-30s %8d" "clock gates" $clock_gates]
puts $summary [format "%-30s %7.1f%%" "SLVT share" [expr {100.0 * $slvt_share}]]
close $summary

puts "cells $standard_cells, flops $flop_count, SLVT [format %.1f [expr {100.0 * $slvt_share}]]%"
report_results

if {$slvt_share > 0.15} {
  puts "ERROR: SLVT is [format %.1f [expr {100.0 * $slvt_share}]]% of cells, over 15%; raise leak_price"
  exit 1
}
