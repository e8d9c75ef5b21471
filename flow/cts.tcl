# Clock tree of slider_decap: trees, SRAM clocks, repair at both corners, legal placement

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
set stage_start [clock seconds]

# Libraries at two corners
# Setup is repaired at the slow corner (SS) and hold at both. The SRAMs have a
# typical view only, which serves both corners. Corners are named before any
# Liberty is read, and the threshold flavours are those of the placed cells.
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
read_db $build_dir/2_place.odb
read_corner_libraries
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_dont_use $dont_use_cells
bar_slvt

# The platform prices clock wires at 51 ohm/um, nearly three times what M5
# has. The trees are routed from M4 up, so M5 stands for them.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Clock pins
proc clock_inputs {inst} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set port [get_property $pin liberty_port]
    if {$port ne "" && [get_property $port is_clock]} {
      lappend pins [$inst findITerm [get_name $pin]]
    }
  }
  return $pins
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SRAM clocks
# The tree builder puts macros on a tree of their own, which can clock them a
# hundred picoseconds or more off their registers. So every SRAM leaves the
# tree before it is built and is hung on the register tree afterwards. The
# buffer SRAMs sit on the root net and come off by their pins, a bank pair
# at a time. The tables and SID ways each have a clock gate of their own,
# which comes off with its SRAM.
set srams [find_srams $block]
set tables [dict get $srams tables]
set groups [lmap inst [concat [dict get $srams ways] [dict values $tables]] {list $inst}]
dict for {column banks} [dict get $srams buffers] {
  lappend groups [dict values $banks]
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Clock gates that drive nothing but the given pins, one for each pin, or
# none if any pin has another driver
# A group whose every clock pin has a gate of its own hangs one port at a
# time, read pins (r...) apart from write pins (w...), so that each port can
# be clocked against its own registers.
set gated_ports {r w}

proc pin_gates {pins} {
  set gates {}
  foreach iterm $pins {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {![get_property [get_cells [$driver getName]] is_clock_gate] || [llength [net_loads [$iterm getNet]]] != 1} {
      return {}
    }
    lappend gates $driver
  }
  return $gates
}

set hangers {}
set root_net ""
foreach group $groups {
  set pins [concat {*}[lmap inst $group {clock_inputs $inst}]]
  set net [[lindex $pins 0] getNet]
  set driver [[$net getFirstOutput] getInst]
  set loads [net_loads $net]
  set pin_gates [expr {[llength $pins] > 1 ? [pin_gates $pins] : {}}]
  if {[llength $pin_gates]} {
    set source ""
    foreach gate $pin_gates {
      set input [lindex [clock_inputs $gate] 0]
      if {$source ne "" && [$input getNet] ne $source} {
        error "Clock gate [$gate getName] is clocked from [[$input getNet] getName], not [$source getName]"
      }
      set source [$input getNet]
      $input disconnect
    }
    set hanger [dict create srams $group gate "" pin_gates $pin_gates]
    if {$root_net eq ""} {
      set root_net $source
    } elseif {$source ne $root_net} {
      error "SRAM [[lindex $group 0] getName] is clocked from [$source getName], the others from [$root_net getName]"
    }
    foreach port $gated_ports {
      set port_pins {}
      set port_gates {}
      foreach iterm $pins gate $pin_gates {
        if {[string index [[$iterm getMTerm] getName] 0] eq $port} {
          lappend port_pins $iterm
          lappend port_gates $gate
        }
      }
      lappend hangers [dict merge $hanger [dict create pins $port_pins pin_gates $port_gates port $port]]
    }
    continue
  } elseif {[get_property [get_cells [$driver getName]] is_clock_gate] && [llength $loads] == [llength $pins]} {
    set input [lindex [clock_inputs $driver] 0]
    set source [$input getNet]
    $input disconnect
    set hanger [dict create srams $group gate $driver input $input]
  } else {
    set source $net
    foreach iterm $pins {
      $iterm disconnect
    }
    set hanger [dict create srams $group gate ""]
  }
  if {$root_net eq ""} {
    set root_net $source
  } elseif {$source ne $root_net} {
    error "SRAM [[lindex $group 0] getName] is clocked from [$source getName], the others from [$root_net getName]"
  }
  dict set hanger pins $pins
  lappend hangers $hanger
}
puts "SRAM clocks taken off [$root_net getName]: [llength $hangers] groups"

# Scan clock
# scan_clk reaches both clock muxes over a plain net, because the functional
# constraints hold it low. On the first layout it ran 260 um from its pin to
# the fabric mux with no repeater and clocked the fabric domain about 150 ps
# after the core domain in shift mode. Each mux now gets a chain of repeaters
# along the way from the port buffer.
set scan_repeater BUFx12f_ASAP7_75t_L
set scan_repeater_step 40.0

proc repeat_to {driver_net loads step master prefix} {
  set load [lindex $loads 0]
  set block [ord::get_db_block]
  lassign [[$driver_net getFirstOutput] getAvgXY] ok x0 y0
  lassign [$load getAvgXY] ok x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / [dbu_of $step])}]
  set net $driver_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $length / ($count + 1)}]
    set rise [expr {min($along, abs($y1 - $y0))}]
    set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
    set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $rise}]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$repeater findITerm Y] connect $net
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $count
}

proc dbu_of {microns} {
  expr {round($microns * $::dbu)}
}

set scan_port_net [[$block findBTerm scan_clk] getNet]
set scan_clock_net [[[[lindex [$scan_port_net getITerms] 0] getInst] findITerm Y] getNet]
set scan_loads {}
foreach iterm [$scan_clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend scan_loads [$iterm getInst] $iterm
  }
}
set index 0
dict for {mux pins} $scan_loads {
  set count [repeat_to $scan_clock_net $pins $scan_repeater_step $scan_repeater scan_clock_repeater_$index]
  puts "scan_clk to [$mux getName]: $count repeaters"
  incr index
}
detailed_placement

# Trees
# LVT buffers give about 60 ps less insertion delay than the RVT ones that
# the builder picks by itself. scan_clk reaches the same trees through the
# root muxes, so the shift mode needs no tree of its own.
set clock_buffers [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx$size _ASAP7_75t_L}]
clock_tree_synthesis -max_skew 40 -buf_list $clock_buffers
puts "Clock trees built after [expr {[clock seconds] - $stage_start}] s"
estimate_parasitics -placement

# Scan order by clock leaf
# Chain neighbours on different leaves of the tree see the skew between the
# leaves, and the derated part of the tree that they do not share, on their
# SI hold check. On run a0_route_03 that held 7,419 of 12,737 links and 8,020
# of the 13,270 hold buffers. The flops between the two ends of each chain
# are grouped by the net at their clock pins, each group where its first
# flop stood, and stitched again. The ends stay, and with them the ports and
# the rule on synchronizer first stages.
proc read_chains {path} {
  set chains {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) (\w+)} $line -> chain kind]} {
      dict set chains $chain [dict create kind $kind flops {} first_stages {}]
    } elseif {[regexp {^(\d+) (\S+) [01]( sync_first)?$} $line -> position name first_stage]} {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "Scan flop $name of chain $chain is not in the design"
      }
      dict with chains $chain {
        lappend flops $inst
        if {$first_stage ne ""} {
          dict set first_stages $inst 1
        }
      }
    }
  }
  close $channel
  if {[dict size $chains] != $::scan_chain_count} {
    error "$path holds [dict size $chains] chains, not $::scan_chain_count"
  }
  return $chains
}

proc leaf_changes {flops} {
  set changes 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

proc remove_unloaded_buffer {net} {
  if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  expr {1 + ($input eq "NULL" ? 0 : [remove_unloaded_buffer $input])}
}

set chains [read_chains $build_dir/2_scan_chains.txt]
set changes_before 0
set changes_after 0
set removed_buffers 0
dict for {chain entry} $chains {
  set flops [dict get $entry flops]
  incr changes_before [leaf_changes $flops]
  set groups {}
  set keyed {}
  foreach inst [lrange $flops 1 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $groups $leaf]} {
      dict set groups $leaf [dict size $groups]
    }
    lappend keyed [list [dict get $groups $leaf] $inst]
  }
  set order [concat [lindex $flops 0] [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}] [lindex $flops end]]
  set old_nets {}
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    set source [[$previous findITerm QN] getNet]
    if {[$si getNet] ne $source} {
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $source
    }
  }
  foreach net [lsort -unique $old_nets] {
    incr removed_buffers [remove_unloaded_buffer $net]
  }
  incr changes_after [leaf_changes $order]
  dict set chains $chain flops $order
}
puts "Scan chains regrouped by clock leaf: $changes_before links between leaves before, $changes_after after,\
  $removed_buffers buffers left without load removed"

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of $design, written by flow/cts.tcl from the placement's order"
puts $chain_file "# chain INDEX DOMAIN LENGTH SCAN_IN SCAN_OUT out_inverted 0|1"
puts $chain_file "# POSITION INSTANCE INVERTED (of the value held against scan_in) \[sync_first\]"
dict for {chain entry} $chains {
  set flops [dict get $entry flops]
  puts $chain_file "chain $chain [dict get $entry kind] [llength $flops] scan_in\[$chain\] scan_out\[$chain\] out_inverted [expr {[llength $flops] % 2}]"
  set position 0
  foreach inst $flops {
    set mark [expr {[dict exists [dict get $entry first_stages] $inst] ? " sync_first" : ""}]
    puts $chain_file "$position [$inst getName] [expr {$position % 2}]$mark"
    incr position
  }
}
close $chain_file

# Port budgets
# The constraints are read again with the tree in place, so that port delays
# count from the mean arrival at the registers. SRAMs and clock gates are no
# part of that mean, so this can come before they are hung.
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Arrival of the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin {corner slow}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc iterm_arrival {iterm} {
  clock_arrival [iterm_pin $iterm]
}

proc distance {x1 y1 x2 y2} {
  microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Taps
# A tap is a net of the register tree behind the root mux, driven by one of
# its buffers, from the second level down. Nets behind clock gates are gated,
# and those of the SRAMs' own cells hold no registers, so neither kind is a
# tap. The root net and the first level are left out, because any load there
# moves every register of the block.
set tap_depth 2

proc tree_taps {root skip} {
  set taps {}
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    set arrival [iterm_arrival [$net getFirstOutput]]
    if {$arrival ne "" && $depth >= $::tap_depth} {
      lappend taps [list $net $arrival]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $skip $inst]
          || ![get_property [get_cells [$inst getName]] is_buffer]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $taps
}

# Registers that launch into an SRAM, by their clock pins
proc sram_inputs {inst {port ""}} {
  set clock_pins [lmap iterm [clock_inputs $inst] {[$iterm getMTerm] getName}]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_name $pin] ni $clock_pins && ($port eq "" || [string index [get_name $pin] 0] eq $port)} {
      lappend inputs $pin
    }
  }
  return $inputs
}

proc feeding_registers {inputs} {
  set registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    set cell [$pin instance]
    if {$cell ne "" && [get_property $pin is_register_clock] && ![get_property $cell is_clock_gate]
        && ![[[$::block findInst [get_full_name $cell]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  return $registers
}

# Same cell in another size, of the same flavour
proc resize {cell size} {
  regsub {^[A-Z]+x[0-9a-zA-Z]+_} [[$cell getMaster] getName] ${size}_ master
  $cell swapMaster [[ord::get_db] findMaster $master]
}

# Feeders
# Each group hangs on the tree by a feeder, a new buffer that stands at its
# tap and drives the way to the SRAMs. At the far end a bank pair gets a new
# buffer of its own beside its clock pins, and a table or SID way has its own
# clock gate there. A stub at the tap leaves the tree's own arrivals nearly
# as they were, where a long branch would move the registers behind the tap
# by tens of picoseconds. A gate that placement left far from its SRAM is
# moved next to it, and sized up to drive the pin.
set feeder_cell BUFx24_ASAP7_75t_L
set pair_cell BUFx24_ASAP7_75t_L
set sram_gate ICGx5
set gate_reach 20.0
set stage_guess 110.0
set sram_cells {}
set index 0
foreach hanger $hangers {
  set pins [dict get $hanger pins]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    incr x [expr {$pin_x / [llength $pins]}]
    incr y [expr {$pin_y / [llength $pins]}]
  }
  set gate [dict get $hanger gate]
  if {$gate ne ""} {
    lassign [$gate getLocation] gate_x gate_y
    if {[distance $x $y $gate_x $gate_y] > $gate_reach} {
      puts [format "Clock gate %s moved %.1f um to its SRAM" [$gate getName] [distance $x $y $gate_x $gate_y]]
      $gate setLocation $x $y
    }
    resize $gate $sram_gate
    set far_input [dict get $hanger input]
    set far_cell $gate
  } else {
    set far_cell [odb::dbInst_create $block [[ord::get_db] findMaster $pair_cell] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    [$far_cell findITerm Y] connect $net
    if {[dict exists $hanger pin_gates]} {
      foreach gate [dict get $hanger pin_gates] iterm $pins {
        [lindex [clock_inputs $gate] 0] connect $net
        lassign [$iterm getAvgXY] ok pin_x pin_y
        $gate setLocation $pin_x $pin_y
        resize $gate $sram_gate
        dict set sram_cells $gate 1
      }
    } else {
      foreach iterm $pins {
        $iterm connect $net
      }
    }
    $far_cell setLocation $x $y
    $far_cell setPlacementStatus PLACED
    set far_input [$far_cell findITerm A]
  }
  set feeder [odb::dbInst_create $block [[ord::get_db] findMaster $feeder_cell] sram_clock_feeder_$index]
  set net [odb::dbNet_create $block sram_clock_feed_$index]
  [$feeder findITerm Y] connect $net
  $far_input connect $net
  lassign [$far_cell getLocation] x y
  $feeder setLocation $x $y
  $feeder setPlacementStatus PLACED
  set port [expr {[dict exists $hanger port] ? [dict get $hanger port] : ""}]
  set inputs [concat {*}[lmap inst [dict get $hanger srams] {sram_inputs $inst $port}]]
  dict set hanger inputs $inputs
  dict set hanger registers [feeding_registers $inputs]
  dict set hanger lead 0.0
  dict set hanger stage $stage_guess
  dict set hanger feeder $feeder
  dict set hanger input [$feeder findITerm A]
  dict set hanger x $x
  dict set hanger y $y
  dict set sram_cells $feeder 1
  dict set sram_cells $far_cell 1
  lset hangers $index $hanger
  incr index
}
detailed_placement
estimate_parasitics -placement

proc sram_arrival {hanger} {
  iterm_arrival [lindex [dict get $hanger pins] 0]
}

proc hanger_target {hanger} {
  expr {[dict get $hanger target] - [dict get $hanger lead]}
}

proc measure_targets {} {
  global hangers
  set index 0
  foreach hanger $hangers {
    lset hangers $index [dict set hanger target [mean [lmap pin [dict get $hanger registers] {clock_arrival $pin}]]]
    incr index
  }
}

# Register arrivals are taken before any SRAM hangs on the tree
set taps [tree_taps $root_net $sram_cells]
puts "Register tree of core_clk: [llength $taps] taps"
measure_targets

# Taps are tried in turn
# For each group the taps whose arrival and distance look best are tried on
# the tree as it stands, with the feeder moved to the pin of the tap nearest
# the SRAMs, and the one that brings the SRAMs nearest their aim is kept,
# unless the tap that it had does better. The delay from the tap to the SRAMs
# is guessed at first, and then taken from the best try for six more tries. A
# picosecond counts for 5 um of the feeder's wire, and a tap takes two
# feeders at most. A tap that brings the SRAMs early by up to 25 ps counts
# as a hit, because a smaller feeder then makes up the rest. Every group is
# hung a second time once the table leads are set, and a group within 10 ps
# of its aim is then left alone.
set tap_tries 6
set tap_load 2
set feeder_sizes {BUFx24 BUFx16f BUFx12f BUFx12 BUFx8 BUFx6f BUFx4 BUFx3 BUFx2}
set feeder_slack 25.0
set close_enough 10.0
set tap_users {}

# The pin of a net nearest a point
proc anchor {net x y} {
  set best {}
  set best_span 1e9
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set span [distance $x $y $pin_x $pin_y]
    if {$span < $best_span} {
      set best [list $pin_x $pin_y $span]
      set best_span $span
    }
  }
  return $best
}

proc rank_taps {hanger stage} {
  global taps tap_users
  set aim [hanger_target $hanger]
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival
    if {![dict exists $tap_users $net] || [dict get $tap_users $net] < $::tap_load} {
      set span [lindex [anchor $net [dict get $hanger x] [dict get $hanger y]] 2]
      lappend ranked [list [expr {abs($arrival + $stage - $aim) + $span / 5.0}] $net $arrival]
    }
  }
  lsort -real -index 0 $ranked
}

proc tap_arrival {net} {
  lindex [lsearch -inline -exact -index 0 $::taps $net] 1
}

proc try_tap {hanger net} {
  set input [dict get $hanger input]
  lassign [anchor $net [dict get $hanger x] [dict get $hanger y]] x y
  [dict get $hanger feeder] setLocation $x $y
  $input connect $net
  estimate_parasitics -placement
  set reached [sram_arrival $hanger]
  $input disconnect
  return $reached
}

proc hang {index} {
  global hangers tap_tries tap_users
  set hanger [lindex $hangers $index]
  set input [dict get $hanger input]
  set aim [hanger_target $hanger]
  set tried {}
  if {[$input getNet] ne "NULL"} {
    if {abs([sram_arrival $hanger] - $aim) <= $::close_enough} {
      return
    }
    set net [$input getNet]
    dict incr tap_users $net -1
    $input disconnect
    resize [dict get $hanger feeder] [lindex $::feeder_sizes 0]
    set reached [try_tap $hanger $net]
    lappend tried [list [expr {abs($reached - $aim)}] $net [expr {$reached - [tap_arrival $net]}]]
  }
  set stage [dict get $hanger stage]
  foreach round {1 2} {
    set count 0
    foreach choice [rank_taps $hanger $stage] {
      lassign $choice cost net arrival
      if {[lsearch -exact -index 1 $tried $net] >= 0} {
        continue
      }
      set reached [try_tap $hanger $net]
      lappend tried [list [expr {abs($reached - $aim)}] $net [expr {$reached - $arrival}]]
      if {[incr count] == $tap_tries} {
        break
      }
    }
    set stage [lindex [lsort -real -index 0 $tried] 0 2]
  }
  set ranked {}
  foreach choice $tried {
    lassign $choice miss net stage
    set reached [expr {[tap_arrival $net] + $stage}]
    set short [expr {$reached <= $aim ? max(0.0, $aim - $reached - $::feeder_slack) : $reached - $aim}]
    lappend ranked [list $short $net $stage]
  }
  lassign [lindex [lsort -real -index 0 $ranked] 0] short net stage
  set feeder [dict get $hanger feeder]
  set sized {}
  foreach size $::feeder_sizes {
    resize $feeder $size
    lappend sized [list [expr {abs([try_tap $hanger $net] - $aim)}] $size]
    if {[lindex $sized end 0] <= 2.0} {
      break
    }
  }
  resize $feeder [lindex [lsort -real -index 0 $sized] 0 1]
  try_tap $hanger $net
  $input connect $net
  dict incr tap_users $net
  lset hangers $index [dict set hanger stage $stage]
}

proc hanger_of {inst} {
  set index 0
  foreach hanger $::hangers {
    if {$inst in [dict get $hanger srams]} {
      return $index
    }
    incr index
  }
  error "No hanger for [$inst getName]"
}

proc worst_slack {pins kind} {
  set worst 1e6
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

for {set index 0} {$index < [llength $hangers]} {incr index} {
  hang $index
}
estimate_parasitics -placement

# Table leads
# The flood and mask tables are clocked about 40 ps ahead of their registers,
# where that helps hold and the setup slack at their inputs and clock gate
# can pay for it. The rewrite table stays on time, because its address pin
# ends the tightest path of the block.
set table_lead 40.0
set lead_margin 10.0
foreach role {flood_low flood_high mask_low mask_high} {
  set index [hanger_of [dict get $tables $role]]
  set hanger [lindex $hangers $index]
  set gate [dict get $hanger gate]
  set checked [concat [dict get $hanger inputs] [get_pins -of_objects [get_cells [$gate getName]] -filter "direction == input"]]
  set setup_slack [worst_slack $checked slack_max]
  set hold_slack [worst_slack [dict get $hanger inputs] slack_min]
  set lead 0.0
  if {$hold_slack < 0} {
    set lead [expr {min($table_lead, max(0.0, $setup_slack - $lead_margin))}]
  }
  puts [format "Table %s: setup %.1f ps, hold %.1f ps at its inputs, lead %.1f ps" $role $setup_slack $hold_slack $lead]
  lset hangers $index [dict set hanger lead $lead]
}

# Table lags
# Where a revision sets table_lags, the tables it names are clocked that much
# after their registers instead. On D0 the SID-to-flood chain ends at the
# flood tables' address pins, while the paths out of the flood tables had
# 146 ps of setup slack and their inputs 103 ps of hold slack at SS.
if {[info exists table_lags]} {
  dict for {role lag} $table_lags {
    set index [hanger_of [dict get $tables $role]]
    set hanger [lindex $hangers $index]
    puts [format "Table %s: lag %.1f ps" $role $lag]
    lset hangers $index [dict set hanger lead [expr {-$lag}]]
  }
}

# Write leads
# A buffer SRAM's write inputs come from the ingress registers over short
# paths and need hold cells against the macro's 50 ps hold, while its read
# address ends the tightest path of the block. With a gate on each port, the
# write clock alone can come early, as far as the setup slack at the write
# inputs and gates allows.
set write_lead 30.0
set index 0
foreach hanger $hangers {
  if {[dict exists $hanger port] && [dict get $hanger port] eq "w"} {
    set gate_inputs [concat {*}[lmap gate [dict get $hanger pin_gates] {get_pins -of_objects [get_cells [$gate getName]] -filter "direction == input"}]]
    set setup_slack [worst_slack [concat [dict get $hanger inputs] $gate_inputs] slack_max]
    set hold_slack [worst_slack [dict get $hanger inputs] slack_min]
    set lead 0.0
    if {$hold_slack < 0} {
      set lead [expr {min($write_lead, max(0.0, $setup_slack - $lead_margin))}]
    }
    puts [format "Write port of %s: setup %.1f ps, hold %.1f ps at its inputs, lead %.1f ps" \
      [[lindex [dict get $hanger srams] 0] getName] $setup_slack $hold_slack $lead]
    lset hangers $index [dict set hanger lead $lead]
  }
  incr index
}

# Second round, against the register arrivals as the first left them
measure_targets
for {set index 0} {$index < [llength $hangers]} {incr index} {
  hang $index
}
detailed_placement
estimate_parasitics -placement

# SRAM clocks against the registers that feed them, as they now stand
set table [open $report_dir/3_cts_srams.txt w]
puts $table [format "%-44s %9s %6s %9s %7s" sram registers lead clock offset]
foreach hanger $hangers {
  set registers [mean [lmap pin [dict get $hanger registers] {clock_arrival $pin}]]
  set clock [sram_arrival $hanger]
  set port [expr {[dict exists $hanger port] ? " [dict get $hanger port]" : ""}]
  foreach inst [dict get $hanger srams] {
    puts $table [format "%-44s %9.1f %6.1f %9.1f %7.1f" [$inst getName]$port $registers [dict get $hanger lead] \
      $clock [expr {$clock - $registers}]]
  }
}
close $table
puts "SRAM clocks against their registers at the slow corner (ps):"
puts [read [set channel [open $report_dir/3_cts_srams.txt]]]
close $channel
puts "SRAMs hung after [expr {[clock seconds] - $stage_start}] s"

# Timing at each corner, in ps
proc corner_timing {corner} {
  set scene [sta::find_scene $corner]
  list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
}

proc timing_lines {step} {
  set lines {}
  foreach corner [concat [dict keys $::corners] [lmap corner [dict keys $::corners] {string cat shift_ $corner}]] {
    if {[sta::find_scene $corner] eq "NULL"} {
      continue
    }
    lappend lines [format "%-10s %-10s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" \
      $step $corner {*}[corner_timing $corner]]
  }
  return $lines
}

proc instance_count {} {
  llength [[ord::get_db_block] getInsts]
}

# Repair
# The constraints are read again now that the SRAMs hang on the tree. The
# case on scan_en is lifted for repair_design, as at placement, so that its
# buffer tree follows the cells that the tree and the repairs moved. Setup
# is repaired on LVT to the placement's margin, and SLVT is let in only if
# that leaves a path failing. Hold is repaired with scan_en and scan_mode
# free too, so that the shift paths from QN to SI get their buffers; the
# shift mode runs the same tree behind the root muxes. Routing moves hold
# further, so the routing stage repairs it again on the global routes.
read_sdc -mode func $sdc_file

# Shift mode
# Hold is repaired in both modes at once. In shift mode scan_clk clocks both
# domains, so the handshake between them is timed within one clock there,
# and the shift scenes must exist before the shift constraints are read, so
# that their port budgets count from the tree.
set_mode shift
dict for {corner process} $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
read_sdc -mode shift $shift_sdc_file
set_mode func
estimate_parasitics -placement
set timing_report [timing_lines tree]
puts [join $timing_report "\n"]

unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
if {[lindex [corner_timing slow] 0] < 0} {
  unset_dont_use *_ASAP7_75t_SL
  repair_timing -setup
  bar_slvt
}

# The routing stage repairs hold again on the global routes, so the margin
# here only keeps clear misses from waiting for it.
set hold_margin 5.0
set before_hold [instance_count]
set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
set_case_analysis 0 $test_inputs
set hold_cells [expr {[instance_count] - $before_hold}]
puts "Hold repair added $hold_cells cells"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
lappend timing_report {*}[timing_lines repaired]
puts [join [lrange $timing_report end-1 end] "\n"]
global_connect
puts "Clock tree stage done after [expr {[clock seconds] - $stage_start}] s"

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def

# Reports
# Insertion delay is the latency at the registers' clock pins, midway between
# early and late, and skew the spread of it from the first to the last. The
# clock gates, SRAMs and their feeders are no registers.
proc clock_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_clock_gate] || [[[$::block findInst [get_full_name $cell]] getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend latencies [expr {($early + $late) / 2}]
    }
  }
  lsort -real $latencies
}

set summary [open $report_dir/3_cts.txt w]
puts $summary [format "%-10s %-10s %9s %8s %8s %8s %8s" clock scene registers min mean max skew]
foreach {clock scenes} [list core_clk [dict keys $corners] fabric_clk [dict keys $corners] \
    scan_clk [lmap corner [dict keys $corners] {string cat shift_ $corner}]] {
  set_mode [expr {$clock eq "scan_clk" ? "shift" : "func"}]
  foreach corner $scenes {
    set latencies [clock_latencies $clock $corner]
    puts $summary [format "%-10s %-10s %9d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $latencies] \
      [lindex $latencies 0] [mean $latencies] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
  }
}
set_mode func
puts $summary ""
puts $summary [join $timing_report "\n"]
puts $summary "hold_cells $hold_cells"
close $summary
puts [read [set channel [open $report_dir/3_cts.txt]]]
close $channel

set clock_report $report_dir/3_cts_clocks.rpt
report_clock_skew -digits 1 > $clock_report
foreach corner [dict keys $corners] {
  report_clock_skew -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -hold -scenes $corner -digits 1 >> $clock_report
}
report_clock_latency -digits 1 >> $clock_report
report_cts -out_file $report_dir/3_cts_tree.rpt

set timing_file $report_dir/3_cts_timing.rpt
file delete $timing_file
foreach corner [dict keys $corners] {
  report_checks -path_delay min -scenes shift_$corner -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_file
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_file
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing_file
puts "Stage done after [expr {[clock seconds] - $stage_start}] s"
