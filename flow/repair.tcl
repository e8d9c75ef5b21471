# Electrical repair of slider_decap on the routed database: slew, load and fanout misses of the extracted wires, and hold misses where a revision asks

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
set stage_start [clock seconds]

# Libraries at two corners, and both modes
set corners {slow SS fast FF}

proc read_corner_libraries {} {
  global platform_dir macro_masters liberty_groups corners corner_libraries
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
      dict set flavours [dict get {L LVT R RVT SL SLVT} $tag] 1
    }
  }
  dict for {corner process} $corners {
    foreach vt {LVT RVT SLVT} {
      if {![dict exists $flavours $vt]} {
        continue
      }
      foreach group $liberty_groups {
        set file [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
        read_liberty -corner $corner $file
        dict lappend corner_libraries $corner $file
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
      dict lappend corner_libraries $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

define_corners {*}[dict keys $corners]
read_db $build_dir/4_route.odb
set block [ord::get_db_block]
read_corner_libraries
set clock_tree_built 1
read_sdc -mode func $sdc_file
set_mode shift
dict for {corner process} $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
read_sdc -mode shift $shift_sdc_file
set_mode func

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_dont_use $dont_use_cells
bar_slvt
set_global_routing_layer_adjustment M3 0.05

# A revision that sets signoff_like_timing has OpenROAD extract the DEF as
# sign-off does, into 5_repair.spef, and its timer read as sign-off's.
set signoff_like [expr {[info exists signoff_like_timing] && $signoff_like_timing}]
if {$signoff_like} {
  source $flow_dir/signoff_timing.tcl
  time_as_signoff
}

proc extract {def} {
  if {$::signoff_like} {
    extract_as_signoff $def $::build_dir/5_repair.spef
    read_spef $::build_dir/5_repair.spef
  } else {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  }
}

# Violators of Liberty's and the constraints' limits, over every scene
proc electrical_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

set timing_lines {}
proc timing_summary {step} {
  global corners timing_lines
  foreach corner [concat [dict keys $corners] [lmap corner [dict keys $corners] {string cat shift_ $corner}]] {
    set scene [sta::find_scene $corner]
    lappend timing_lines [format "%-8s %-10s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" $step $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts [lindex $timing_lines end]
  }
}

proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

extract $build_dir/4_route.def
set found [electrical_violators]
timing_summary [expr {[llength $found] ? "before" : "routed"}]
puts "Electrical violators on the extracted wires: [llength $found] [lrange $found 0 9]"

# Hold misses on the extracted wires
# Where a revision sets routed_hold_margin, the hold ends that miss it at
# either corner and in either mode after detailed routing are mended here
# too. On D0's first layouts with sign-off's extraction, detailed routing
# took up to 10 ps from ends that the routing stage had left at its margin.
set hold_misses 0
if {[info exists routed_hold_margin]} {
  set test_inputs [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_inputs
  foreach scene {fast shift_fast slow shift_slow} {
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] < $routed_hold_margin} {
      incr hold_misses
    }
  }
  set_case_analysis 0 $test_inputs
  puts "Scenes with hold under $routed_hold_margin ps on the extracted wires: $hold_misses"
}

# Repair
# The global routes price some long wires lower than the router lays them,
# so a net or two can leave the routing stage over the slew limit. Only
# cells that repair adds or resizes may move, and only the nets on their
# pins are routed again.
set changed 0
set rerouted 0
set violations 0
set congested 0
set hold_added 0
if {[llength $found] || $hold_misses} {
  set before [instance_states]
  set test_inputs [get_ports {scan_en scan_mode}]
  global_route -start_incremental
  unset_case_analysis $test_inputs
  if {[llength $found]} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {$hold_misses} {
    set count_before [llength [$block getInsts]]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_options
    set_dont_use $hold_cells
    set hold_added [expr {[llength [$block getInsts]] - $count_before}]
    puts "Hold repair on the extracted wires added $hold_added cells"
  }
  set_case_analysis 0 $test_inputs

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set rerouted [dict size $touched]
  puts "Repair changed or added $changed cells; $rerouted nets to route again"

  set congestion_report $report_dir/5_repair_congestion.rpt
  file delete $congestion_report
  global_route -end_incremental -congestion_report_file $congestion_report
  if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set congested [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }

  set drc_report $report_dir/5_repair_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "Detailed routing leaves $violations violations"
}

write_db $build_dir/5_repair.odb
write_def $build_dir/5_repair.def

# Reports on the wires as written
if {[llength $found] || $hold_misses} {
  extract $build_dir/5_repair.def
  timing_summary routed
}
set left [electrical_violators]
puts "Electrical violators left: [llength $left] [lrange $left 0 9]"

set timing_file $report_dir/5_repair_timing.rpt
file delete $timing_file
foreach corner [dict keys $corners] {
  report_checks -path_delay min -scenes shift_$corner -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_file
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_file
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing_file

set summary [open $report_dir/5_repair.txt w]
puts $summary [join $timing_lines "\n"]
puts $summary "electrical_found [llength $found]"
puts $summary "electrical_violations [llength $left]"
puts $summary "cells_changed $changed"
if {[info exists routed_hold_margin]} {
  puts $summary "hold_cells_added $hold_added"
}
puts $summary "nets_rerouted $rerouted"
puts $summary "overflow $congested"
puts $summary "drc_violations $violations"
if {$signoff_like} {
  puts $summary [join [check_corners_as_signoff $build_dir/5_repair.odb $build_dir/5_repair.spef $report_dir/5_repair_signoff] \n]
}
close $summary
puts "Stage done after [expr {[clock seconds] - $stage_start}] s"
