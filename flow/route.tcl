# Routing of slider_decap: global routing, overflow check, detailed routing and reports

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
set stage_start [clock seconds]

# Libraries at two corners, as for the clock tree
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
read_db $build_dir/3_cts.odb
read_corner_libraries
set clock_tree_built 1
read_sdc -mode func $sdc_file

# Shift mode, for hold, as at the clock tree
set_mode shift
dict for {corner process} $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
read_sdc -mode shift $shift_sdc_file
set_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance. The chip's grid runs there, so
# they get the extraction rules' values for the reports at the end.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Layers
# Signals and clocks stay on M2 to M7, with M1 left to the cells' pins. M8
# and M9 carry the chip's grid.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_dont_use $dont_use_cells
bar_slvt

# Capacity held back for detailed routing
# Without adjustment the global routes fill M4 to 37% and M6 to 36%, and
# their congestion is horizontal, in the south pin band and beside the buffer
# row. M3 runs at 27% and gives up a twentieth of its tracks for pin access.
# M2, M4 and M6 keep all theirs: any cut there left global routes over the
# reduced capacity, on M2 in the pin band once the ports had their buffers.
# M5 keeps all its tracks too: the dense straps over the buffer SRAMs already
# take much of it there, and a cut of a tenth, then of a twentieth,
# overflowed a gcell edge at their south edge. M3 and M7 are the vertical
# layers of the bank pairs' pin channels. With a tenth held back on both,
# three M3 edges in the gcell column across one SRAM's pin edge were one
# track over (33 of 34 used), and with M7 at a tenth or a twentieth one M7
# edge there was (10 of 10 used). Giving the channels all their tracks by
# region only moved the overflow to the gcell rows at the channels' ends (48
# edges).
set layer_adjustments {M3 0.05}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global routing
# The router writes its congestion report only where routes exceed the
# capacity, so the report's presence is the overflow check. It runs with
# congestion allowed, so that the map is saved before the stage stops.
set congestion_report $report_dir/4_route_congestion.rpt
file delete $congestion_report
estimate_parasitics -placement
global_route -allow_congestion -congestion_report_file $congestion_report -verbose
set global_seconds [expr {[clock seconds] - $stage_start}]
puts "Global routing done after $global_seconds s"
set overflow [file exists $congestion_report]

# Congestion map
# The router draws no picture, so OpenROAD reads the placed DEF and routes it
# globally with the same layers and adjustments, and saves its heat map.
set image_script $report_dir/4_route_image.tcl
set script [open $image_script w]
puts $script "read_lef $platform_dir/lef/asap7_tech_1x_201209.lef"
foreach tag {L R SL} {
  puts $script "read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
}
foreach macro $macro_masters {
  puts $script "read_lef $platform_dir/lef/$macro.lef"
}
puts $script "read_def $build_dir/3_cts.def"
puts $script "set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top"
dict for {layer adjustment} $layer_adjustments {
  puts $script "set_global_routing_layer_adjustment $layer $adjustment"
}
puts $script "global_route -allow_congestion"
puts $script "save_image -resolution 0.25 -display_option {{Heat Maps/Routing Congestion} true}\
  -display_option {Nets/Power false} -display_option {Nets/Ground false}\
  -display_option {Misc/Instances/Names false} $report_dir/4_route_congestion.png"
close $script
if {[catch {exec env QT_QPA_PLATFORM=offscreen openroad -threads $thread_count -no_splash -exit $image_script \
    >& $report_dir/4_route_image.log} message]} {
  puts "Warning: no congestion map: $message"
}

if {$overflow} {
  error "Global routing overflows its capacity; see $congestion_report"
}

# Timing on the global routes
estimate_parasitics -global_routing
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
timing_summary global

# Repair on the global routes
# Placement prices wires as straight and on average layers. On the first
# trial the routed scan_en tree then reached 0.57 ns against the 0.32 ns
# limit, and hold at the scan inputs fell by up to 37 ps from the clock tree's
# estimate. So the repairs run again on the global routes: slew and load with
# scan_en free and a fifth of each limit in hand for the detailed routes,
# setup on LVT and then by threshold swap alone, and hold with both test
# inputs free, so that the shift paths into SI count too.
set test_inputs [get_ports {scan_en scan_mode}]
# On run a0_route_03 sign-off's hold at FF ended 3.2 ps under the margin of
# this repair, in both modes (15 ps here, 11.8 at sign-off), because detailed
# routing took up to 6 ps and extraction gave up to 3 ps back. A margin of
# 6 ps leaves about 3 ps at sign-off. A revision may set route_hold_margin.
set hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : 6.0}]
set instances_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
unset_case_analysis $test_inputs
repair_design -slew_margin 20
set_case_analysis 0 $test_inputs
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < 0} {
  unset_dont_use *_ASAP7_75t_SL
  repair_timing -setup -sequence vt_swap
  bar_slvt
}
unset_case_analysis $test_inputs
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Hold trim
# The clock tree stage repairs hold on placement parasitics, and on the global
# routes many of its cells turn out to sit on paths that meet the margin
# without them. Where a revision sets hold_trim_guard, a hold cell that stands
# alone between two other cells is taken out when its path's slack less its
# own delay still clears the margin by that guard, and the repair then mends
# any end that the estimate missed.
if {[info exists hold_trim_guard]} {
  set hold_before [llength [get_cells hold*]]
  set estimates {}
  foreach {mode scenes} {shift {shift_fast shift_slow} func {fast slow}} {
    set_mode $mode
    foreach inst [get_cells hold*] {
      set name [get_full_name $inst]
      set input [get_pins $name/A]
      set output [get_pins $name/Y]
      set neighbours [concat \
        [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]] \
        [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]]
      if {[llength [lsearch -all -glob [lmap cell $neighbours {get_full_name $cell}] hold*]]} {
        dict set estimates $name -1e6
        continue
      }
      set estimate [expr {[dict exists $estimates $name] ? [dict get $estimates $name] : 1e6}]
      foreach scene $scenes {
        foreach path [find_timing_paths -through $input -path_delay min -scenes $scene -group_path_count 1] {
          set arrivals {}
          foreach point [get_property $path points] {
            set pin_name [get_full_name [get_property $point pin]]
            if {$pin_name eq "$name/A" || $pin_name eq "$name/Y"} {
              lappend arrivals [get_property $point arrival]
            }
          }
          if {[llength $arrivals] == 2} {
            set estimate [expr {min($estimate, [get_property $path slack] - ([lindex $arrivals 1] - [lindex $arrivals 0]))}]
          } else {
            set estimate -1e6
          }
        }
      }
      dict set estimates $name $estimate
    }
  }
  set trimmed [dict keys [dict filter $estimates script {name estimate} {
    expr {$estimate < 1e6 && $estimate >= $hold_margin + $hold_trim_guard}
  }]]
  if {[llength $trimmed]} {
    remove_buffers {*}$trimmed
  }

  # The nets that the removal joined have no global routes yet, and their
  # placement estimate reads hold as worse than it is, so they are routed
  # before the repair looks at them.
  detailed_placement
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  puts "Hold trim: [llength $trimmed] of $hold_before hold cells taken out, [expr {[llength [get_cells hold*]] - ($hold_before - [llength $trimmed])}] put back by the repair"
}
set_dont_use $hold_cells
set_case_analysis 0 $test_inputs
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
set repair_cells [expr {[llength [[ord::get_db_block] getInsts]] - $instances_before}]
puts "Repair on the global routes added $repair_cells cells"
if {[file exists $congestion_report]} {
  error "Global routing after repair overflows its capacity; see $congestion_report"
}
estimate_parasitics -global_routing
timing_summary repaired

write_db $build_dir/4_route_global.odb

# Decoupling capacitance
source $flow_dir/decap.tcl

# Detailed routing
set drc_report $report_dir/4_route_drc.rpt
set detailed_start [clock seconds]
detailed_route -output_drc $drc_report -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top
set detailed_seconds [expr {[clock seconds] - $detailed_start}]
puts "Detailed routing done after $detailed_seconds s"
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
puts "Detailed routing leaves $violations violations"

write_db $build_dir/4_route.odb
write_def $build_dir/4_route.def

# Reports
# Parasitics are extracted from the wires, after the database is written,
# because extraction drops the router's patches. Shorts left by the router
# would stop a full extraction, so the timer gets the plain one, and
# sign-off extracts afresh. A revision that sets signoff_like_timing has
# OpenROAD extract the DEF as sign-off does, and its timer read as sign-off's.
set signoff_like [expr {[info exists signoff_like_timing] && $signoff_like_timing}]
if {$signoff_like} {
  source $flow_dir/signoff_timing.tcl
  extract_as_signoff $build_dir/4_route.def $build_dir/4_route.spef
  time_as_signoff
  read_spef $build_dir/4_route.spef
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
timing_summary routed
set wire_report $report_dir/4_route_wire.rpt
with_output_to_variable wire_text {report_wire_length -summary -detailed_route}
set wire_length 0.0
foreach {line length} [regexp -all -inline -line {^M\d+\s+([0-9.]+)um} $wire_text] {
  set wire_length [expr {$wire_length + $length}]
}
append wire_text [format "Total   %.0f um\n" $wire_length]
set channel [open $wire_report w]
puts $channel $wire_text
close $channel
puts $wire_text

set timing_file $report_dir/4_route_timing.rpt
file delete $timing_file
foreach corner [dict keys $corners] {
  report_checks -path_delay min -scenes shift_$corner -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_file
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_file
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing_file

# Cells by threshold flavour
set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master] && ![string match DECAP* $master]} {
    incr cell_count
    if {$flavour eq "SL"} {
      incr slvt_count
    }
  }
}
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
puts [format "SLVT: %.2f%% of %d cells" $slvt_share $cell_count]

set summary [open $report_dir/4_route.txt w]
puts $summary [join $timing_lines "\n"]
puts $summary [format "overflow 0\ndrc_violations %d\nwire_length_um %.0f" $violations $wire_length]
puts $summary "global_route_s $global_seconds\ndetailed_route_s $detailed_seconds\nrepair_cells $repair_cells"
puts $summary [format "cells %d\nslvt_pct %.2f" $cell_count $slvt_share]

# B0 readiness on the extracted wires, with the constraints read again at the
# B0 period
set ::CORE_PERIOD_PS $b0_period
read_sdc -mode func $sdc_file
set failing [llength [late_instances 0]]
set b0_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts [format "B0 readiness: %d instances on paths failing at %.1f ps (WNS %.1f ps)" $failing $b0_period $b0_wns]
puts $summary [format "b0_failing_instances %d\nb0_wns_ps %.1f" $failing $b0_wns]
if {$signoff_like} {
  puts $summary [join [check_corners_as_signoff $build_dir/4_route.odb $build_dir/4_route.spef $report_dir/4_route_signoff] \n]
}
close $summary

# Picture of the routed layout
set image_script $report_dir/4_route_layout.tcl
set script [open $image_script w]
puts $script "read_lef $tech_lef"
foreach tag {L R SL} {
  puts $script "read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
}
foreach macro $macro_masters {
  puts $script "read_lef $platform_dir/lef/$macro.lef"
}
puts $script "read_def $build_dir/4_route.def"
puts $script "save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false}\
  -display_option {Misc/Instances/Names false} $report_dir/4_route.png"
close $script
if {[catch {exec env QT_QPA_PLATFORM=offscreen openroad -threads $thread_count -no_splash -exit $image_script \
    >& $report_dir/4_route_layout.log} message]} {
  puts "Warning: no picture of the routed layout: $message"
}
puts "Stage done after [expr {[clock seconds] - $stage_start}] s"
