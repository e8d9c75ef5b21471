# Placement of slider_decap: global placement, scan stitching, repair and legal placement

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
set stage_start [clock seconds]

read_libraries
read_db $build_dir/1_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_dont_use $dont_use_cells
bar_slvt

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Placement swells cells where the routes crowd. Without that, the port and
# hold buffers left the middle of the pin band with more nets than tracks
# beside the M5 straps, and detailed routing with 317 violations there.
global_placement -timing_driven -routability_driven -density $place_density {*}$placement_weights
puts "Global placement done after [expr {[clock seconds] - $stage_start}] s"

# Gates of the buffer SRAM ports
# Where a revision sets sram_gates_at_pins, a clock gate that drives nothing
# but one SRAM clock pin goes to that pin now, where the clock tree stage
# puts it, so that the spare clusters and the repairs see it in its place.
if {[info exists sram_gates_at_pins] && $sram_gates_at_pins} {
  set moved_gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      lassign [[lindex $loads 0] getAvgXY] ok x y
      $inst setLocation $x $y
      incr moved_gates
    }
  }
  puts "Clock gates moved to their SRAM pins: $moved_gates"
}

# Clock domains
# A register belongs to the domain whose clock port reaches its clock pin
# through buffers, the root mux and clock gates.
proc register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && ([$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL")}
}

proc clocked_registers {port} {
  set found {}
  set seen {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[register_pin $iterm]} {
        dict set found $inst 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set domain {}
foreach inst [clocked_registers $core_clock_port] {
  dict set domain $inst core
}
foreach inst [clocked_registers $fabric_clock_port] {
  if {[dict exists $domain $inst]} {
    error "[$inst getName] is clocked from both $core_clock_port and $fabric_clock_port"
  }
  dict set domain $inst fabric
}

# Synchronizer first stages
# A scan flop whose data comes straight from a register of the other domain,
# through buffers at most, is the first stage of a synchronizer. No chain may
# end on one, because the chain's output would then carry a crossing.
proc driver_register {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::domain $inst]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set scan_flops {core {} fabric {}}
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  if {![dict exists $domain $inst]} {
    error "Scan flop [$inst getName] is in neither clock domain"
  }
  set own [dict get $domain $inst]
  dict lappend scan_flops $own $inst
  set source [driver_register [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict get $domain $source] ne $own} {
    dict set first_stages $inst 1
  }
}
puts "Scan flops: [llength [dict get $scan_flops core]] core, [llength [dict get $scan_flops fabric]] fabric,\
  [dict size $first_stages] synchronizer first stages"

# Chain order
# Core flops are cut into vertical stripes of equal count, one chain each.
# A chain runs down the west half of its stripe and back up the east half in
# rows of 5.4 um, so both of its ends lie near the scan ports on the north edge.
proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {flops downward} {
  set band [expr {round(5.4 * $::dbu)}]
  set rows {}
  foreach inst $flops {
    lassign [location $inst] x y
    dict lappend rows [expr {$y / $band}] [list $x $inst]
  }
  set rows_in_order [lsort -integer [dict keys $rows]]
  if {$downward} {
    set rows_in_order [lreverse $rows_in_order]
  }
  set order {}
  set flip 0
  foreach row $rows_in_order {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {$flip} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap member $members {lindex $member 1}]
    set flip [expr {!$flip}]
  }
  return $order
}

proc by_x {flops} {
  lmap member [lsort -integer -index 0 [lmap inst $flops {list [lindex [location $inst] 0] $inst}]] {lindex $member 1}
}

proc chain_order {flops} {
  set ordered [by_x $flops]
  set half [expr {[llength $ordered] / 2}]
  concat [serpentine [lrange $ordered 0 [expr {$half - 1}]] 1] [serpentine [lrange $ordered $half end] 0]
}

set chains {}
set core_flops [by_x [dict get $scan_flops core]]
set core_chains [expr {$scan_chain_count - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  dict set chains $chain [chain_order [lrange $core_flops $first $last]]
}
dict set chains $fabric_chain [chain_order [dict get $scan_flops fabric]]

# A chain that would end on a synchronizer first stage ends on the nearest
# flop before it instead.
dict for {chain order} $chains {
  set end [expr {[llength $order] - 1}]
  set other $end
  while {$other >= 0 && [dict exists $first_stages [lindex $order $other]]} {
    incr other -1
  }
  if {$other < 0} {
    error "Chain $chain holds only synchronizer first stages"
  }
  if {$other != $end} {
    set keep [lindex $order $other]
    set order [lreplace $order $other $other]
    lappend order $keep
    dict set chains $chain $order
  }
}

# Stitching
# SI of each flop takes QN of the one before, so every stage inverts. The
# first SI takes scan_in, and scan_out takes the last QN in place of the
# constant that the netlist drives it with.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $::block $name]
  }
  $bterm getNet
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
  }
  $iterm getNet
}

proc remove_if_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_if_unloaded $input
    }
  }
}

set tie_net [$block findNet scan_si_tie]
$tie_net setDoNotTouch 0
[$block findInst scan_si_tie_cell] setDoNotTouch 0
proc write_chain_file {path} {
  set chain_file [open $path w]
  puts $chain_file "# Scan chains of $::design, written by flow/place.tcl"
  puts $chain_file "# chain INDEX DOMAIN LENGTH SCAN_IN SCAN_OUT out_inverted 0|1"
  puts $chain_file "# POSITION INSTANCE INVERTED (of the value held against scan_in) \[sync_first\]"
  dict for {chain order} $::chains {
    set lines {}
    set position 0
    foreach inst $order {
      set mark [expr {[dict exists $::first_stages $inst] ? " sync_first" : ""}]
      lappend lines "$position [$inst getName] [expr {$position % 2}]$mark"
      incr position
    }
    set kind [expr {$chain == $::fabric_chain ? "fabric" : "core"}]
    puts $chain_file "chain $chain $kind [llength $order] scan_in\[$chain\] scan_out\[$chain\] out_inverted [expr {[llength $order] % 2}]"
    puts $chain_file [join $lines "\n"]
  }
  close $chain_file
}

dict for {chain order} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  if {$old_net ne "NULL"} {
    remove_if_unloaded $old_net
  }
}
write_chain_file $build_dir/2_scan_chains.txt
remove_if_unloaded $tie_net
puts "Stitched [dict size $chains] chains, [join [lmap {chain order} $chains {llength $order}] /] flops"

# Port buffers
# Sign-off wants a buffer at each port that switches, the test ports too, so
# their cases are lifted here. The clock ports, which buffer_ports leaves out,
# get one ahead of their clock muxes. Repair would otherwise turn some of
# these buffers into inverters, so they are held as they are. Input buffers
# are BUFx4f, because a lane's loads can lie 100 um from its pin and a held
# BUFx2 left such a net over the slew limit after routing. scan_clk drives the
# long way to both clock muxes, so its buffer is a BUFx12f.
set test_ports [get_ports {scan_en scan_mode scan_clk}]
unset_case_analysis $test_ports
buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_L
buffer_ports -outputs
set_case_analysis 0 $test_ports
set clock_port_buffer [expr {[info exists clock_port_cell] ? $clock_port_cell : "BUFx6f_ASAP7_75t_L"}]
foreach port [list $core_clock_port $fabric_clock_port] {
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $clock_port_buffer
}

# Core clock root mux
# Synthesis builds each root mux as one OA222 with the consensus term, about
# 50 ps at SS on the clock's way. Where a revision names root_mux_cell, the
# core domain's mux becomes that cell, one AO22, or two levels of a NAND2
# with the functional clock through both. The select is static in every
# mode, so the consensus term is not needed. The fabric domain keeps its
# OA222: made faster too, its tree came 105 ps ahead of the core's, and the
# shift skew between the two domains rose from 37 to 114 ps at SS.
proc net_driver_inst {net} {
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}
}

proc rebuild_root_mux {mux_net_name func_port} {
  global block db root_mux_cell
  set mux_net [$block findNet $mux_net_name]
  if {$mux_net eq "NULL"} {
    error "No root mux output net $mux_net_name"
  }
  set mux [net_driver_inst $mux_net]
  set func_net [[[lindex [[[$block findBTerm $func_port] getNet] getITerms] 0] getInst] findITerm Y]
  set func_net [$func_net getNet]
  set test_net [[[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst] findITerm Y]
  set test_net [$test_net getNet]
  set select_net [[[lindex [[[$block findBTerm scan_mode] getNet] getITerms] 0] getInst] findITerm Y]
  set select_net [$select_net getNet]
  set inputs {}
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set inputs [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set others [lmap name [dict keys $inputs] {
    set net [dict get $inputs $name]
    expr {$net in [list $func_net $select_net] ? [continue] : $net}
  }]
  # The test clock reaches the mux through its repeaters, so it is the input
  # that is neither the functional clock, the select nor the select inverted.
  set inverted_net ""
  foreach net $others {
    set driver [net_driver_inst $net]
    if {$driver ne "NULL" && [string match INV* [[$driver getMaster] getName]]
        && [[$driver findITerm A] getNet] eq $select_net} {
      set inverted_net $net
    }
  }
  set test_nets [lmap net $others {expr {$net eq $inverted_net ? [continue] : $net}}]
  if {![dict exists $inputs [$func_net getName]] || $inverted_net eq "" || [llength $test_nets] != 1} {
    error "Root mux [$mux getName] on $mux_net_name is not select ? test : functional clock"
  }
  set test_net [lindex $test_nets 0]
  lassign [$mux getLocation] x y
  set master [$db findMaster $root_mux_cell]
  set name [$mux getName]
  odb::dbInst_destroy $mux
  if {[string match AO22* $root_mux_cell]} {
    set cell [odb::dbInst_create $block $master ${name}_out]
    foreach {pin net} [list A1 $func_net A2 $inverted_net B1 $test_net B2 $select_net] {
      [$cell findITerm $pin] connect $net
    }
    [$cell findITerm Y] connect $mux_net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts "Root mux $name rebuilt as one $root_mux_cell"
    return
  }
  set stages {}
  foreach {suffix a b} [list func $func_net $inverted_net test $test_net $select_net] {
    set stage [odb::dbInst_create $block $master ${name}_$suffix]
    set net [odb::dbNet_create $block ${name}_${suffix}_n]
    [$stage findITerm A] connect $a
    [$stage findITerm B] connect $b
    [$stage findITerm Y] connect $net
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    lappend stages $net
  }
  set output [odb::dbInst_create $block $master ${name}_out]
  [$output findITerm A] connect [lindex $stages 0]
  [$output findITerm B] connect [lindex $stages 1]
  [$output findITerm Y] connect $mux_net
  $output setLocation $x $y
  $output setPlacementStatus PLACED
  puts "Root mux $name rebuilt as three $root_mux_cell"
}

if {[info exists root_mux_cell]} {
  rebuild_root_mux u_core_clk_mux.clk_out $core_clock_port
}
set scan_clock_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
$scan_clock_buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
set port_buffers {}
set port_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    lappend port_buffers $inst
    dict set port_pins $inst [[lindex [$bterm getBPins] 0] getBBox]
  }
}
set port_buffer_cells [get_cells [lmap inst $port_buffers {$inst getName}]]
set_dont_touch $port_buffer_cells
puts "Port buffers: [llength $port_buffers]"

# Spare cells
source $flow_dir/spares.tcl

# Spare flops on the chains
# Where a revision sets spare_flops_on_chains, each spare flop joins the chain
# of its clock domain after the chain flop nearest to it, so that a flop that
# a fix later takes is already scanned. Its SI and SE then come from the chain
# and its QN drives the next SI. D stays tied until a fix wires it.
if {[info exists spare_flops_on_chains] && $spare_flops_on_chains} {
  set spliced 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_sdff_\d+$} [$inst getName]]} {
      continue
    }
    lassign [location $inst] x y
    set fabric [expr {[[$inst findITerm CLK] getNet] eq [dict get $spare_clock_nets fabric]}]
    set best {}
    dict for {chain order} $chains {
      if {($chain == $fabric_chain) != $fabric} {
        continue
      }
      set position 0
      foreach flop $order {
        lassign [location $flop] flop_x flop_y
        set span [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $span < [lindex $best 0]} {
          set best [list $span $chain $position]
        }
        incr position
      }
    }
    lassign $best span chain position
    set order [dict get $chains $chain]

    # The chain's last flop keeps its place, so that the chain's end, its
    # port buffer and the rule on synchronizer first stages stay as stitched
    if {$position == [llength $order] - 1} {
      incr position -1
    }
    set previous [lindex $order $position]
    set next_si [[lindex $order $position+1] findITerm SI]
    set link [[$previous findITerm QN] getNet]
    set tie [[$inst findITerm SI] getNet]
    $tie setDoNotTouch 0
    foreach pin {SI SE} {
      [$inst findITerm $pin] disconnect
    }
    $tie setDoNotTouch 1
    [$inst findITerm SI] connect $link
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    set qn [output_net $inst]
    $next_si disconnect
    $next_si connect $qn
    dict set chains $chain [linsert $order [expr {$position + 1}] $inst]
    incr spliced
  }
  write_chain_file $build_dir/2_scan_chains.txt
  puts "Spare flops on the chains: $spliced"
}

# Repair
# The functional constraints hold scan_en constant, and a constant net keeps
# its loads. Its case is lifted for repair_design, so that scan_en gets its
# buffer tree like any other net.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "scan_en now drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins directly"

# Setup repair
# Sizing and buffering on LVT aim at the B0 period. The constraints take 3%
# of the period as uncertainty, so a path with the B0 step in hand at A0 also
# meets 709.2 ps.
set core_period [get_property [get_clocks core_clk] period]
set b0_margin [expr {0.97 * ($core_period - $b0_period)}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $b0_margin

# Second placement
# The first placement weighs nets by the slack of the netlist before repair.
# Placed again from where they stand, with the repaired netlist's slack, the
# copy sequencer's control cells close up on the rewrite table's outputs.
global_placement -incremental -timing_driven -routability_driven -density $place_density {*}$placement_weights

# Port buffers back at their pins
# The incremental placement pulls port buffers towards their loads, on the
# first layout by more than 20 um, and four output pins then missed the slew
# limit. Each goes back to its pin's edge row before the cells are legalized.
proc place_at_pins {pins} {
  set core [$::block getCoreArea]
  dict for {inst pin} $pins {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {[$pin yMin] < [$core yMin] ? [$core yMin] : [$core yMax] - $height}]
    $inst setLocation $x $y
  }
}
place_at_pins $port_pins

# A root mux's input stages go back beside its output stage, which placement
# leaves at the tree's root. Drawn apart, the test stage's output wire was
# 65 ps long in shift mode on D0's first try.
if {[info exists root_mux_cell]} {
  foreach mux {_func _test} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match *$mux $name] && [[$inst getMaster] getName] eq $root_mux_cell} {
        set output [$block findInst [string range $name 0 end-[string length $mux]]_out]
        if {$output ne "NULL"} {
          lassign [$output getLocation] x y
          $inst setLocation $x $y
        }
      }
    }
  }
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $b0_margin
detailed_placement

# Legalizing moves cells by up to 25 um, so the repair runs once more on the
# legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $b0_margin
detailed_placement

# SLVT is the last resort, as a swap of threshold alone, which keeps the
# legal placement. Only the cells of paths under the margin may change. Every
# other cell is held, because the repair otherwise resizes the whole netlist
# at once and spreads SLVT over paths that already meet.
proc swap_to_slvt {margin} {
  set late [late_instances $margin]
  puts "SLVT swap on [llength $late] cells of paths under [format %.1f $margin] ps"
  set_dont_touch [get_cells *]
  unset_dont_touch $late
  unset_dont_use *_ASAP7_75t_SL
  repair_timing -setup -setup_margin $margin -sequence vt_swap
  unset_dont_touch [get_cells *]
  set_dont_touch $::port_buffer_cells
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  bar_slvt
}

# The A0 margin comes first. The swap towards the B0 step follows on its own,
# because a clock gate enable that the repair cannot mend at the B0 margin
# makes it give up the whole step.
foreach margin [list $setup_margin $b0_margin] {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin} {
    swap_to_slvt $margin
  }
}
check_placement -verbose
global_connect
puts "Placement done after [expr {[clock seconds] - $stage_start}] s"

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def

# Reports at the slow corner
estimate_parasitics -placement
set timing_report $report_dir/2_place_timing.rpt
report_wns -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_report
report_wns -digits 1
report_tns -digits 1

# Cells by threshold flavour
set flavours {L 0 R 0 SL 0}
set cell_count 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr flavours $flavour
    incr cell_count
  }
}
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cell_count}]
set summary [open $report_dir/2_place.txt w]
puts $summary [format "cells %d\nlvt %d\nrvt %d\nslvt %d\nslvt_pct %.2f" $cell_count \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $slvt_share]
puts $summary [format "setup_worst_slack_ps %.1f\nsetup_tns_ps %.1f\nhold_worst_slack_ps %.1f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Hard paths
# Length is the sum of driver to load distances along the data part of a
# path, from the pin after its launching clock pin to its endpoint.
proc path_length {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[sta::is_clock [lindex $pins $index]]} {
      set start [expr {$index + 1}]
    }
  }
  set length 0
  set previous ""
  foreach pin [lrange $pins $start end] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      set previous ""
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {$previous ne "" && [$iterm isInputSignal]} {
      lassign $previous px py
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  microns $length
}

set srams [find_srams $block]
proc sram_pins {insts direction} {
  get_pins -of_objects [get_cells [lmap inst $insts {$inst getName}]] -filter "direction == $direction"
}
set tables [dict get $srams tables]
set buffer_insts [concat {*}[lmap column [dict keys [dict get $srams buffers]] {dict values [dict get $srams buffers $column]}]]

# The beat-pair registers are the first registers behind the buffer SRAMs,
# and the coarse stage the registers behind those
proc registers_behind {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen {}
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        dict set found $inst 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  dict keys $found
}

set beat_pairs [registers_behind $buffer_insts]
set coarse_stage [registers_behind $beat_pairs]
proc cell_names {insts} {
  get_cells [lmap inst $insts {$inst getName}]
}
set path_count {-path_delay max -group_path_count 200 -endpoint_path_count 1}
set hard_paths [list \
  sid_to_flood [find_timing_paths -through [sram_pins [dict get $srams ways] output] \
    -to [sram_pins [list [dict get $tables flood_low] [dict get $tables flood_high]] input] {*}$path_count] \
  find_and_clear_to_rewrite [find_timing_paths -to [sram_pins [list [dict get $tables rewrite]] input] {*}$path_count] \
  coarse_shift [find_timing_paths -from [cell_names $beat_pairs] -to [cell_names $coarse_stage] {*}$path_count]]
puts "Hard paths at placement, the worst and the longest of the 200 worst endpoints:"
foreach {name path_ends} $hard_paths {
  set worst [lindex $path_ends 0]
  set longest $worst
  foreach path_end $path_ends {
    if {[path_length $path_end] > [path_length $longest]} {
      set longest $path_end
    }
  }
  foreach {kind path_end} [list worst $worst longest $longest] {
    set line [format "%s %s %.1f um slack %.1f ps to %s" $name $kind [path_length $path_end] \
      [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path_end path] pin]]]
    puts "  $line"
    puts $summary "hard_path $line"
  }
}

# B0 readiness
# The constraints are read again at the B0 period, and every instance with a
# data pin on a failing path is counted.
set ::CORE_PERIOD_PS $b0_period
read_sdc $sdc_file
set failing [llength [late_instances 0]]
puts [format "B0 readiness: %d instances on paths failing at %.1f ps (WNS %.1f ps, TNS %.1f ps)" \
  $failing $b0_period [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "b0_failing_instances %d\nb0_wns_ps %.1f" $failing [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "SLVT: %.2f%% of %d cells" $slvt_share $cell_count]
close $summary

# Picture
# The placer draws no picture, so OpenROAD reads the DEF and saves one. At
# coarser resolutions than 0.25 um a pixel, rows are under a pixel high and
# the viewer leaves the cells out.
set image_script $report_dir/2_place_image.tcl
set script [open $image_script w]
puts $script "read_lef $tech_lef"
foreach tag $vt_tags {
  puts $script "read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
}
foreach macro $macro_masters {
  puts $script "read_lef $platform_dir/lef/$macro.lef"
}
puts $script "read_def $build_dir/2_place.def"
puts $script "save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} $report_dir/2_place.png"
close $script
if {[catch {exec env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $image_script >& $report_dir/2_place_image.log} message]} {
  puts "Warning: no picture of the placement: $message"
}
puts "Stage done after [expr {[clock seconds] - $stage_start}] s"
