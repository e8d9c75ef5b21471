# Floorplan of slider_decap: outline, SRAMs, pins, keep-outs, taps, scan flops and grid

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDefUnits]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# Area from the netlist
# Every DFFHQN flop is counted at the size of its SDFH twin, which it becomes
# below, so the utilization is that of the scan netlist.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set scan_twins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr macro_count
    continue
  }
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    incr scan_twins
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cell_count
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Standard cells: %d (%d flops counted as scan flops), %.1f um2" $cell_count $scan_twins $cell_area]
puts [format "SRAMs: %d, %.1f um2" $macro_count $macro_area]
puts [format "Core: %.2f x %.2f um (%.1f um2), die %.2f x %.2f um (%.1f um2)" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "Utilization at floorplan: %.2f%% (%.0f%% at RTL freeze, at most %.0f%%)" \
  [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $max_core_utilization}]]
if {$utilization > $max_core_utilization} {
  error [format "The netlist no longer fits the frozen outline: %.2f%% of the %.2f x %.2f um core, above %.0f%%" \
    [expr {100 * $utilization}] $core_width $core_height [expr {100 * $max_core_utilization}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs by master and name
set srams [find_srams $block]
set ways [dict get $srams ways]
set tables [dict get $srams tables]
set buffers [dict get $srams buffers]

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc place_sram {inst x y orient {step ""} {offset 0.0}} {
  set x [expr {$step eq "" ? [snap_up $x $::site_width] : [snap_up [expr {$x - $offset}] $step] + $offset}]
  $inst setOrient $orient
  $inst setLocation [dbu [expr {$::core_margin + $x}] ] [dbu [expr {$::core_margin + $y}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-50s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  return [expr {$x + [microns [[$inst getMaster] getWidth]]}]
}

# SRAM steps
# An SRAM's signal pins are M4 stubs 24 nm deep at one edge, 24 nm short of
# its own M4 supply bars. Where an M5 track falls 6 to 8 nm inside that edge,
# the router's vias on it break M4 spacing to the bars. So each group of SRAMs
# starts on the common step of sites and M5 tracks, 0.432 um, and the SRAMs
# after it stand at their channel or abut. Tables and SID ways then have
# their pin edges 4, 12 or 40 nm from the nearest M5 track inside, as they
# routed clean on the first trial. A bank pair starts four sites into the
# step, which puts the tracks 20 nm inside the even bank's edge and 42 nm
# inside the odd bank's, as on pair 3 of that trial (36 nm with the least
# channels).
set sram_step 0.432
set pair_offset 0.216

# Backs of SRAMs
# Each SRAM's M4 obstruction reaches its own edge, so two backs that stand
# one site step apart (20 nm on the first layout) break M4 spacing. A second
# SRAM of a back-to-back pair starts on the next SRAM step that leaves at
# least the M4 spacing, which also keeps its pin edge where the first of each
# group has its own.
set back_gap 0.024

# Macro band
# West to east along the north edge stand the split-horizon pair, the flood
# pair and the rewrite table, then the buffer row on the strip band. Each table
# pair faces its own channel. The rewrite table faces east into a channel that
# it shares with the backs of the first bank pair and the first SID way. Backs
# of SRAMs abut, because a gap under two halos holds no row. SRAM bottoms sit
# on the 2.16 um grid, which leaves at most one grid step free above a flush
# macro, inside its halo.
set band_top [expr {$pin_band_depth + $strip_band_depth}]
set table_width [microns [[[dict get $tables rewrite] getMaster] getWidth]]
set table_height [microns [[[dict get $tables rewrite] getMaster] getHeight]]
set table_y [expr {$core_height - [snap_up $table_height $floorplan_grid]}]
if {$table_y - $macro_halo < $band_top} {
  error "The tables reach into the strip band: bottom at $table_y um, band top at $band_top um"
}

set buffer_width [microns [[[dict get $buffers 0 0] getMaster] getWidth]]
set buffer_height [microns [[[dict get $buffers 0 0] getMaster] getHeight]]
set buffer_y [snap_up [expr {$band_top + $macro_halo}] $floorplan_grid]
set tier_y [snap_up [expr {$buffer_y + $buffer_height + 2 * $macro_halo}] $floorplan_grid]

set way_height [microns [[[lindex $ways 0] getMaster] getHeight]]
set way_y [expr {$core_height - [snap_up $way_height $floorplan_grid]}]
if {$buffer_y + $buffer_height + 2 * $macro_halo > $way_y} {
  error "The buffer row reaches the SID ways: top at [expr {$buffer_y + $buffer_height}] um, ways at $way_y um"
}

# Channels and tiers
# The five tables and the bank pairs of the row share the core's width with
# three table channels and one channel a pair. Where the outline is too narrow,
# the channels first fall back to the least, and then the eastmost bank pairs
# move up into a second tier above the row.
set layout ""
for {set row_pairs 8} {$row_pairs >= 4 && $layout eq ""} {incr row_pairs -1} {
  foreach channels [list [list $table_channel $buffer_channel] [lrepeat 2 $min_pin_channel]] {
    lassign $channels table_gap buffer_gap
    set span [expr {5 * $table_width + 3 * $table_gap + $row_pairs * (2 * $buffer_width + $buffer_gap)
      + (5 + $row_pairs) * $sram_step + (2 + $row_pairs) * $site_width}]
    if {$span <= $core_width} {
      set layout [concat $row_pairs $channels]
      break
    }
  }
}
if {$layout eq ""} {
  error "The SRAMs do not fit the core's $core_width um, even with four bank pairs in a second tier"
}
lassign $layout row_pairs table_channel buffer_channel
set tier_pairs [expr {8 - $row_pairs}]
puts "Channels: tables $table_channel um, SID ways $way_channel um, buffers $buffer_channel um;\
  $tier_pairs of 8 bank pairs in the second tier"

puts "SRAM placement (lower left and upper right, um):"
set x [place_sram [dict get $tables mask_low] 0.0 $table_y MY $sram_step]
set x [place_sram [dict get $tables mask_high] [expr {$x + $table_channel}] $table_y R0 $sram_step]
set mask_east $x
set x [place_sram [dict get $tables flood_low] [expr {$x + $back_gap}] $table_y MY $sram_step]
set x [place_sram [dict get $tables flood_high] [expr {$x + $table_channel}] $table_y R0 $sram_step]
set flood_east $x
set tables_east [place_sram [dict get $tables rewrite] [expr {$x + $back_gap}] $table_y MY $sram_step]
set row_west [snap_up [expr {$tables_east + $table_channel}] $site_width]

# Buffer row, in column order, with the pairs left over in the second tier
# above the eastmost pairs of the row
set columns [lsort -integer [dict keys $buffers]]
set x $row_west
set pair_starts {}
foreach column [lrange $columns 0 [expr {$row_pairs - 1}]] {
  lappend pair_starts $x
  set x [place_sram [dict get $buffers $column 0] [expr {$x + $back_gap}] $buffer_y MY $sram_step $pair_offset]
  set x [place_sram [dict get $buffers $column 1] [expr {$x + $buffer_channel}] $buffer_y R0]
}
set buffers_east $x
set tier_west [expr {$tier_pairs ? [lindex $pair_starts end-[expr {$tier_pairs - 1}]] : $buffers_east}]
set x $tier_west
foreach column [lrange $columns $row_pairs end] {
  set x [place_sram [dict get $buffers $column 0] [expr {$x + $back_gap}] $tier_y MY $sram_step $pair_offset]
  set x [place_sram [dict get $buffers $column 1] [expr {$x + $buffer_channel}] $tier_y R0]
}
set tier_east $x
set tier_top [expr {$tier_pairs ? $tier_y + $buffer_height : $buffer_y + $buffer_height}]
if {$tier_top + $macro_halo > $core_height} {
  error "The second tier of bank pairs reaches the north edge"
}

# SID ways, flush north over the west end of the buffer row as two facing
# pairs, their first back on the rewrite table's channel
set x [place_sram [lindex $ways 0] $row_west $way_y MY $sram_step]
set x [place_sram [lindex $ways 1] [expr {$x + $way_channel}] $way_y R0 $sram_step]
set x [place_sram [lindex $ways 2] [expr {$x + $back_gap}] $way_y MY $sram_step]
set ways_east [place_sram [lindex $ways 3] [expr {$x + $way_channel}] $way_y R0 $sram_step]
if {$tier_pairs && $ways_east + 2 * $macro_halo > $tier_west && $tier_top + 2 * $macro_halo > $way_y} {
  error "The second tier of bank pairs reaches the SID ways"
}

# Arrangement
puts "Macro band widths (um):"
puts [format "  split-horizon pair %.2f, flood pair %.2f, rewrite table and its channel %.2f, %.2f in all" \
  $mask_east [expr {$flood_east - $mask_east}] [expr {$row_west - $flood_east}] $row_west]
puts [format "  buffer row %.2f (%d pairs), second tier %.2f (%d pairs), %.2f of core east of the row" \
  [expr {$buffers_east - $row_west}] $row_pairs [expr {$tier_east - $tier_west}] $tier_pairs \
  [expr {$core_width - $buffers_east}]]
puts [format "  SID ways %.2f, from x %.2f to %.2f, second tier from x %.2f to %.2f" \
  [expr {$ways_east - $row_west}] {*}[lmap x [list $row_west $ways_east $tier_west $tier_east] {expr {$x + $core_margin}}]]
puts "Column heights from the south edge (um):"
puts [format "  table:          bands %.1f, rows %.2f, halo %.1f, table %.2f, edge %.2f" \
  $band_top [expr {$table_y - $macro_halo - $band_top}] $macro_halo $table_height \
  [expr {$core_height - $table_y - $table_height}]]
puts [format "  buffer and way: bands %.1f, gap %.2f, buffer %.2f, rows %.2f between halos, way %.2f, edge %.2f" \
  $band_top [expr {$buffer_y - $band_top}] $buffer_height \
  [expr {$way_y - $buffer_y - $buffer_height - 2 * $macro_halo}] $way_height \
  [expr {$core_height - $way_y - $way_height}]]
if {$tier_pairs} {
  puts [format "  two tiers:      bands %.1f, gap %.2f, buffer %.2f, gap %.2f, buffer %.2f, rows %.2f above the halo" \
    $band_top [expr {$buffer_y - $band_top}] $buffer_height [expr {$tier_y - $buffer_y - $buffer_height}] \
    $buffer_height [expr {$core_height - $tier_top - $macro_halo}]]
}
puts [format "  core height %.2f" $core_height]

source $flow_dir/pins.tcl

# Keep-outs
# Rows are cut back by the halo around every SRAM. The pin and strip bands
# hold no SRAM, which the placement above already ensures.
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 1.0

# Bank pair channels
# Each pair's channel carries about 400 pin wires, which leave it at its south
# mouth into the strip band. On the first routed layout the cells that the
# placer put in the channel and at its mouth left 68 of the 73 router markers
# there. The row pieces inside the channel are taken out, and a soft
# blockage keeps the first placement off its mouth, so that repair buffers
# can still go there.
set mouth_depth 5.4
set channel_blockages 0
set channel_rows 0
dict for {column banks} $buffers {
  set west [[dict get $banks 0] getBBox]
  set east [[dict get $banks 1] getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin]
        && [$box yMin] >= [$west yMin] && [$box yMax] <= [$west yMax]} {
      odb::dbRow_destroy $row
      incr channel_rows
    }
  }
  set mouth [odb::dbBlockage_create $block [expr {[$west xMax] - $halo}] \
    [expr {[$west yMin] - $halo - [dbu $mouth_depth]}] [expr {[$east xMin] + $halo}] [expr {[$west yMin] - $halo}]]
  $mouth setSoft
  incr channel_blockages
}
puts "Bank pair channels: $channel_rows row pieces taken out of $channel_blockages channels,\
  soft blockages [format %.1f $mouth_depth] um deep at their mouths"

# Table pair channels
# Where a revision sets table_mouth_depth, the split-horizon and flood pairs'
# channels get the same soft blockage below their south mouths, where their
# pin wires turn into the rows.
if {[info exists table_mouth_depth]} {
  foreach {west_role east_role} {mask_low mask_high flood_low flood_high} {
    set west [[dict get $tables $west_role] getBBox]
    set east [[dict get $tables $east_role] getBBox]
    set mouth [odb::dbBlockage_create $block [expr {[$west xMax] - $halo}] \
      [expr {[$west yMin] - $halo - [dbu $table_mouth_depth]}] [expr {[$east xMin] + $halo}] [expr {[$west yMin] - $halo}]]
    $mouth setSoft
  }
  puts "Table pair channels: soft blockages [format %.1f $table_mouth_depth] um deep at their mouths"
}

# Taps
# Each row piece gets evenly spaced taps, the first and last at its ends, so a
# short piece beside an SRAM is covered too.
set tap [$db findMaster $tap_master]
set tap_width [$tap getWidth]
set tap_count 0
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_step [[$row getSite] getWidth]
  set span [expr {[$box xMax] - [$box xMin] - $tap_width}]
  if {$span < 0} {
    puts "Warning: row [$row getName] is narrower than a tap"
    continue
  }
  set gaps [expr {int(ceil(double($span) / [dbu $tap_pitch]))}]
  for {set i 0} {$i <= $gaps} {incr i} {
    set offset [expr {$gaps == 0 ? 0 : $i * $span / $gaps}]
    set x [expr {[$box xMin] + ($offset / $site_step) * $site_step}]
    set inst [odb::dbInst_create $block $tap "TAP_${row_index}_$i"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr tap_count
  }
  incr row_index
}
puts "Taps: $tap_count in $row_index row pieces"

# Scan flops
# Each DFFHQN becomes the SDFH of the same drive and flavour, with its clock,
# data and output kept. SE takes scan_en, and SI waits on one tie cell until the
# chains are stitched after global placement. The reset synchronizers' flops
# have an asynchronous reset and no scan twin, so they stay as they are.
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan_en drives nothing in the netlist"
}
set tie_flavour [lindex $vt_tags 0]
set tie_net [odb::dbNet_create $block scan_si_tie]
set tie_cell [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$tie_flavour] scan_si_tie_cell]
[$tie_cell findITerm L] connect $tie_net

set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|ASYNC|DHL|DLL|SDF)} $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en_net
  [$flop findITerm SI] connect $tie_net
  dict incr swapped $master_name
}
$tie_net setDoNotTouch 1
$tie_cell setDoNotTouch 1
puts "Scan flops: [tcl::mathop::+ 0 {*}[dict values $swapped]] swapped ($swapped)"
puts "Flops left as they are: $kept"

source $flow_dir/pdn.tcl

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def

set summary [open $report_dir/1_floorplan.txt w]
puts $summary [format "cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f" $cell_count $cell_area $macro_area]
puts $summary [format "core_um %.2f %.2f\ndie_um %.2f %.2f\nutilization_pct %.2f" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]
puts $summary "taps $tap_count\nscan_flops [tcl::mathop::+ 0 {*}[dict values $swapped]]"
close $summary
