# Timing ECO of slider_decap for B0: threshold swaps, sizes and hold cells on A0's routed database

source [file join [file dirname [info script]] config.tcl]

# The stage takes four threads, so that it can run beside a sign-off run
set_thread_count 4
set stage_start [clock seconds]

set start_db [setting_from_env ECO_START $build_dir/final.odb]
set eco_dir [setting_from_env ECO_DIR $project_dir/build/b0]
set eco_reports $eco_dir/reports
file mkdir $eco_dir $eco_reports
if {[file normalize $eco_dir] eq [file normalize [file dirname $start_db]]} {
  error "The ECO would overwrite its start in $eco_dir"
}

# Libraries at two corners
# SLVT is read whatever the start holds, because the threshold swap needs it.
set corners {slow SS fast FF}
set corner_files {}

proc read_corner_libraries {} {
  global platform_dir macro_masters liberty_groups corners corner_files
  set flavours {LVT 1 SLVT 1}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
      dict set flavours RVT 1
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
        dict lappend corner_files $corner $file
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
      dict lappend corner_files $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

define_corners {*}[dict keys $corners]
read_db $start_db
set block [ord::get_db_block]
read_corner_libraries

# Modes
# The first named mode takes the place of the default one. The shift mode
# gets scenes of its own at both corners. The constraints are read once the
# wires are extracted, as sign-off reads them, so that the port budgets
# count from the routed tree.
set_mode func
set_mode shift
foreach corner [dict keys $corners] {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_files $corner]
}
set_mode func
set scenes {func slow func fast shift shift_slow shift shift_fast}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL

# The routing stage's layer adjustments
set layer_adjustments {M3 0.05}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc extract {} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
}

extract
set clock_tree_built 1
set ::CORE_PERIOD_PS $b0_period
set shift_sdc [setting_from_env SHIFT_SDC $project_dir/constraints/shift.sdc]
set b0_sdc [setting_from_env B0_SDC $project_dir/constraints/b0.sdc]
read_sdc -mode func $sdc_file
read_sdc -mode func $b0_sdc
read_sdc -mode shift $shift_sdc

# Frozen clock tree
# Every cell that drives a clock net is held, so that no repair sizes,
# moves or buffers the tree.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr clock_cells
    }
  }
}
puts "Clock tree held: $clock_cells cells"

# State of every instance but fill
proc is_filler {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_filler $inst]} {
      dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $states
}

set a0_states [instance_states]

# Timing of every scene, in ps
set timing_lines {}

proc scene_timing {scene} {
  set scene [sta::find_scene $scene]
  list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
}

proc timing_summary {step} {
  global scenes timing_lines worst
  set worst {}
  foreach {mode scene} $scenes {
    lassign [scene_timing $scene] setup setup_total hold hold_total
    foreach {kind slack} [list setup $setup $mode $hold] {
      if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
      }
    }
    set corner [regsub {^shift_} $scene ""]
    lappend timing_lines [format "%-8s %-5s %-4s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" \
      $step $mode $corner $setup $setup_total $hold $hold_total]
    puts [lindex $timing_lines end]
  }
}

proc timing_met {} {
  global worst stop_margins
  dict for {kind margin} $stop_margins {
    if {[dict get $worst $kind] < $margin} {
      return 0
    }
  }
  return 1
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

proc router_violations {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# Rounds
# Each round repairs on the extracted wires of the last route. Slew, load
# and fanout go first, then setup by threshold swap alone, which keeps every
# footprint, then by size, and by buffers only if a path still fails. A move
# list keeps setup repair to what the layout equivalence accepts, with no
# rebuilt logic. Hold is repaired in both modes, so the shift paths between
# the fabric and core trees get their cells here.
# In the shift mode the timer here makes the core clock mux about 20 ps
# (SS) and 10 ps (FF) slower than sign-off does, so it finds hold misses
# that sign-off does not. On an earlier A0 layout, routed before A0's own
# flow repaired hold in the shift mode, it found 291 endpoints at FF against
# sign-off's 76, and repair to +8 ps added 3,070 cells, to -8 ps 93. Hold is
# therefore repaired to -8 ps. Functional hold agrees with sign-off to about
# 1 ps, but note that the same margin holds there too.
set round_limit 3
set setup_margin 10.0
set hold_margin -8.0
set stop_margins {setup 3.0 func 2.0 shift -10.0}
set setup_moves {vt_swap {vt_swap sizeup} {vt_swap sizeup buffer}}
set route_calls 2
set drc_report $eco_reports/eco_drc.rpt
file delete $drc_report
set violations n/a
set congested 0
set rounds 0
set route_seconds 0

timing_summary a0
# Fill goes, decap stays with A0's base
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    odb::dbInst_destroy $inst
  }
}

set test_inputs [get_ports {scan_en scan_mode}]
while {$rounds < $round_limit && (![timing_met] || [llength [electrical_violators]])} {
  incr rounds
  set round_states [instance_states]
  global_route -start_incremental

  unset_case_analysis $test_inputs
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 $test_inputs

  unset_dont_use *_ASAP7_75t_SL
  foreach moves $setup_moves {
    if {[lindex [scene_timing slow] 0] >= $setup_margin} {
      break
    }
    repair_timing -setup -setup_margin $setup_margin -sequence [join $moves ,]
  }
  set_dont_use *_ASAP7_75t_SL
  repair_timing -hold -hold_margin $hold_margin

  # Only new and changed cells move in legalization
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $round_states $name]
        && [lindex [dict get $round_states $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets on any pin that changed or moved are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_filler $inst]} {
      continue
    }
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $round_states $name] && [dict get $round_states $name] eq $state} {
      continue
    }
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
  puts "Round $rounds: [dict size $touched] nets to route again"

  # The incremental route can leave a gcell edge at its adjusted capacity
  # with real tracks free beside it (A0 has one at 90, 32 um), so congested
  # edges are counted and left to the detailed router.
  set congestion_report $eco_reports/eco_congestion.rpt
  file delete $congestion_report
  global_route -end_incremental -congestion_report_file $congestion_report
  set congested [router_violations $congestion_report]
  puts "Round $rounds: $congested congested gcell edges"

  # Detailed routing
  # One call of the router ends once its passes stop gaining. On A0's
  # layout the first call left 163 markers where A0 has 73, a second one
  # 81 and a third 91, so the router is called twice, and a second time
  # only while markers are left.
  set route_start [clock seconds]
  set violations ""
  for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top
    set previous $violations
    set violations [router_violations $drc_report]
    puts "Round $rounds: detailed routing call $call leaves $violations violations"
    if {$violations == 0 || ($previous ne "" && $violations >= $previous)} {
      break
    }
  }
  incr route_seconds [expr {[clock seconds] - $route_start}]
  write_verilog -remove_cells [concat [list $tap_master] [dict keys $decap_masters]] $eco_dir/round$rounds.v

  extract
  timing_summary round$rounds
}

# Fill
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
set filler_masters {}
foreach flavour [dict keys $flavours] {
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILLER_ $filler_masters
check_placement -verbose
global_connect

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $filler_masters [list $tap_master] [dict keys $decap_masters]] $eco_dir/final.v

# Changes against A0
# A cell of A0 counts as changed when its master, place or orientation
# changed. Changed masters split into threshold swaps (the same size in
# another flavour) and new sizes.
proc size_of {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master ""
}

set final_states [instance_states]
set changed 0
set swapped 0
set sized 0
set moved 0
set added 0
set removed 0
dict for {name state} $final_states {
  if {![dict exists $a0_states $name]} {
    incr added
    continue
  }
  set before [dict get $a0_states $name]
  if {$state eq $before} {
    continue
  }
  incr changed
  set master [lindex $state 0]
  set old_master [lindex $before 0]
  if {$master ne $old_master} {
    if {[size_of $master] eq [size_of $old_master]} {
      incr swapped
    } else {
      incr sized
    }
  }
  if {[lrange $state 1 end] ne [lrange $before 1 end]} {
    incr moved
  }
}
dict for {name state} $a0_states {
  if {![dict exists $final_states $name]} {
    incr removed
  }
}

# Cells by threshold flavour, taps, fill and decap aside, as at routing
proc logic_cells {states} {
  set cells 0
  set slvt 0
  dict for {name state} $states {
    set master [lindex $state 0]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master] && ![string match DECAP* $master]} {
      incr cells
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
  }
  list $cells $slvt
}

lassign [logic_cells $a0_states] a0_cells a0_slvt
lassign [logic_cells $final_states] cell_count slvt_count
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]

set summary [open $eco_reports/eco.txt w]
puts $summary [join $timing_lines "\n"]
puts $summary "rounds $rounds"
puts $summary "a0_instances [dict size $a0_states]"
puts $summary "a0_cells $a0_cells"
puts $summary "cells $cell_count"
puts $summary "cells_changed $changed"
puts $summary "cells_swapped $swapped"
puts $summary "cells_sized $sized"
puts $summary "cells_moved $moved"
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "slvt_cells $slvt_count"
puts $summary [format "slvt_pct %.2f" $slvt_share]
puts $summary "electrical_violations [llength [electrical_violators]]"
puts $summary "congested_edges $congested"
puts $summary "drc_violations $violations"
puts $summary "detailed_route_s $route_seconds"
puts $summary "stage_s [expr {[clock seconds] - $stage_start}]"
close $summary
puts [read [set channel [open $eco_reports/eco.txt]]]
close $channel

# Reports
set timing_file $eco_reports/eco_timing.rpt
file delete $timing_file
foreach {mode scene} $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_file
  report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing_file
puts "Stage done after [expr {[clock seconds] - $stage_start}] s"
