# Routing-header fix of slider_decap in metal alone, on a routed database (A1 from A0, B1 from B0)

source [file join [file dirname [info script]] config.tcl]

set_thread_count 4
set stage_start [clock seconds]

set start_db [setting_from_env FIX_START $build_dir/final.odb]
set fix_dir [setting_from_env FIX_DIR $project_dir/build/a1]
set fix_reports $fix_dir/reports
set start_chains [setting_from_env FIX_CHAINS [file dirname $start_db]/scan_chains.txt]
if {![file exists $start_chains]} {
  set start_chains $build_dir/scan_chains.txt
}
file mkdir $fix_dir $fix_reports
if {[file normalize $fix_dir] eq [file normalize [file dirname $start_db]]} {
  error "The fix would overwrite its start in $fix_dir"
}
set period [setting_from_env CORE_PERIOD_PS ""]
set extra_sdc [setting_from_env EXTRA_SDC ""]

# Libraries at two corners, in the start's flavours
set corners {slow SS fast FF}
set corner_files {}
define_corners {*}[dict keys $corners]
read_db $start_db
set block [ord::get_db_block]
set flavours {LVT 1}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    *_ASAP7_75t_R { dict set flavours RVT 1 }
    *_ASAP7_75t_SL { dict set flavours SLVT 1 }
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

# Modes, as the timing ECO sets them
set_mode func
set_mode shift
foreach corner [dict keys $corners] {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_files $corner]
}
set_mode func

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

proc extract {} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
}

proc read_constraints {} {
  global sdc_file shift_sdc_file period extra_sdc clock_tree_built CORE_PERIOD_PS
  set clock_tree_built 1
  if {$period ne ""} {
    set CORE_PERIOD_PS $period
  }
  read_sdc -mode func $sdc_file
  if {$extra_sdc ne ""} {
    read_sdc -mode func $extra_sdc
  }
  read_sdc -mode shift $shift_sdc_file
}

extract
read_constraints

# Connectivity of the start, and the nets of the fix
proc write_connectivity {path} {
  set channel [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    puts -nonewline $channel "I [$inst getName] [$master getName] [join [$inst getLocation]]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
      puts -nonewline $channel " [[$iterm getMTerm] getName]:$direction:[$net getName]"
    }
    puts $channel ""
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    puts $channel "P [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]"
  }
  close $channel
}

set connectivity $fix_dir/start_connectivity.txt
write_connectivity $connectivity
set planner [list python3 $project_dir/scripts/metal_fix_plan.py $connectivity --chains $start_chains \
  --engines [setting_from_env ENGINES 5] --dbu [[ord::get_db_tech] getDbUnitsPerMicron]]
exec {*}$planner --find-only --plan $fix_reports/nets.json --tcl $fix_reports/nets.tcl >@ stdout
source $fix_reports/nets.tcl
set nets_found $fix_plan

# Timing before the fix
# Each engine's walk step is a one-cycle loop through the type and Segments
# Left roots, so their slack decides which engine gets the nearest select.
proc through_slack {net scene kind} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -scene $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc endpoint_slack {pin scene kind} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -scene $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc fix_timing {step plan} {
  set lines {}
  foreach entry [dict get $plan engines] {
    set engine [dict get $entry engine]
    foreach {label key} {type type_net zero zero_net} {
      set net [dict get $entry $key]
      lappend lines [format "%-6s engine %d %-4s %-12s setup SS %8s   hold FF %8s" $step $engine $label $net \
        [through_slack $net slow max] [through_slack $net fast min]]
    }
  }
  foreach key {load_net write_net acknowledge_net read_net page0 word1} {
    set net [dict get $plan control $key]
    lappend lines [format "%-6s control %-15s %-12s setup SS %8s   hold FF %8s" $step $key $net \
      [through_slack $net slow max] [through_slack $net fast min]]
  }
  return $lines
}

set timing_lines [fix_timing before $nets_found]
set slack_file [open $fix_reports/walk_slack_before.txt w]
puts $slack_file "# engine, worst setup slack in ps at SS through the type and Segments Left roots"
foreach entry [dict get $nets_found engines] {
  set worst ""
  foreach key {type_net zero_net} {
    set slack [through_slack [dict get $entry $key] slow max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $slack_file "[dict get $entry engine] $worst"
}
close $slack_file
puts [join $timing_lines "\n"]

# Cells of the fix, chosen with those slacks
exec {*}$planner --slack $fix_reports/walk_slack_before.txt --plan $fix_reports/plan.json --tcl $fix_reports/plan.tcl >@ stdout
source $fix_reports/plan.tcl
set names [dict get $fix_plan database_names]

proc inst_of {name} {
  global names block
  if {[dict exists $names $name]} {
    set name [dict get $names $name]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "No instance $name"
  }
  return $inst
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "No net $name"
  }
  return $net
}

# Pins are moved one at a time, and every net that gains or loses a pin is
# routed again
set touched {}
set lost_pin {}
set new_nets {}
set used_spares {}

proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc move_pin {inst_name pin net} {
  global used_spares
  set inst [inst_of $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "No pin $pin on $inst_name"
  }
  # Spares and their tie nets are dont-touch, which guards them against
  # repair but also against this edit
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    dict set ::lost_pin [$old getName] 1
    set held_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_net
  }
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
  touch $net
  if {[string match spare_c* $inst_name]} {
    dict set used_spares $inst_name 1
  }
}

proc new_net {name} {
  global new_nets block
  set net [odb::dbNet_create $block $name]
  lappend new_nets $name
  touch $net
  return $net
}

global_route -start_incremental

# RH_STRICT flop
# The spare flop loads whenever the control word's clock gate opens, which a
# core reset also does with a zero write value, and holds otherwise. Its
# only output is QN, so the hold term takes QN and the select is built
# inverting: D = ~((load | QN) & ~(load & write17)).
set control [dict get $fix_plan control]
set cells [dict get $control state_cells]
set flop [lindex [dict get $cells sdff] 0]
set strict_inverse [new_net fix_rh_strict_n]
set flop_data [new_net fix_rh_strict_next]
set write_inverse [new_net fix_rh_strict_write_n]
move_pin $flop QN $strict_inverse
move_pin $flop D $flop_data
set write_gate [lindex [dict get $cells nand2] 0]
move_pin $write_gate A [net_of [dict get $control load_net]]
move_pin $write_gate B [net_of [dict get $control write_net]]
move_pin $write_gate Y $write_inverse
set hold_select [lindex [dict get $cells oai21] 0]
move_pin $hold_select A1 [net_of [dict get $control load_net]]
move_pin $hold_select A2 $strict_inverse
move_pin $hold_select B $write_inverse
move_pin $hold_select Y $flop_data

# Read back in CONTROL bit 17, when an acknowledge loads read data of page 0
# word 1: read data = old read data | (page0 & word1 & load & ~write & RH_STRICT)
set cells [dict get $control read_cells]
lassign [dict get $cells nand2] select_gate load_gate
set select_inverse [new_net fix_control_select_n]
set read_load_inverse [new_net fix_control_read_load_n]
set control_read [new_net fix_control_read]
set read_data [new_net fix_control_read_data]
move_pin $select_gate A [net_of [dict get $control page0]]
move_pin $select_gate B [net_of [dict get $control word1]]
move_pin $select_gate Y $select_inverse
move_pin $load_gate A [net_of [dict get $control acknowledge_net]]
move_pin $load_gate B [net_of [dict get $control read_net]]
move_pin $load_gate Y $read_load_inverse
set read_gate [lindex [dict get $cells nor2] 0]
move_pin $read_gate A $select_inverse
move_pin $read_gate B $read_load_inverse
move_pin $read_gate Y $control_read
set read_select [lindex [dict get $cells ao22] 0]
move_pin $read_select A1 $control_read
move_pin $read_select B1 [net_of [dict get $control read_data_net]]
move_pin $read_select B2 [net_of [dict get $control read_one]]
move_pin $read_select Y $read_data
move_pin [dict get $control read_register] D $read_data

# The flop stands among the engines. One of its cluster's INVx2 drives the
# bit to the engines' selects, the other the long wire back to the read
# select. The cluster's INVx4 stays free for a select.
set cells [dict get $control state_cells]
set engine_strict [new_net fix_rh_strict_engines]
set engine_driver [lindex [dict get $cells inv2] 1]
move_pin $engine_driver A $strict_inverse
move_pin $engine_driver Y $engine_strict
set read_strict [new_net fix_rh_strict_read]
set read_driver [lindex [dict get $cells inv2] 0]
move_pin $read_driver A $strict_inverse
move_pin $read_driver Y $read_strict
move_pin $read_select A2 $read_strict

# Scan: the spare flop joins the core chain that passes nearest
set scan [dict get $fix_plan scan]
move_pin $flop SI [net_of [dict get $scan scan_in_net]]
move_pin $flop SE [net_of [dict get $scan scan_enable_net]]
move_pin [dict get $scan next] SI $strict_inverse

# Walk step of each engine
# The code 6 root (cur_routing & ~type_ok) becomes
# root & (Segments Left root | RH_STRICT), where the Segments Left root is
# cur_routing & ~sl_zero. The root's driver moves to a new net, and the
# spare select drives the old one, so every load keeps its wire end.
foreach entry [dict get $fix_plan engines] {
  set engine [dict get $entry engine]
  set cells [dict get $entry cells]
  set root [net_of [dict get $entry type_net]]
  set zero [net_of [dict get $entry zero_net]]
  set found [new_net fix_engine${engine}_type_root]
  move_pin [dict get $entry type_driver] [dict get $entry type_pin] $found
  if {[dict exists $cells ao22]} {
    set gate [lindex [dict get $cells ao22] 0]
    move_pin $gate A1 $found
    move_pin $gate A2 $zero
    move_pin $gate B1 $found
    move_pin $gate B2 $engine_strict
    move_pin $gate Y $root
  } else {
    set inverse [new_net fix_engine${engine}_type_root_n]
    set inverter [lindex [concat {*}[lmap kind {inv2 inv4} {expr {[dict exists $cells $kind] ? [dict get $cells $kind] : {}}}]] 0]
    if {[dict exists $cells oai21]} {
      set gate [lindex [dict get $cells oai21] 0]
      move_pin $gate A1 $engine_strict
      move_pin $gate A2 $zero
      move_pin $gate B $found
    } elseif {[dict exists $cells aoi22]} {
      set gate [lindex [dict get $cells aoi22] 0]
      move_pin $gate A1 $found
      move_pin $gate A2 $zero
      move_pin $gate B1 $found
      move_pin $gate B2 $engine_strict
    } else {
      set gate [lindex [dict get $cells oai22] 0]
      move_pin $gate A1 $zero
      move_pin $gate A2 $engine_strict
      move_pin $gate B1 $found
      move_pin $gate B2 $found
    }
    move_pin $gate Y $inverse
    move_pin $inverter A $inverse
    move_pin $inverter Y $root
  }
}

# The proofs pair the spare flop with the patched RTL's register by name
set channel [open $fix_reports/register_names.txt w]
puts $channel "$flop u_cfg_regs.rh_strict\$_DFFE_PP_"
close $channel

set channel [open $fix_reports/used_spares.txt w]
puts $channel [join [lsort [dict keys $used_spares]] "\n"]
close $channel
puts "Spares used: [dict size $used_spares], nets touched: [dict size $touched], new nets: [llength $new_nets]"

# Routing
# The incremental detailed router also rips up and reroutes neighbours of
# the touched nets, up to M7, so M5 to M7 change even when the fix's own
# nets keep to M2 to M4 (runs with M2-M4 changed 15 to 20 nets on M7). The
# fix's nets therefore take every signal layer: on M5 and M6 the walk-step
# selects of B1 gained 10 to 20 ps.
set fix_layers [setting_from_env FIX_LAYERS M2-M7]
# A net that only gains a pin keeps its wires, and the router joins the new
# pin to them. Set FIX_REROUTE_ALL=1 to route every touched net anew.
set reroute_all [setting_from_env FIX_REROUTE_ALL 0]
set kept_wires {}
foreach net [dict values $touched] {
  if {!$reroute_all && ![dict exists $lost_pin [$net getName]] && [$net getName] ni $new_nets} {
    lappend kept_wires [$net getName]
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets that keep their wires: [llength $kept_wires]"
set_net_routing -layers $fix_layers [get_nets [dict keys $touched]]
# With FIX_HOLD_NETS=1 every untouched signal net is held: its wire is
# detached and stood in for by special boxes of the same shapes, so that the
# router cannot move it, and attached again after routing. The release
# layouts are routed without it (runs a1_fix_01, b1_fix_01 and b1_hold_01).
set hold_nets [setting_from_env FIX_HOLD_NETS 0]
set held {}
if {$hold_nets} {
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_detach $wire
    $net setSpecial
    lappend held [list $net $wire]
  }
  puts "Nets held as fixed wiring: [llength $held]"
}

set congestion_report $fix_reports/congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
set route_start [clock seconds]
set drc_report $fix_reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top
set route_seconds [expr {[clock seconds] - $route_start}]
foreach entry $held {
  lassign $entry net wire
  $net destroySWires
  $net clearSpecial
  odb::dbWire_attach $wire $net
}
set open_count [check_wiring]

# Timing after the fix
extract
lappend timing_lines {*}[fix_timing after $fix_plan]
puts [join $timing_lines "\n"]

# Worst paths of the fix at both corners, for the run record
set path_nets [list fix_rh_strict_n fix_rh_strict_engines fix_rh_strict_read fix_control_read_data fix_control_read [dict get $control page0] [dict get $control word1]]
foreach entry [dict get $fix_plan engines] {
  lappend path_nets [dict get $entry type_net]
}
with_output_to_variable path_text {
  foreach net $path_nets {
    report_checks -through [get_nets $net] -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
    report_checks -through [get_nets $net] -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
  }
}
set channel [open $fix_reports/fix_paths.txt w]
puts $channel $path_text
close $channel

# Scan chains, with the spare flop after its link's first flop. Every link
# is a QN to SI wire, so a flop holds scan_in inverted once for each flop
# before it.
set chain_in [open $start_chains]
set chain_lines [split [string trimright [read $chain_in] "\n"] "\n"]
close $chain_in
set chains {}
set chain_order {}
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) \d+ (\S+) (\S+) out_inverted [01]$} $line -> index domain scan_in scan_out]} {
    set current $index
    lappend chain_order $index
    dict set chains $index head [list $domain $scan_in $scan_out]
    dict set chains $index flops {}
  } elseif {[regexp {^(\d+) (\S+) [01]( sync_first)?$} $line -> position name first_stage]} {
    dict with chains $current {
      lappend flops [list $name [string trim $first_stage]]
    }
  }
}
set flops [dict get $chains [dict get $scan chain] flops]
set after [dict get $scan after]
if {[string map {\\ {}} [lindex $flops $after 0]] ne [dict get $scan previous]} {
  error "Chain [dict get $scan chain] does not hold [dict get $scan previous] at $after"
}
dict set chains [dict get $scan chain] flops [linsert $flops [expr {$after + 1}] [list $flop {}]]
set chain_out [open $fix_dir/scan_chains.txt w]
puts $chain_out "# Scan chains of $design after the routing-header fix, written by flow/metal_fix.tcl"
puts $chain_out [lindex $chain_lines 1]
puts $chain_out [lindex $chain_lines 2]
foreach index $chain_order {
  lassign [dict get $chains $index head] domain scan_in scan_out
  set flops [dict get $chains $index flops]
  puts $chain_out "chain $index $domain [llength $flops] $scan_in $scan_out out_inverted [expr {[llength $flops] % 2}]"
  set position 0
  foreach entry $flops {
    lassign $entry name mark
    puts $chain_out "$position $name [expr {$position % 2}][expr {$mark ne {} ? " $mark" : {}}]"
    incr position
  }
}
close $chain_out

write_db $fix_dir/final.odb
write_def $fix_dir/final.def
set removed_masters [list $tap_master {*}[dict keys $decap_masters]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend removed_masters [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $removed_masters] $fix_dir/final.v
# Summary: the spares used and how far each stands from what it drives,
# the layers of every routed net of the fix, timing of the fix and of the
# whole design, and the changed layers against the start
proc distance_um {inst net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] other_x other_y
    set length [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return [expr {$best eq "" ? "-" : [format %.1f $best]}]
}

set summary [open $fix_reports/metal_fix.txt w]
puts $summary "start $start_db"
puts $summary "period_ps [expr {$period eq {} ? 740.7 : $period}]"
puts $summary "# spare instance, master, cluster, x y in um, output net, um to the nearest cell it drives"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name [lsort [dict keys $used_spares]] {
  set inst [inst_of $name]
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  regexp {spare_c(\d+)_} $name -> cluster
  lassign [$inst getLocation] x y
  puts $summary [format "spare %-22s %-22s c%s %7.2f %7.2f %-28s %s" $name [[$inst getMaster] getName] $cluster \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$output eq "NULL" ? "-" : [$output getName]}] \
    [expr {$output eq "NULL" ? "-" : [distance_um $inst $output]}]]
}
puts $summary "# routed net of the fix, its pins, new or with its wires kept"
foreach name [lsort [dict keys $touched]] {
  set net [net_of $name]
  set kind [expr {$name in $new_nets ? "new" : ($name in $kept_wires ? "kept" : "rerouted")}]
  puts $summary [format "net %-32s %3d %s" $name [llength [$net getITerms]] $kind]
}
puts $summary "# through-net slack in ps, setup at SS and hold at FF, before and after"
puts $summary [join $timing_lines "\n"]
foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
  set found [sta::find_scene $scene]
  puts $summary [format "design %-5s %-10s setup WNS %7.1f   hold WNS %7.1f" $mode $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $found max]] [sta::time_sta_ui [sta::worst_slack_scene $found min]]]
}
puts $summary "router_violations [expr {[file exists $drc_report] ? [llength [regexp -all -inline {violation type:} [read [set drc [open $drc_report]]]]] : 0}]"
puts $summary "wiring_faults $open_count"
puts $summary "spares_used [dict size $used_spares]"
puts $summary "nets_routed [dict size $touched]"
puts $summary "nets_new [llength $new_nets]"
puts $summary "detailed_route_s $route_seconds"
puts $summary "stage_s [expr {[clock seconds] - $stage_start}]"
close $summary

set start_def [file rootname $start_db].def
exec python3 $project_dir/scripts/layer_changes.py $start_def $fix_dir/final.def --report $fix_reports/layers.txt >@ stdout
puts "Stage took [expr {[clock seconds] - $stage_start}] s, detailed routing $route_seconds s, wiring faults $open_count"
