# Decoupling capacitance of slider_decap, placed after the repairs on the global routes
# Sourced by the routing stage. The need of each tile comes from the charge
# that its cells draw in a core cycle, the droop allowed and the capacitance
# of its quiet cells, as the specification derives it. Decap cells then go
# into the tile's gaps, beside the clock tree's cells first, then in the strip
# band and the bank-pair channels, and then anywhere, until the need is met.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Capacitance of the kit's cells at rest, in fF, from the SPICE table
set capacitance_table [open $cell_capacitance_file]
set quiet_capacitance {}
set base_capacitance {}
set densities {}
foreach line [split [read $capacitance_table] "\n"] {
  set fields [split $line ,]
  if {[string match #* $line] || [llength $fields] < 6 || [lindex $fields 0] eq "master"} {
    continue
  }
  if {[lindex $fields 1] eq "TT"} {
    dict set quiet_capacitance [lindex $fields 0] [lindex $fields 4]
    regsub {_ASAP7_75t_\w+$} [lindex $fields 0] {} base
    dict set base_capacitance $base [lindex $fields 4]
    if {![string match DECAP* $base]} {
      lappend densities [expr {[lindex $fields 4] / [lindex $fields 6]}]
    }
  }
}
close $capacitance_table

# A master that the table lacks takes the figure of its other threshold
# flavours, which differ by about 2% in the table, or else the table's median
# capacitance per um2 times its area
set median_density [lindex [lsort -real $densities] [expr {[llength $densities] / 2}]]
set estimated_masters {}
proc cell_capacitance {master} {
  global quiet_capacitance base_capacitance median_density estimated_masters
  set name [$master getName]
  if {[dict exists $quiet_capacitance $name]} {
    return [dict get $quiet_capacitance $name]
  }
  regsub {_ASAP7_75t_\w+$} $name {} base
  if {[dict exists $base_capacitance $base]} {
    return [dict get $base_capacitance $base]
  }
  dict incr estimated_masters $name
  expr {$median_density * [$master getWidth] * [$master getHeight] / 1e6}
}
foreach {master size} $decap_masters {
  if {![dict exists $quiet_capacitance $master]} {
    error "No capacitance for $master in $cell_capacitance_file"
  }
}

proc dict_value {dictionary args} {
  set keys [lrange $args 0 end-1]
  if {[dict exists $dictionary {*}$keys]} {
    return [dict get $dictionary {*}$keys]
  }
  return [lindex $args end]
}

# Power classes, as sign-off counts them. The tree builder marks the nets of
# the trees as clock nets.
proc power_class {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return clock
    }
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    return sequential
  }
  return combinational
}

# Tiles
set core [$block getCoreArea]
lassign $decap_tiles tile_columns tile_rows
set tile_width [expr {double([$core dx]) / $tile_columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]

proc tile_of {x y} {
  global core tile_width tile_height tile_columns tile_rows
  set column [expr {min($tile_columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
  set row [expr {min($tile_rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
  return [format %d,%d $column $row]
}

# Shares of each class's power by tile, at the slow corner, and the
# switched capacitance of each class at both corners
set slow_scene [sta::find_scene slow]
set fast_scene [sta::find_scene fast]
set tile_power {}
set class_power {}
set tile_quiet {}
set class_capacitance {}
set clock_cells {}
set class_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || [$cell liberty_cell] eq "NULL"} {
    continue
  }
  set class [power_class $inst]
  set box [$inst getBBox]
  set tile [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set slow_power [lindex [sta::instance_power $cell $slow_scene] 3]
  dict set tile_power $tile $class [expr {[dict_value $tile_power $tile $class 0.0] + $slow_power}]
  dict set class_power $class slow [expr {[dict_value $class_power $class slow 0.0] + $slow_power}]
  lappend class_cells $class $cell
  if {$class eq "clock"} {
    lappend clock_cells $inst
    continue
  }
  set capacitance [cell_capacitance $master]
  dict set tile_quiet $tile $class [expr {[dict_value $tile_quiet $tile $class 0.0] + $capacitance}]
  dict set class_capacitance $class [expr {[dict_value $class_capacitance $class 0.0] + $capacitance}]
}
# The fast corner in a pass of its own, because the power analysis starts
# afresh at each change of scene
foreach {class cell} $class_cells {
  set fast_power [lindex [sta::instance_power $cell $fast_scene] 3]
  dict set class_power $class fast [expr {[dict_value $class_power $class fast 0.0] + $fast_power}]
}
puts "Decap: power of [llength $clock_cells] clock cells and the rest read after [expr {[clock seconds] - $stage_start}] s"
if {[dict size $estimated_masters]} {
  puts "Decap: quiet capacitance estimated by area for [join [dict keys $estimated_masters] {, }]"
}

# Need of each tile, in fF
# The quiet share of a class's own capacitance is what its switched
# capacitance leaves at rest in a cycle. The clock tree's cells switch every
# cycle and count for nothing.
set need {}
set quiet {}
set class_lines {}
dict for {class power} $decap_workload_mw {
  set switched [expr {$power * 1e-3 / ($decap_supply ** 2 * 1e12 / $decap_workload_period) * 1e15}]
  set slow [expr {[dict get $class_power $class slow] / $decap_slow_supply ** 2}]
  set fast [expr {[dict get $class_power $class fast] / $decap_fast_supply ** 2}]
  set corner_factor [expr {max(1.0, $fast / $slow)}]
  set local [dict get $decap_local_share $class]
  set charge_need [expr {$switched * $corner_factor * $local / $decap_droop}]
  set own [dict_value $class_capacitance $class 0.0]
  set quiet_share [expr {$class eq "clock" || $own == 0 ? 0.0 : max(0.0, 1 - $switched * $corner_factor / $own)}]
  lappend class_lines [format "%-14s %6.1f mW %7.2f pF switched, fast/slow %.2f, local %.2f, %7.1f pF against the droop,\
    cells %7.1f pF, %.2f at rest" $class $power [expr {$switched / 1000}] $corner_factor $local [expr {$charge_need / 1000}] \
    [expr {$own / 1000}] $quiet_share]
  dict for {tile classes} $tile_power {
    if {[dict exists $classes $class]} {
      set share [expr {[dict get $classes $class] / [dict get $class_power $class slow]}]
      dict set need $tile [expr {[dict_value $need $tile 0.0] + $share * $charge_need}]
    }
  }
  dict for {tile classes} $tile_quiet {
    if {[dict exists $classes $class]} {
      dict set quiet $tile [expr {[dict_value $quiet $tile 0.0] + $quiet_share * [dict get $classes $class]}]
    }
  }
}
puts [join $class_lines "\n"]

# Free gaps in the rows, ranked
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set band_low [expr {[$core yMin] + $pin_band_depth * $dbu}]
set band_high [expr {$band_low + $strip_band_depth * $dbu}]
set clock_reach [expr {$decap_clock_reach * $dbu}]
set channel_width [expr {$decap_channel_width * $dbu}]
set clock_bins {}
foreach inst $clock_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend clock_bins [expr {$x / $clock_reach}],[expr {$y / $clock_reach}] [list $x $y]
}

proc near_clock {x y} {
  set column [expr {$x / $::clock_reach}]
  set row [expr {$y / $::clock_reach}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {![dict exists $::clock_bins $key]} {
        continue
      }
      foreach place [dict get $::clock_bins $key] {
        if {abs([lindex $place 0] - $x) <= $::clock_reach && abs([lindex $place 1] - $y) <= $::clock_reach} {
          return 1
        }
      }
    }
  }
  return 0
}

# A gap keeps decap_reserve sites free for later sizing and hold cells. Row
# pieces narrower than decap_channel_width lie in the channels between SRAMs.
set reserve [expr {$decap_reserve * $site_width}]
set smallest [[$db findMaster [lindex $decap_masters end-1]] getWidth]
set gaps {}
dict for {y pieces} $row_pieces {
  set cells [lsort -integer -index 0 [dict_value $occupied $y {}]]
  foreach piece $pieces {
    lassign $piece low high orient
    set edge $low
    foreach cell [concat $cells [list [list $high $high]]] {
      lassign $cell cell_low cell_high
      if {$cell_high <= $low || $cell_low > $high} {
        continue
      }
      set gap_low $edge
      set gap_high [expr {min($cell_low, $high)}]
      if {$gap_high - $gap_low >= $smallest + $reserve} {
        set x [expr {($gap_low + $gap_high) / 2}]
        if {[near_clock $x $y]} {
          set rank 0
        } elseif {($y >= $band_low && $y < $band_high) || $high - $low < $channel_width} {
          set rank 1
        } else {
          set rank 2
        }
        lappend gaps [list $rank [tile_of $x $y] $gap_low [expr {$gap_high - $reserve}] $y $orient]
      }
      set edge [expr {max($edge, $cell_high)}]
    }
  }
}

puts "Decap: [llength $gaps] gaps after [expr {[clock seconds] - $stage_start}] s"

# Placement, largest cells first
# Each tile takes its own gaps first. A tile that its gaps cannot serve takes
# the gaps left in the tiles around it, up to decap_share_reach tiles away,
# which the M8 and M9 straps join to it through a small fraction of an ohm.
set placed_capacitance {}
set shared_capacitance {}
set placed_cells {}
set placed_area {}
set count 0
set leftovers {}

set headroom $decap_headroom

proc decap_target {tile} {
  expr {max(0.0, [dict_value $::need $tile 0.0] - [dict_value $::quiet $tile 0.0]) * (1 + $::headroom)}
}

proc served {tile} {
  expr {[dict_value $::placed_capacitance $tile 0.0] + [dict_value $::shared_capacitance $tile 0.0]}
}

proc fill_gap {gap owner} {
  global db block decap_masters quiet_capacitance count placed_capacitance shared_capacitance placed_cells placed_area
  lassign $gap rank tile low high y orient
  set cursor $low
  foreach {name size} $decap_masters {
    set master [$db findMaster $name]
    set width [$master getWidth]
    set capacitance [dict get $quiet_capacitance $name]
    while {$cursor + $width <= $high && [served $owner] < [decap_target $owner]} {
      set inst [odb::dbInst_create $block $master decap_[incr count]]
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus FIRM
      set cursor [expr {$cursor + $width}]
      if {$owner eq $tile} {
        dict set placed_capacitance $tile [expr {[dict_value $placed_capacitance $tile 0.0] + $capacitance}]
      } else {
        dict set shared_capacitance $owner [expr {[dict_value $shared_capacitance $owner 0.0] + $capacitance}]
      }
      dict set placed_area $tile [expr {[dict_value $placed_area $tile 0.0] + $width * [$master getHeight]}]
      dict incr placed_cells $tile
    }
  }
  list $rank $tile $cursor $high $y $orient
}

foreach gap [lsort -integer -index 0 $gaps] {
  set rest [fill_gap $gap [lindex $gap 1]]
  if {[lindex $rest 3] - [lindex $rest 2] >= $smallest} {
    dict lappend leftovers [lindex $gap 1] $rest
  }
}
# Tiles share with a hundredth of headroom, the shortest first
set headroom 0.01
set shortfalls [lmap tile [dict keys $need] {list [expr {[decap_target $tile] - [served $tile]}] $tile}]
foreach tile [lmap item [lsort -real -decreasing -index 0 $shortfalls] {lindex $item 1}] {
  if {[served $tile] >= [decap_target $tile]} {
    continue
  }
  lassign [split $tile ,] column row
  set neighbours {}
  for {set dx -$decap_share_reach} {$dx <= $decap_share_reach} {incr dx} {
    for {set dy -$decap_share_reach} {$dy <= $decap_share_reach} {incr dy} {
      lappend neighbours [list [expr {max(abs($dx), abs($dy))}] [expr {$column + $dx}],[expr {$row + $dy}]]
    }
  }
  foreach item [lsort -integer -index 0 $neighbours] {
    set neighbour [lindex $item 1]
    if {$neighbour eq $tile || ![dict exists $leftovers $neighbour]} {
      continue
    }
    set kept {}
    foreach gap [dict get $leftovers $neighbour] {
      set rest [fill_gap $gap $tile]
      if {[lindex $rest 3] - [lindex $rest 2] >= $smallest} {
        lappend kept $rest
      }
    }
    dict set leftovers $neighbour $kept
  }
}
global_connect

# Need and decap by tile
set decap_report [open $report_dir/4_route_decap.txt w]
puts $decap_report "# Decap by tile, written by the routing stage"
puts $decap_report [join $class_lines "\n"]
puts $decap_report [format "%-6s %10s %10s %10s %10s %10s %8s %10s" tile need_pF quiet_pF decap_need decap_pF shared_pF cells area_um2]
set short 0
set totals {0 0 0 0 0 0 0}
for {set row [expr {$tile_rows - 1}]} {$row >= 0} {incr row -1} {
  for {set column 0} {$column < $tile_columns} {incr column} {
    set tile $column,$row
    set figures [list [dict_value $need $tile 0.0] [dict_value $quiet $tile 0.0] \
      [expr {max(0.0, [dict_value $need $tile 0.0] - [dict_value $quiet $tile 0.0])}] \
      [dict_value $placed_capacitance $tile 0.0] [dict_value $shared_capacitance $tile 0.0]]
    if {[lindex $figures 3] + [lindex $figures 4] < [lindex $figures 2]} {
      incr short
    }
    set area [expr {[dict_value $placed_area $tile 0.0] / double($dbu) / $dbu}]
    puts $decap_report [format "%-6s %10.3f %10.3f %10.3f %10.3f %10.3f %8d %10.1f" $tile {*}[lmap value $figures {expr {$value / 1000}}] \
      [dict_value $placed_cells $tile 0] $area]
    set totals [lmap total $totals value [concat $figures [list [dict_value $placed_cells $tile 0] $area]] {expr {$total + $value}}]
  }
}
puts $decap_report [format "%-6s %10.3f %10.3f %10.3f %10.3f %10.3f %8d %10.1f" all {*}[lmap value [lrange $totals 0 4] {expr {$value / 1000}}] \
  [lindex $totals 5] [lindex $totals 6]]
puts $decap_report "tiles_short $short"
close $decap_report
puts [read [set channel [open $report_dir/4_route_decap.txt]]]
close $channel
puts "Decap cells: $count, $short tiles short of their need"
