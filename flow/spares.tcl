# Spare cells of slider_decap, placed after global placement
# Sourced by the placement stage. Each cluster holds the gates that a fix in
# metal is likely to need, with a tie-high and a tie-low cell that hold every
# spare input. Spare flops hang on the clock of the nearest registers, so the
# tree builder balances them with their neighbours, and a fix only rewires D
# and QN. Spare logic cells and tie nets are held against every repair.

proc spare_unit {name} {
  foreach {pattern unit} $::spare_units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Registers with their domain, clock net, unit and place
set spare_registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![dict exists $domain $inst]} {
    continue
  }
  lassign [cell_center $inst] x y
  lappend spare_registers [list $inst $x $y [dict get $domain $inst] [$clock_pin getNet] [spare_unit [$inst getName]]]
}

# Root clock net of each domain, the clock net with the most registers on it
set spare_clock_nets {}
foreach kind {core fabric} {
  set counts {}
  foreach register $spare_registers {
    lassign $register inst x y register_domain net
    if {$register_domain eq $kind} {
      dict incr counts $net
    }
  }
  set best ""
  dict for {net count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $net
    }
  }
  dict set spare_clock_nets $kind $best
}

# Free row pieces
# A row piece is free where no fixed cell (taps) or earlier cluster stands.
# A cluster takes two rows where it can, and more, narrower rows in the
# channels between SRAMs.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED LOCKED FIRM} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_pieces {y} {
  set pieces {}
  if {![dict exists $::spare_rows $y]} {
    return {}
  }
  foreach row [dict get $::spare_rows $y] {
    lassign $row low high
    set cuts {}
    if {[dict exists $::spare_taken $y]} {
      set cuts [lsort -integer -index 0 [dict get $::spare_taken $y]]
    }
    foreach cut $cuts {
      lassign $cut cut_low cut_high
      if {$cut_high <= $low || $cut_low >= $high} {
        continue
      }
      if {$cut_low > $low} {
        lappend pieces [list $low $cut_low]
      }
      set low [expr {max($low, $cut_high)}]
    }
    if {$high > $low} {
      lappend pieces [list $low $high]
    }
  }
  return $pieces
}

proc overlap_pieces {first second} {
  set pieces {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend pieces [list $low $high]
      }
    }
  }
  return $pieces
}

# Cluster contents, split over two to ten rows of about equal width
set spare_masters {}
foreach {kind master count} $spare_kinds {
  dict set spare_masters $kind [$db findMaster $master]
}
foreach {kind master} $spare_ties {
  dict set spare_masters $kind [$db findMaster $master]
}
set cluster_layouts {}
foreach row_count {2 3 4 6 8 10} {
  set contents [lrepeat $row_count {}]
  set widths [lrepeat $row_count 0]
  foreach {kind master count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set side [lindex [lsort -integer -indices $widths] 0]
      lset contents $side [concat [lindex $contents $side] [list [list $kind $index]]]
      lset widths $side [expr {[lindex $widths $side] + [[dict get $spare_masters $kind] getWidth]}]
    }
  }
  foreach tie {tiehi tielo} {
    set side [lindex [lsort -integer -indices $widths] 0]
    lset contents $side [concat [list [list $tie ""]] [lindex $contents $side]]
    lset widths $side [expr {[lindex $widths $side] + [[dict get $spare_masters $tie] getWidth]}]
  }
  lappend cluster_layouts [list [tcl::mathfunc::max {*}$widths] $contents]
}

# Nearest spot for a layout, searched within spare_search um of the target
proc cluster_spot {x y width row_count} {
  global spare_rows row_height site_width spare_search dbu
  set reach [expr {$spare_search * $dbu}]
  set best {}
  foreach row_y [dict keys $spare_rows] {
    set center_y [expr {$row_y + $row_count * $row_height / 2.0}]
    if {abs($center_y - $y) > $reach} {
      continue
    }
    set pieces [free_pieces $row_y]
    for {set row 1} {$row < $row_count} {incr row} {
      set pieces [overlap_pieces $pieces [free_pieces [expr {$row_y + $row * $row_height}]]]
    }
    foreach piece $pieces {
      lassign $piece low high
      set margin $site_width
      if {$high - $low < $width + 2 * $margin} {
        continue
      }
      set left [expr {min(max($x - $width / 2, $low + $margin), $high - $margin - $width)}]
      set left [expr {$low + round(double($left - $low) / $site_width) * $site_width}]
      set distance [expr {hypot($left + $width / 2.0 - $x, $center_y - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $left $row_y]
      }
    }
  }
  return $best
}

# Units by their cells
# A place belongs to the unit of the nearest cell that carries a unit's name,
# logic or register, so that a unit with few registers of its own, such as
# the replication buffer, still counts by its logic.
# Where a revision sets spare_macro_outline, an SRAM also counts by points
# on its outline, that many um apart, so that a place beside the SRAMs of the
# replication buffer belongs to it even where its few cells of its own have
# other units' cells all round them.
proc outline_points {inst step} {
  set box [$inst getBBox]
  set pitch [expr {$step * $::dbu}]
  set points {}
  for {set x [$box xMin]} {$x <= [$box xMax]} {set x [expr {$x + $pitch}]} {
    lappend points [list $x [$box yMin]] [list $x [$box yMax]]
  }
  for {set y [expr {[$box yMin] + $pitch}]} {$y < [$box yMax]} {set y [expr {$y + $pitch}]} {
    lappend points [list [$box xMin] $y] [list [$box xMax] $y]
  }
  return $points
}

set unit_cells {}
foreach inst [$block getInsts] {
  set unit [spare_unit [$inst getName]]
  if {$unit ne ""} {
    lassign [cell_center $inst] x y
    lappend unit_cells [list $x $y $unit]
    if {[info exists spare_macro_outline] && [[$inst getMaster] isBlock]} {
      foreach point [outline_points $inst $spare_macro_outline] {
        lappend unit_cells [list {*}$point $unit]
      }
    }
  }
}

proc unit_at {x y} {
  set best ""
  foreach cell $::unit_cells {
    set distance [expr {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $cell 2]]
    }
  }
  lindex $best 1
}

# Cluster build
set spare_clusters {}

proc nearest_register {x y} {
  set best ""
  foreach register $::spare_registers {
    set distance [expr {hypot([lindex $register 1] - $x, [lindex $register 2] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $register]
    }
  }
  return $best
}

proc find_spot {x y} {
  set spot ""
  foreach layout $::cluster_layouts {
    lassign $layout width contents
    set found [cluster_spot $x $y $width [llength $contents]]
    if {$found ne "" && ($spot eq "" || [lindex $found 0] < [lindex $spot 0] - 2 * $::dbu)} {
      set spot [concat $found [list $layout]]
    }
  }
  return $spot
}

proc spot_center {spot} {
  lassign $spot distance left row_y layout
  lassign $layout width contents
  list [expr {$left + $width / 2.0}] [expr {$row_y + [llength $contents] * $::row_height / 2.0}]
}

proc build_cluster {x y} {
  global block spare_clusters spare_masters spare_rows spare_taken spare_clock_nets row_height
  set spot [find_spot $x $y]
  if {$spot eq ""} {
    return 0
  }
  lassign $spot distance left row_y chosen
  lassign $chosen width contents
  set number [format %02d [llength $spare_clusters]]
  set prefix spare_c${number}_
  set one [odb::dbNet_create $block ${prefix}one]
  set zero [odb::dbNet_create $block ${prefix}zero]
  set center_x [expr {$left + $width / 2.0}]
  set center_y [expr {$row_y + [llength $contents] * $row_height / 2.0}]
  set clock_domain [lindex [lindex [nearest_register $center_x $center_y] 1] 3]
  foreach side [lsearch -all $contents *] {
    set y [expr {$row_y + $side * $row_height}]
    set orient [lindex [lindex [dict get $spare_rows $y] 0] 2]
    set cursor $left
    foreach item [lindex $contents $side] {
      lassign $item kind index
      set master [dict get $spare_masters $kind]
      set inst [odb::dbInst_create $block $master $prefix$kind[expr {$index eq "" ? "" : "_$index"}]]
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus FIRM
      set cursor [expr {$cursor + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$kind eq "tiehi"} {
            $iterm connect $one
          } elseif {$kind eq "tielo"} {
            $iterm connect $zero
          }
        } elseif {[$iterm isInputSignal]} {
          if {$kind eq "sdff" && $pin eq "CLK"} {
            $iterm connect [dict get $spare_clock_nets $clock_domain]
          } else {
            $iterm connect $zero
          }
        }
      }
      if {$kind ne "sdff"} {
        $inst setDoNotTouch 1
      }
    }
    dict lappend spare_taken $y [list $left $cursor]
  }
  $one setDoNotTouch 1
  $zero setDoNotTouch 1
  lappend spare_clusters [list $prefix $center_x $center_y $clock_domain [unit_at $center_x $center_y]]
  return 1
}

proc farthest_register {} {
  set worst ""
  foreach register $::spare_registers {
    set nearest ""
    foreach cluster $::spare_clusters {
      set distance [expr {hypot([lindex $register 1] - [lindex $cluster 1], [lindex $register 2] - [lindex $cluster 2])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$worst eq "" || $nearest > [lindex $worst 0]} {
      set worst [list $nearest $register]
    }
  }
  return $worst
}

# Clusters on a regular grid, where registers stand within reach
set core [$block getCoreArea]
set reach [expr {$spare_reach * $dbu}]
for {set row 0} {$row < [lindex $spare_grid 1]} {incr row} {
  for {set column 0} {$column < [lindex $spare_grid 0]} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / [lindex $spare_grid 0]}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / [lindex $spare_grid 1]}]
    if {[lindex [nearest_register $x $y] 0] <= $reach} {
      build_cluster $x $y
    }
  }
}
set grid_clusters [llength $spare_clusters]
puts "Spare clusters on the grid: $grid_clusters"

# A cluster beside each unit that has none, at the unit's densest place.
# Where a revision sets spare_unit_margin, a cluster counts for a unit only
# if the unit's cells are nearer to it than any other unit's by that many um,
# because the second placement still moves the cells around the clusters.
proc unit_margin {x y unit} {
  set own ""
  set other ""
  foreach cell $::unit_cells {
    set distance [expr {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y)}]
    if {[lindex $cell 2] eq $unit} {
      set own [expr {$own eq "" ? $distance : min($own, $distance)}]
    } else {
      set other [expr {$other eq "" ? $distance : min($other, $distance)}]
    }
  }
  expr {($other - $own) / $::dbu}
}

proc unit_covered {unit} {
  foreach cluster $::spare_clusters {
    if {[lindex $cluster 4] eq $unit && (![info exists ::spare_unit_margin]
        || [unit_margin [lindex $cluster 1] [lindex $cluster 2] $unit] >= $::spare_unit_margin)} {
      return 1
    }
  }
  return 0
}

set unit_clusters 0
foreach {pattern unit} $spare_units {
  if {[unit_covered $unit]} {
    continue
  }
  set members [lsearch -all -inline -index 2 -exact $unit_cells $unit]
  if {[llength $members] == 0} {
    error "No cells found for the unit $unit"
  }
  set step [expr {max(1, [llength $members] / 100)}]
  set best ""
  set best_margin ""
  for {set index 0} {$index < [llength $members]} {incr index $step} {
    lassign [lindex $members $index] x y
    set spot [find_spot $x $y]
    if {$spot eq "" || [unit_at {*}[spot_center $spot]] ne $unit} {
      continue
    }
    if {![info exists spare_unit_margin]} {
      set best [list $x $y]
      break
    }
    set margin [unit_margin {*}[spot_center $spot] $unit]
    if {$best_margin eq "" || $margin > $best_margin} {
      set best [list $x $y]
      set best_margin $margin
    }
    if {$margin >= $spare_unit_margin} {
      break
    }
  }
  if {$best eq "" || ![build_cluster {*}$best]} {
    error "No room for a spare cluster beside the unit $unit"
  }
  incr unit_clusters
}

# More clusters until every register is within reach
set coverage_clusters 0
while {[lindex [set worst [farthest_register]] 0] > $reach} {
  set register [lindex $worst 1]
  puts [format "Spare reach: %.1f um to [[lindex $register 0] getName] at %.1f %.1f" [expr {[lindex $worst 0] / $dbu}] [expr {[lindex $register 1] / $dbu}] [expr {[lindex $register 2] / $dbu}]]
  if {![build_cluster [lindex $register 1] [lindex $register 2]] || [incr coverage_clusters] > 20} {
    error "Spare clusters cannot reach [[lindex $register 0] getName]"
  }
}
set worst [farthest_register]
puts [format "Spare cells: %d clusters (%d on the grid, %d beside units, %d for reach) of %d cells each,\
  farthest register %.1f um (%s)" [llength $spare_clusters] $grid_clusters $unit_clusters $coverage_clusters \
  [expr {[tcl::mathop::+ {*}[lmap {kind master count} $spare_kinds {set count}]] + 2}] \
  [expr {[lindex $worst 0] / $dbu}] [[lindex $worst 1 0] getName]]
