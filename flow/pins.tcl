# Pin order of slider_decap, sourced by the floorplan

# Ports by name
set port_bits {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    set base $name
    set index 0
  }
  dict lappend port_bits $base [list $index $name]
}
set unplaced [dict keys $port_bits]

proc take_ports {bases {low 0} {high -1}} {
  set names {}
  foreach base $bases {
    if {![dict exists $::port_bits $base]} {
      error "No port $base"
    }
    foreach bit [lsort -integer -index 0 [dict get $::port_bits $base]] {
      lassign $bit index name
      if {$index >= $low && ($high < 0 || $index <= $high)} {
        lappend names $name
      }
    }
    if {$low == 0 && $high < 0} {
      set ::unplaced [lsearch -all -inline -not -exact $::unplaced $base]
    }
  }
  return $names
}

proc take_rest {pattern} {
  lsort [lsearch -all -inline -glob $::unplaced $pattern]
}

# South edge, west to east
# Byte lanes interleave ingress and egress, lane 0 at the southwest corner.
# The controls and sideband sit between lanes 31 and 32, and the AHB-Lite
# group with its clock and reset takes the east end.
set lanes [expr {[llength [dict get $port_bits in_data]] / 8}]
set south_west {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    set controls {in_valid in_ready in_sop in_eop in_bytes
      out_valid out_sop out_eop out_bytes out_port out_circuit out_kind out_error out_restart out_credit}
    lappend south_west {*}[take_ports $controls]
  }
  lappend south_west {*}[take_ports in_data [expr {8 * $lane}] [expr {8 * $lane + 7}]]
  lappend south_west {*}[take_ports out_data [expr {8 * $lane}] [expr {8 * $lane + 7}]]
}
set unplaced [lsearch -all -inline -not -regexp $unplaced {^(in|out)_data$}]
set rest [concat [take_rest in_*] [take_rest out_*]]
if {[llength $rest]} {
  error "Ingress or egress ports without a place: $rest"
}

set ahb_order {ahb_hclk ahb_hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst
  ahb_hprot ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata}
set south_east [take_ports $ahb_order]
set unplaced_ahb [take_rest ahb_*]
lappend south_east {*}[take_ports $unplaced_ahb]

# North edge, in the middle
set north [take_ports {scan_in scan_clk scan_mode clk rst_n scan_en scan_out}]

if {[llength $unplaced]} {
  error "Ports without a place: $unplaced"
}

# Positions on the pin layer's tracks inside the core's span
set layer [$tech findLayer $pin_layer]
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x >= [dbu $core_margin] && $x <= [dbu [expr {$core_margin + $core_width}]]} {
    lappend tracks $x
  }
}
set pin_width [microns [$layer getWidth]]
set track_pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]

proc put_pins {names first last y} {
  set count [llength $names]
  set index 0
  foreach name $names {
    set track [expr {$count == 1 ? $first : $first + round(double($index) * ($last - $first) / ($count - 1))}]
    place_pin -pin_name $name -layer $::pin_layer \
      -location [list [microns [lindex $::tracks $track]] $y] -pin_size [list $::pin_width $::pin_depth]
    incr index
  }
}

# Lanes spread evenly from the southwest corner to a little short of the
# AHB-Lite group, which is packed at the least spacing against the east end.
set south_y [expr {$pin_depth / 2}]
set north_y [expr {$die_height - $pin_depth / 2}]
set east_last [expr {[llength $tracks] - 1}]
set east_first [expr {$east_last - $south_pin_tracks * ([llength $south_east] - 1)}]
set west_last [expr {$east_first - 4 * $south_pin_tracks}]
set lane_step [expr {double($west_last) / ([llength $south_west] - 1)}]
if {$lane_step < $south_pin_tracks} {
  error "The south edge has room for a pin every [format %.2f $lane_step] tracks, under the least of $south_pin_tracks"
}
put_pins $south_west 0 $west_last $south_y
put_pins $south_east $east_first $east_last $south_y
set north_first [expr {[llength $tracks] / 2 - $north_pin_tracks * [llength $north] / 2}]
put_pins $north $north_first [expr {$north_first + $north_pin_tracks * ([llength $north] - 1)}] $north_y

puts [format "Pins: %d south, lanes every %.3f um, AHB-Lite every %.3f um from %.2f um; %d north every %.3f um" \
  [expr {[llength $south_west] + [llength $south_east]}] [expr {$lane_step * $track_pitch}] \
  [expr {$south_pin_tracks * $track_pitch}] [microns [lindex $tracks $east_first]] \
  [llength $north] [expr {$north_pin_tracks * $track_pitch}]]
