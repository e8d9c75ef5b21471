# Hold cells of a routed slider_decap database, by chain, class and cause

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
set start_time [clock seconds]

# Inputs
set database [setting_from_env HOLD_DB $build_dir/final.odb]
set out_dir [setting_from_env HOLD_OUT $build_dir/hold]
set scan_file [setting_from_env HOLD_SCAN_CHAINS [file join [file dirname $database] scan_chains.txt]]
foreach file [list $database $scan_file $sdc_file $shift_sdc_file] {
  if {![file exists $file]} {
    error "No such file: $file"
  }
}
file mkdir $out_dir
set report_file $out_dir/hold_classes.txt

# Libraries at both corners
# As at the clock tree, with the flavours of the placed cells. The RVT
# buffers and hold cells are read as well, for the cell comparison at the
# end, and so is the RVT LEF, which the database lacks while no RVT cell is
# placed.
set corners {slow SS fast FF}
set candidate_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_R}

define_corners {*}[dict keys $corners]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}

set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
    dict set flavours [dict get {L LVT R RVT SL SLVT} $tag] 1
  }
}
dict for {corner process} $corners {
  foreach vt {LVT RVT SLVT} {
    set groups [expr {[dict exists $flavours $vt] ? $liberty_groups : ($vt eq "RVT" ? {INVBUF} : {})}]
    foreach group $groups {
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

# Constraints
# Read with the tree in place, as at the clock tree's second reading, so that
# the port budgets count from the mean register arrival. The shift scenes
# come before the shift constraints for the same reason.
set clock_tree_built 1
read_sdc -mode func $sdc_file
set_mode shift
dict for {corner process} $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
read_sdc -mode shift $shift_sdc_file
set_mode func
set scenes {fast shift_fast slow shift_slow}

# Wires, as at routing
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set net_count 0
set guided_count 0
foreach net [$block getNets] {
  incr net_count
  if {[llength [$net getGuides]]} {
    incr guided_count
  }
}
if {$guided_count} {
  estimate_parasitics -global_routing
  set parasitics "estimate_parasitics -global_routing (guides on $guided_count of $net_count nets)"
} else {
  estimate_parasitics -placement
  set parasitics "estimate_parasitics -placement (no global routing guides)"
}

# Hold repairs
# They run with both test inputs free in func mode, so that the SI pins are
# timed on core_clk and fabric_clk too, and so does the analysis. The margin
# is that of the routing stage's repair.
set hold_margin [setting_from_env HOLD_MARGIN 6.0]
set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs

# Hold cells
# Hold repair names its cells hold*. They are BUF cells, and the kit's hold
# buffers (HB*) where the flow lets the repair use them.
proc is_hold {inst} {
  expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

proc cell_group {master} {
  expr {[string match HB* $master] ? "HB" : "BUF"}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc is_iterm {term} {
  string match *dbITerm* $term
}

set hold_count 0
set cell_count 0
set hold_masters {}
set heads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  if {![is_hold $inst]} {
    continue
  }
  incr hold_count
  dict incr hold_masters [regsub {_ASAP7_75t_} [$master getName] { }]
  set net [[$inst findITerm A] getNet]
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "Hold cell [$inst getName] has no driver on [$net getName]"
  }
  if {![is_iterm $driver] || ![is_hold [$driver getInst]]} {
    dict lappend heads $net $inst
  }
}
if {$hold_count == 0} {
  error "No hold cells (hold* instances of BUF or HB cells) in $database"
}
puts "Hold cells: $hold_count of $cell_count cells"

# Chains
# A chain is every hold cell behind one non-hold driver, branches and all.
# Its ends are the other loads of its nets.
set chains {}
dict for {net firsts} $heads {
  set buffers {}
  set ends {}
  set depth 0
  set queue [lmap inst $firsts {list $inst 1}]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item inst level
    dict set buffers [$inst getName] $inst
    set depth [expr {max($depth, $level)}]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend queue [list [$iterm getInst] [expr {$level + 1}]]
      } else {
        lappend ends $iterm
      }
    }
    lappend ends {*}[$out getBTerms]
  }
  lappend chains [dict create root [net_driver $net] firsts $firsts buffers $buffers ends $ends depth $depth]
}
set chained [tcl::mathop::+ {*}[lmap chain $chains {dict size [dict get $chain buffers]}]]
if {$chained != $hold_count} {
  error "Chains hold $chained hold cells, but there are $hold_count"
}

# Scan flops and chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  error "No scan flops (SDFH*) in $database"
}

set scan_before {}
set scan_domain {}
set channel [open $scan_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain\s+(\d+)\s+(\S+)} $line -> index domain]} {
    set previous ""
  } elseif {[regexp {^(\d+)\s+(\S+)\s+[01]} $line -> position name]} {
    dict set scan_domain $name $domain
    if {$previous ne ""} {
      dict set scan_before $name $previous
    }
    set previous $name
  } elseif {[string trim $line] ne "" && ![string match #* $line]} {
    close $channel
    error "Unparsed line in $scan_file: $line"
  }
}
close $channel
if {[dict size $scan_domain] == 0} {
  error "No scan flops listed in $scan_file"
}

# Mean and median
proc mean {values} {
  if {![llength $values]} {
    error "Mean of no values"
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc median {values} {
  if {![llength $values]} {
    error "Median of no values"
  }
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}
}

# Worst hold path through a chain
proc worst_path {through scene} {
  set worst ""
  foreach path [find_timing_paths -through $through -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Registers and their clocks, in func mode
proc register_clocks {instance} {
  set names {}
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
      }
    }
  }
  lsort -unique $names
}

proc is_register_pin {pin} {
  expr {![get_property $pin is_port] && [llength [register_clocks [get_property $pin instance]]]}
}

proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "[get_full_name $instance] has no register clock pin"
}

# Early and late arrival of the rising edge of a clock at a pin
proc clock_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "No arrival of $clock at [get_full_name $pin] in $scene"
  }
  list $early $late
}

# A path's figures, in ps. The chain delay runs from the chain's driver pin
# to the pin behind its last buffer, and its cells are the buffers on the
# path.
proc path_record {path chain} {
  set buffers [dict get $chain buffers]
  set points [get_property $path points]
  set first -1
  set last -1
  set cells 0.0
  set index 0
  foreach point $points {
    if {[regexp {^([^/]+)/(A|Y)$} [get_full_name [get_property $point pin]] -> name port] && [dict exists $buffers $name]} {
      if {$first < 0} {
        set first $index
      }
      set last $index
      if {$port eq "Y"} {
        set cells [expr {$cells + [get_property $point arrival] - [get_property [lindex $points $index-1] arrival]}]
      }
    }
    incr index
  }
  if {$first < 1 || $last >= [llength $points] - 1} {
    error "The path from [get_full_name [get_property [lindex $points 0] pin]] does not cross its chain"
  }
  dict create slack [get_property $path slack] \
    delay [expr {[get_property [lindex $points $last+1] arrival] - [get_property [lindex $points $first-1] arrival]}] \
    cells $cells stages [expr {($last - $first + 1) / 2}] \
    start [get_property $path startpoint] end [get_property $path endpoint] \
    start_arrival [get_property [lindex $points 0] arrival] end_arrival [get_property [lindex $points end] arrival] \
    start_clock [get_name [get_property $path startpoint_clock]] end_clock [get_name [get_property $path endpoint_clock]] \
    clock_pin [get_property $path endpoint_clock_pin] margin [sta::time_sta_ui [$path margin]] \
    crpr [sta::time_sta_ui [$path crpr]] capture [sta::time_sta_ui [$path target_clk_delay]]
}

# Timing of every chain
set index 0
foreach chain $chains {
  set through [lmap inst [dict get $chain firsts] {get_pins "[$inst getName]/A"}]
  set timing {}
  foreach scene $scenes {
    set path [worst_path $through $scene]
    if {$path ne ""} {
      dict set timing $scene [path_record $path $chain]
    }
  }
  dict set chain timing $timing
  lset chains $index $chain
  incr index
}
puts "Chains timed after [expr {[clock seconds] - $start_time}] s"

# Classes
# A chain takes the class of its worst path over the four scenes, the
# first below that fits.
set classes {si sram output input crossing register other}
set class_names {
  si       "scan SI link"
  sram     "SRAM input"
  output   "output port"
  input    "input-port path"
  crossing "clock-domain crossing"
  register "register to register"
  other    "other"
}

proc worst_scene {timing} {
  set worst ""
  foreach scene $::scenes {
    if {[dict exists $timing $scene] && ($worst eq "" || [dict get $timing $scene slack] < [dict get $timing $worst slack])} {
      set worst $scene
    }
  }
  return $worst
}

proc classify {chain} {
  set scene [worst_scene [dict get $chain timing]]
  if {$scene eq ""} {
    return other
  }
  set record [dict get $chain timing $scene]
  set start [dict get $record start]
  set end [dict get $record end]
  set root [dict get $chain root]
  if {[get_property $end is_port]} {
    if {[get_property $end direction] eq "output"} {
      return output
    }
  } else {
    set end_cell [get_property [get_property $end instance] ref_name]
    if {[string match SDFH* $end_cell] && [get_name [get_property $end liberty_port]] eq "SI"
        && [is_iterm $root] && [[$root getMTerm] getName] eq "QN" && [is_register_pin $start]} {
      return si
    }
    if {[string match fake* $end_cell]} {
      return sram
    }
  }
  if {[get_property $start is_port] || ![is_iterm $root]} {
    return input
  }
  if {![is_register_pin $start] || ![is_register_pin $end]} {
    return other
  }
  if {[register_clocks [get_property $start instance]] ne [register_clocks [get_property $end instance]]} {
    return crossing
  }
  return register
}

set index 0
foreach chain $chains {
  dict set chain class [classify $chain]
  set kinds {}
  foreach end [dict get $chain ends] {
    if {[is_iterm $end]} {
      dict set kinds [regsub {x[0-9p]+.*} [[[$end getInst] getMaster] getName] {}]/[regsub {\[.*} [[$end getMTerm] getName] {}] 1
    } else {
      dict set kinds port 1
    }
  }
  dict set chain mixed [expr {[dict size $kinds] > 1}]
  lset chains $index $chain
  incr index
}

foreach class $classes {
  set members [lmap chain $chains {expr {[dict get $chain class] eq $class ? $chain : [continue]}}]
  dict set class_chains $class $members
  set timed [llength [lmap chain $members {expr {[dict size [dict get $chain timing]] ? 1 : [continue]}}]]
  if {[llength $members] && $timed == 0} {
    error "No chain of the class [dict get $class_names $class] could be timed"
  }
  dict set untimed $class [expr {[llength $members] - $timed}]
}

proc odb_instance {instance} {
  set name [get_full_name $instance]
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "No instance $name in the database"
}

# Clock figures of a register-to-register path
# skew: capture clock less launch clock, each midway between early and late.
# derate: what the check adds to that, with the late capture and early launch
# arrivals less the reconvergence credit. The two make the check skew.
proc check_figures {record scene} {
  set launch_pin [clock_pin [get_property [dict get $record start] instance]]
  lassign [clock_arrival $launch_pin $scene [dict get $record start_clock]] launch_early launch_late
  lassign [clock_arrival [dict get $record clock_pin] $scene [dict get $record end_clock]] capture_early capture_late
  set skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2}]
  set check_skew [expr {[dict get $record capture] + [dict get $record crpr] - $launch_early}]
  set delay [dict get $record delay]
  dict create skew $skew derate [expr {$check_skew - $skew}] check_skew $check_skew \
    clock_to_q [expr {[dict get $record start_arrival] - $launch_early}] \
    logic [expr {[dict get $record end_arrival] - [dict get $record start_arrival] - $delay}] \
    cells [dict get $record cells] wires [expr {$delay - [dict get $record cells]}] delay $delay \
    hold [dict get $record margin] slack [dict get $record slack] bare [bare_slack $record]
}

# Slack without the chain, estimated as the slack now less the chain delay
proc bare_slack {record} {
  expr {[dict get $record slack] - [dict get $record delay]}
}

# Hold cells compared in place
# The hold cell of one-cell SI links, a hundred of them spread over the
# block, is swapped for each candidate in turn and back, and its delay read
# at both corners on its worst hold path in func mode. The placed cell may
# be of any hold master.
proc buffer_delay {name scene} {
  set path [worst_path [get_pins $name/A] $scene]
  if {$path eq ""} {
    error "No hold path through $name in $scene"
  }
  set arrivals {}
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}
}

set singles {}
foreach chain [dict get $class_chains si] {
  if {[dict size [dict get $chain buffers]] == 1} {
    lappend singles [dict keys [dict get $chain buffers]]
  }
}
if {![llength $singles]} {
  error "No SI link with exactly one hold cell to compare hold cells on"
}
set step [expr {max(1, [llength $singles] / 100)}]
set samples {}
for {set index 0} {$index < [llength $singles] && [llength $samples] < 100} {incr index $step} {
  lappend samples [lindex $singles $index]
}
set sample_delays {}
set sample_masters {}
foreach name $samples {
  set original [[[$block findInst $name] getMaster] getName]
  dict incr sample_masters [regsub {_ASAP7_75t_} $original { }]
  foreach candidate $candidate_cells {
    if {![replace_cell $name $candidate]} {
      error "Could not swap $name to $candidate"
    }
    dict lappend sample_delays $candidate,FF [buffer_delay $name fast]
    dict lappend sample_delays $candidate,SS [buffer_delay $name slow]
  }
  if {![replace_cell $name $original]} {
    error "Could not swap $name back to $original"
  }
}
set cell_delay {}
foreach candidate $candidate_cells {
  dict set cell_delay $candidate [dict create FF [mean [dict get $sample_delays $candidate,FF]] \
    SS [mean [dict get $sample_delays $candidate,SS]]]
}
puts "Hold cells compared on [llength $samples] links after [expr {[clock seconds] - $start_time}] s"

# Buffers a chain would take
# For each scene, the shortfall of its slack without the chain against the
# margin, less a credit, over the delay per buffer: that of the chain's own
# buffers on its path, or a candidate's mean at the scene's corner.
proc buffers_needed {chain margin {cell ""} {credits {}}} {
  set count 0
  dict for {scene record} [dict get $chain timing] {
    set credit [expr {[dict exists $credits $scene] ? [dict get $credits $scene] : 0.0}]
    set short [expr {$margin - [bare_slack $record] - $credit}]
    if {$short <= 0} {
      continue
    }
    if {$cell eq ""} {
      set delay [expr {[dict get $record delay] / [dict get $record stages]}]
    } else {
      set delay [dict get $::cell_delay $cell [expr {[string match *fast $scene] ? "FF" : "SS"}]]
    }
    set count [expr {max($count, int(ceil($short / $delay)))}]
  }
  return $count
}

# Sum of a script over the chains of a class
proc class_sum {class script} {
  set lambda [list chain $script]
  set total 0
  foreach chain [dict get $::class_chains $class] {
    incr total [apply $lambda $chain]
  }
  return $total
}

# Tables
proc bin_counts {values edges} {
  set counts [lrepeat [expr {[llength $edges] + 1}] 0]
  foreach value $values {
    set bin 0
    foreach edge $edges {
      if {$value < $edge} {
        break
      }
      incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  return $counts
}

# A row: the first column left-aligned, the others right-aligned
proc row {first_width width values} {
  set line [format "%-*s" $first_width [lindex $values 0]]
  foreach value [lrange $values 1 end] {
    append line [format " %*s" $width $value]
  }
  string trimright $line
}

proc heading {channel title} {
  puts $channel ""
  puts $channel ""
  puts $channel $title
  puts $channel [string repeat - [string length $title]]
}

proc binned_table {channel title labels edges groups {first_width 24} {width 8}} {
  puts $channel ""
  puts $channel $title
  puts $channel [row $first_width $width [concat {""} $labels total]]
  foreach {name values} $groups {
    puts $channel [row $first_width $width [concat [list $name] [bin_counts $values $edges] [llength $values]]]
  }
}

proc fixed {value} {
  format %.1f $value
}

proc display_name {name} {
  string map {\\ {}} $name
}

# Hold cells by class and master
# The four HB masters and the BUF sizes that hold repair has placed so far
# have a column each, so that reports of different layouts line up. Any
# other master gets one as well.
set master_columns {{HB1xp67 L} {HB2xp67 L} {HB3xp67 L} {HB4xp67 L} {BUFx2 L} {BUFx3 L} {BUFx4 L}}
foreach master [lsort [dict keys $hold_masters]] {
  if {$master ni $master_columns} {
    lappend master_columns $master
  }
}
set class_masters {}
foreach class $classes {
  set counts [dict create {*}[concat {*}[lmap master $master_columns {list $master 0}]]]
  foreach chain [dict get $class_chains $class] {
    dict for {name inst} [dict get $chain buffers] {
      dict incr counts [regsub {_ASAP7_75t_} [[$inst getMaster] getName] { }]
    }
  }
  dict set class_masters $class $counts
}
set placed_masters [lmap master $master_columns {
  expr {[dict exists $hold_masters $master] ? "[dict get $hold_masters $master] $master" : [continue]}
}]

set out [open $report_file w]
puts $out "Hold buffers of slider_decap"
puts $out ""

# Summary
set group_counts {HB 0 BUF 0}
set group_masters {HB {} BUF {}}
foreach master $master_columns {
  if {[dict exists $hold_masters $master]} {
    set count [dict get $hold_masters $master]
    dict incr group_counts [cell_group $master] $count
    dict lappend group_masters [cell_group $master] "$master $count"
  }
}
set class_counts [lmap class $classes {
  string cat [dict get $class_names $class] " " [class_sum $class {dict size [dict get $chain buffers]}]
}]
puts $out "Summary"
puts $out [format "%-16s%d in %d chains, among %d standard cells" "hold cells" $hold_count [llength $chains] $cell_count]
puts $out [format "%-16s%s," "by class" [join [lrange $class_counts 0 3] ", "]]
puts $out [format "%-16s%s" "" [join [lrange $class_counts 4 end] ", "]]
foreach group {HB BUF} {
  set masters [dict get $group_masters $group]
  puts $out [format "%-16s%d%s" "$group cells" [dict get $group_counts $group] \
    [expr {[llength $masters] ? " ([join $masters {, }])" : ""}]]
}
puts $out ""
puts $out "Database: [file normalize $database]"
puts $out "Scan chains: [file normalize $scan_file]"
puts $out "Parasitics: $parasitics"
puts $out "Scenes: fast and slow in func mode with scan_en and scan_mode free, as the hold repairs ran,"
puts $out "and shift_fast and shift_slow in shift mode. FF is the fast corner and SS the slow one."
puts $out "Times are in ps. The repairs aimed at a hold slack of $hold_margin ps on top of the constraints'"
puts $out "hold uncertainty."

# Chains by class
heading $out "1. Chains by class"
puts $out [format "%d hold cells (%s) in %d chains, among %d standard cells (fillers and taps not counted)." \
  $hold_count [join $placed_masters ", "] [llength $chains] $cell_count]
puts $out "Each chain is classed by its worst hold path over the four scenes."
puts $out ""
puts $out [row 24 8 {class chains buffers HB BUF mixed FF SS func< shift< untimed}]
set totals [lrepeat 10 0]
foreach class $classes {
  set cell_groups {HB 0 BUF 0}
  dict for {master count} [dict get $class_masters $class] {
    dict incr cell_groups [cell_group $master] $count
  }
  set counts {mixed 0 FF 0 SS 0 func 0 shift 0}
  foreach chain [dict get $class_chains $class] {
    dict incr counts mixed [dict get $chain mixed]
    set timing [dict get $chain timing]
    set scene [worst_scene $timing]
    if {$scene eq ""} {
      continue
    }
    dict incr counts [expr {[string match *fast $scene] ? "FF" : "SS"}]
    set corner [regsub {^shift_} $scene {}]
    set func [expr {[dict exists $timing $corner] ? [dict get $timing $corner slack] : 1e9}]
    set shift [expr {[dict exists $timing shift_$corner] ? [dict get $timing shift_$corner slack] : 1e9}]
    if {$func < $shift - 1.0} {
      dict incr counts func
    } elseif {$shift < $func - 1.0} {
      dict incr counts shift
    }
  }
  set values [list [llength [dict get $class_chains $class]] [tcl::mathop::+ {*}[dict values $cell_groups]] \
    {*}[dict values $cell_groups] {*}[dict values $counts] [dict get $untimed $class]]
  puts $out [row 24 8 [concat [list [dict get $class_names $class]] $values]]
  set totals [lmap total $totals value $values {expr {$total + $value}}]
}
puts $out [row 24 8 [concat total $totals]]
puts $out ""
puts $out "HB, BUF: hold cells of the kit's hold buffers (HB*) and of BUF cells. mixed: chains whose"
puts $out "ends are pins of more than one kind. FF, SS: the corner of the worst path. func<, shift<:"
puts $out "chains whose worst path is over 1 ps worse in that mode than in the other at the same corner."
puts $out "untimed: chains with no hold path in any scene."

puts $out ""
puts $out "Hold cells by master"
puts $out [row 24 9 [concat class $master_columns total]]
set totals [lrepeat [expr {[llength $master_columns] + 1}] 0]
foreach class $classes {
  set values [dict values [dict get $class_masters $class]]
  lappend values [tcl::mathop::+ {*}$values]
  puts $out [row 24 9 [concat [list [dict get $class_names $class]] $values]]
  set totals [lmap total $totals value $values {expr {$total + $value}}]
}
puts $out [row 24 9 [concat total $totals]]

# Length, delay and slack of the chains
# The chain delay and the make-up are taken at FF, on the worst path of
# the mode that is worse there.
proc ff_scene {chain} {
  set timing [dict get $chain timing]
  set worse ""
  foreach scene {fast shift_fast} {
    if {[dict exists $timing $scene] && ($worse eq "" || [dict get $timing $scene slack] < [dict get $timing $worse slack])} {
      set worse $scene
    }
  }
  return $worse
}

heading $out "2. Chain length, delay and slack by class"
set groups {}
foreach class $classes {
  lappend groups [dict get $class_names $class] [lmap chain [dict get $class_chains $class] {dict get $chain depth}]
}
binned_table $out "Chains by buffers on the longest branch" {1 2 3 4 5+} {2 3 4 5} $groups

set groups {}
foreach class $classes {
  set delays {}
  foreach chain [dict get $class_chains $class] {
    set scene [ff_scene $chain]
    if {$scene ne ""} {
      lappend delays [dict get $chain timing $scene delay]
    }
  }
  lappend groups [dict get $class_names $class] $delays
}
binned_table $out "Chains by delay at FF, buffers and wires from the driver pin to the end pin" \
  {0-10 10-20 20-30 30-50 50+} {10 20 30 50} $groups

set groups {}
foreach class $classes {
  set slacks {}
  foreach chain [dict get $class_chains $class] {
    set scene [worst_scene [dict get $chain timing]]
    if {$scene ne ""} {
      lappend slacks [dict get $chain timing $scene slack]
    }
  }
  lappend groups [dict get $class_names $class] $slacks
}
binned_table $out "Chains by hold slack now, worst scene" {<0 0-15 15-20 20-30 30-50 50+} {0 15 20 30 50} $groups

set groups {}
foreach class $classes {
  set slacks {}
  foreach chain [dict get $class_chains $class] {
    set timing [dict get $chain timing]
    if {[dict size $timing]} {
      lappend slacks [tcl::mathfunc::min {*}[lmap {scene record} $timing {bare_slack $record}]]
    }
  }
  lappend groups [dict get $class_names $class] $slacks
}
binned_table $out "Chains by hold slack without the chain (slack now less chain delay), worst scene" \
  {<-30 -30-20 -20-10 -10-0 0-15 15+} {-30 -20 -10 0 15} $groups

# Make-up of the worst path at FF
# Register-launched classes only. The uncertainty column is what is left
# over, so it checks the sum.
set makeup_keys {clock_to_q logic cells wires skew derate hold slack bare}
set makeup {}
foreach class {si sram crossing register} {
  foreach chain [dict get $class_chains $class] {
    set scene [ff_scene $chain]
    if {$scene eq ""} {
      continue
    }
    set figures [check_figures [dict get $chain timing $scene] $scene]
    dict lappend makeup $class $figures
  }
}

proc makeup_row {name rows} {
  if {![llength $rows]} {
    return [row 24 7 [list $name 0]]
  }
  set means {}
  foreach key $::makeup_keys {
    dict set means $key [mean [lmap figures $rows {dict get $figures $key}]]
  }
  set rest [expr {[dict get $means clock_to_q] + [dict get $means logic] + [dict get $means cells] + [dict get $means wires] \
    - [dict get $means skew] - [dict get $means derate] - [dict get $means hold] - [dict get $means slack]}]
  row 24 7 [list $name [llength $rows] {*}[lmap key {clock_to_q logic cells wires skew derate} {fixed [dict get $means $key]}] \
    [fixed $rest] {*}[lmap key {hold slack bare} {fixed [dict get $means $key]}]]
}

puts $out ""
puts $out "Mean make-up of the worst hold path at FF:"
puts $out "slack = clock to Q + logic + chain cells + chain wires - skew - derate - uncertainty - hold"
puts $out [row 24 7 {class paths clk-Q logic cells wires skew derate uncert hold slack w/o}]
foreach class {si sram crossing register} {
  if {[dict exists $makeup $class]} {
    puts $out [makeup_row [dict get $class_names $class] [dict get $makeup $class]]
  }
}
puts $out ""
puts $out "logic: data path outside the chain. skew: capture clock less launch clock, midway between"
puts $out "early and late. derate: the late capture and early launch arrivals against midway, less"
puts $out "the reconvergence credit. w/o: slack without the chain."

# Scan SI links
heading $out "3. Scan SI links"
set links {}
foreach chain [dict get $class_chains si] {
  set timing [dict get $chain timing]
  set launch [[dict get $chain root] getInst]
  foreach scene {fast shift_fast} {
    if {![dict exists $timing $scene]} {
      error "The SI link from [$launch getName] has no hold path in $scene"
    }
  }
  set capture [odb_instance [get_property [dict get $timing fast end] instance]]
  set name [$capture getName]
  set launch_box [$launch getBBox]
  set capture_box [$capture getBBox]
  set link [dict create chain $chain \
    leaf [expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet] ? "one" : "two"}] \
    distance [expr {(abs([$launch_box xCenter] - [$capture_box xCenter]) + abs([$launch_box yCenter] - [$capture_box yCenter])) / double($dbu)}] \
    domain [expr {[dict exists $scan_domain $name] ? [dict get $scan_domain $name] : "unlisted"}] \
    listed [expr {[dict exists $scan_before $name] && [dict get $scan_before $name] eq [$launch getName]}]]
  foreach scene {fast shift_fast} {
    dict set link $scene [check_figures [dict get $timing $scene] $scene]
  }
  lappend links $link
}

proc link_values {scene key {leaf ""}} {
  set values {}
  foreach link $::links {
    if {$leaf eq "" || [dict get $link leaf] eq $leaf} {
      lappend values [dict get $link $scene $key]
    }
  }
  return $values
}

set domains {}
set listed 0
set one_leaf 0
set mode_gap 0.0
foreach link $links {
  dict incr domains [dict get $link domain]
  incr listed [dict get $link listed]
  incr one_leaf [expr {[dict get $link leaf] eq "one"}]
  set mode_gap [expr {max($mode_gap, abs([dict get $link fast check_skew] - [dict get $link shift_fast check_skew]))}]
}
set link_buffers [class_sum si {dict size [dict get $chain buffers]}]
puts $out [format "%d of the %d links between scan flops (%d flops) have a chain, with %d buffers." \
  [llength $links] [dict size $scan_before] $scan_flops $link_buffers]
puts $out [format "Scan domains of their capture flops: %s. %d links join a flop to its predecessor" \
  [join [lmap {domain count} [lsort -stride 2 $domains] {string cat "$domain $count"}] ", "] $listed]
puts $out [format "in the scan chain list, %d do not. %d have both flops on one clock-tree leaf net, %d on two." \
  [expr {[llength $links] - $listed}] $one_leaf [expr {[llength $links] - $one_leaf}]]
puts $out [format "The tables are at FF in func mode. The check skew in shift_fast differs from it by at most %.1f ps." $mode_gap]

set skew_labels {<-10 -10-0 0-10 10-20 20-30 30-50 50+}
set skew_edges {-10 0 10 20 30 50}
set leaf_groups [list "one leaf" [link_values fast skew one] "two leaves" [link_values fast skew two]]
binned_table $out "Skew, capture clock less launch clock, midway arrivals" $skew_labels $skew_edges $leaf_groups
set leaf_groups [list "one leaf" [link_values fast check_skew one] "two leaves" [link_values fast check_skew two]]
binned_table $out "Check skew, with derates and reconvergence credit" $skew_labels $skew_edges $leaf_groups
binned_table $out "Launch clock to QN" {<25 25-30 30-35 35-40 40+} {25 30 35 40} \
  [list "all links" [link_values fast clock_to_q]]
binned_table $out "Library hold time at SI" {<0 0-5 5-10 10-15 15+} {0 5 10 15} [list "all links" [link_values fast hold]]
set groups {}
foreach {name leaf} {"one leaf" one "two leaves" two "all links" ""} {
  lappend groups $name [lmap link $links {expr {$leaf eq "" || [dict get $link leaf] eq $leaf ? [dict get $link distance] : [continue]}}]
}
binned_table $out "Distance between the two flops (um, Manhattan)" {<5 5-10 10-20 20-50 50+} {5 10 20 50} $groups

puts $out ""
puts $out "Mean make-up of the worst hold path at FF by leaf:"
puts $out [row 24 7 {"" paths clk-Q logic cells wires skew derate uncert hold slack w/o}]
foreach {name leaf} {"one leaf" one "two leaves" two} {
  puts $out [makeup_row $name [lmap link $links {expr {[dict get $link leaf] eq $leaf ? [dict get $link fast] : [continue]}}]]
}

# Need of a buffer by mode
# A link needs a hold buffer in a mode where its slack without the chain is
# under 0, and one for the margin alone where it is between 0 and the margin.
proc need {slack} {
  expr {$slack < 0 ? "under 0" : ($slack < $::hold_margin ? "0 to margin" : "margin met")}
}
set needs {"under 0" "0 to margin" "margin met"}
set crossed {}
foreach need_func $needs {
  foreach need_shift $needs {
    dict set crossed $need_func,$need_shift 0
  }
}
foreach link $links {
  dict incr crossed [need [dict get $link fast bare]],[need [dict get $link shift_fast bare]]
}
puts $out ""
puts $out "Links by slack without the chain at FF, func mode with scan_en free (rows) against shift mode (columns):"
puts $out [row 24 12 [concat {""} $needs total]]
foreach need_func $needs {
  set counts [lmap need_shift $needs {dict get $crossed $need_func,$need_shift}]
  puts $out [row 24 12 [concat [list $need_func] $counts [tcl::mathop::+ {*}$counts]]]
}
set counts [lmap need_shift $needs {tcl::mathop::+ {*}[lmap need_func $needs {dict get $crossed $need_func,$need_shift}]}]
puts $out [row 24 12 [concat total $counts [llength $links]]]

# What would cut the links
set one_leaf_check [expr {$one_leaf ? [median [link_values fast check_skew one]] : 0.0}]
set estimates {now 0 shift 0 leaf 0 skew 0 derate 0}
foreach link $links {
  set chain [dict get $link chain]
  dict incr estimates now [buffers_needed $chain $hold_margin]
  set shift_only $chain
  dict set shift_only timing [dict filter [dict get $chain timing] key shift_*]
  dict incr estimates shift [buffers_needed $shift_only $hold_margin]
  foreach {what key} {leaf check_skew skew skew derate derate} {
    set credits {}
    foreach scene {fast shift_fast} {
      set value [dict get $link $scene $key]
      if {$what eq "leaf"} {
        set value [expr {[dict get $link leaf] eq "two" ? $value - $one_leaf_check : 0.0}]
      }
      dict set credits $scene [expr {max(0.0, $value)}]
    }
    dict incr estimates $what [buffers_needed $chain $hold_margin "" $credits]
  }
}
puts $out ""
puts $out [format "Buffers the links would take at the %.0f ps margin, with their own buffers' delay:" $hold_margin]
puts $out [row 64 8 [list "as timed now (placed: $link_buffers)" [dict get $estimates now]]]
puts $out [row 64 8 [list "timed in shift mode alone" [dict get $estimates shift]]]
puts $out [row 64 8 [list [format "two-leaf links at the one-leaf median check skew (%.1f ps)" $one_leaf_check] [dict get $estimates leaf]]]
puts $out [row 64 8 [list "no positive skew (midway)" [dict get $estimates skew]]]
puts $out [row 64 8 [list "no derate on the clock paths" [dict get $estimates derate]]]
puts $out "These are estimates at FF; a chain whose worst scene is at SS keeps its SS shortfall."

# SRAM inputs
# offset: the SRAM clock pin's arrival less the mean arrival at the registers
# that launch into its chains, midway between early and late, at FF.
heading $out "4. SRAM inputs"
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] [dict create master [[$inst getMaster] getName] chains 0 buffers 0 pins {} \
      delays {} holds {} skews {} check_skews {}]
  }
}
set sram_estimates {now 0 offset 0 check 0}
foreach chain [dict get $class_chains sram] {
  set scene [ff_scene $chain]
  if {$scene eq ""} {
    set scene [worst_scene [dict get $chain timing]]
  }
  set record [dict get $chain timing $scene]
  set name [[odb_instance [get_property [dict get $record end] instance]] getName]
  if {![dict exists $srams $name]} {
    error "An SRAM chain ends at $name, which is no SRAM"
  }
  set sram [dict get $srams $name]
  dict incr sram chains
  dict incr sram buffers [dict size [dict get $chain buffers]]
  dict set sram pins [regsub {\[.*} [get_name [get_property [dict get $record end] liberty_port]] {}] 1
  dict lappend sram delays [dict get $record delay]
  dict lappend sram holds [dict get $record margin]
  set offsets {}
  set checks {}
  if {[is_register_pin [dict get $record start]]} {
    set figures [check_figures $record $scene]
    dict lappend sram skews [dict get $figures skew]
    dict lappend sram check_skews [dict get $figures check_skew]
    dict for {timed timed_record} [dict get $chain timing] {
      set figures [check_figures $timed_record $timed]
      dict set offsets $timed [expr {max(0.0, [dict get $figures skew])}]
      dict set checks $timed [expr {max(0.0, [dict get $figures check_skew])}]
    }
  }
  dict incr sram_estimates now [buffers_needed $chain $hold_margin]
  dict incr sram_estimates offset [buffers_needed $chain $hold_margin "" $offsets]
  dict incr sram_estimates check [buffers_needed $chain $hold_margin "" $checks]
  dict set srams $name $sram
}
puts $out "[row 44 10 {sram kind chains buffers delay hold offset "chk skew"}]  pins"
set sram_buffers 0
dict for {name sram} [lsort -stride 2 $srams] {
  set kind [string map {fakeram_ ram fakeregfile_ rf} [dict get $sram master]]
  set values [list [display_name $name] $kind [dict get $sram chains] [dict get $sram buffers]]
  incr sram_buffers [dict get $sram buffers]
  foreach key {delays holds skews check_skews} {
    lappend values [expr {[llength [dict get $sram $key]] ? [fixed [mean [dict get $sram $key]]] : "-"}]
  }
  puts $out "[row 44 10 $values]  [join [dict keys [dict get $sram pins]] {, }]"
}
puts $out ""
puts $out "delay: mean chain delay at FF. hold: mean library hold time at the pins. offset: SRAM clock"
puts $out "less the launching registers' clock, midway arrivals at FF. chk skew: the same with the"
puts $out "derates and the reconvergence credit, as the check sees it."
puts $out ""
puts $out [format "Buffers the SRAM chains would take at the %.0f ps margin, with their own buffers' delay:" $hold_margin]
puts $out [row 64 8 [list "as timed now (placed: $sram_buffers)" [dict get $sram_estimates now]]]
puts $out [row 64 8 [list "each SRAM clock no later than its launching registers" [dict get $sram_estimates offset]]]
puts $out [row 64 8 [list "no check skew at the SRAM clock pins" [dict get $sram_estimates check]]]

# Clock paths at SS
# The capture clock path of a hold check at a register of typical latency,
# the one nearest the mean arrival of its clock, and at one SRAM of each
# kind. Each cell shows the wire delay into it and its own delay.
heading $out "5. Clock paths at SS"

proc typical_register {clock scene} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if {[regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
      lassign [clock_arrival $pin $scene $clock] early late
      lappend arrivals [list $cell [expr {($early + $late) / 2}]]
    }
  }
  if {![llength $arrivals]} {
    error "No register on $clock"
  }
  set average [mean [lmap item $arrivals {lindex $item 1}]]
  lindex [lsort -real -index 1 [lmap item $arrivals {list [lindex $item 0] [expr {abs([lindex $item 1] - $average)}]}]] 0 0
}

proc clock_path_table {channel title instance scene} {
  set inputs [get_pins -of_objects $instance -filter "direction == input"]
  set paths [find_timing_paths -to $inputs -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "No hold path to [get_full_name $instance] in $scene"
  }
  set end [get_property [lindex $paths 0] endpoint]
  with_output_to_variable text {
    report_checks -to $end -path_delay min -scenes $scene -format full_clock_expanded -fields {input_pin} -digits 2 -no_line_splits
  }
  set lines [split $text "\n"]
  set first [lsearch -glob $lines "*data arrival time*"]
  if {$first < 0} {
    error "No path report to [get_full_name $end] in $scene"
  }
  puts $channel ""
  puts $channel "$title ([get_full_name $end], $scene)"
  puts $channel [row 58 9 {instance master wire cell arrival}]
  set wire ""
  foreach line [lrange $lines $first+1 end] {
    if {[regexp {clock uncertainty|library hold|data required} $line]} {
      break
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay arrival pin cell]} {
      continue
    }
    if {$cell eq "in"} {
      puts $channel [row 58 9 [list $pin port - $delay $arrival]]
    } elseif {$wire eq ""} {
      set wire $delay
      set input $pin
      set input_arrival $arrival
      set input_cell $cell
    } elseif {[file dirname $pin] eq [file dirname $input]} {
      puts $channel [row 58 9 [list [file dirname $pin] [regsub {_ASAP7_75t_} $cell { }] $wire $delay $arrival]]
      set wire ""
    } else {
      error "Unexpected line in the clock path to [get_full_name $end]: $line"
    }
  }
  if {$wire eq ""} {
    error "The clock path to [get_full_name $end] ends at no pin"
  }
  puts $channel [row 58 9 [list $input [regsub {_ASAP7_75t_} $input_cell { }] $wire - $input_arrival]]
}

set core_register [typical_register core_clk slow]
set fabric_register [typical_register fabric_clk slow]
clock_path_table $out "clk to a typical core_clk register" $core_register slow
set kinds {}
dict for {name sram} [lsort -stride 2 $srams] {
  if {![dict exists $kinds [dict get $sram master]]} {
    dict set kinds [dict get $sram master] $name
    clock_path_table $out "clk to a [dict get $sram master]" [get_cells $name] slow
  }
}
clock_path_table $out "scan_clk to the same core register in shift mode" $core_register shift_slow
clock_path_table $out "ahb_hclk to a typical fabric_clk register" $fabric_register slow
clock_path_table $out "scan_clk to the same fabric register in shift mode" $fabric_register shift_slow

# Input ports and crossings
# For a port the launch is the port's arrival, which its budget counts from
# the mean register arrival with no reconvergence credit.
heading $out "6. Input ports and clock-domain crossings"
set port_groups {}
foreach chain [dict get $class_chains input] {
  set scene [worst_scene [dict get $chain timing]]
  if {$scene eq ""} {
    continue
  }
  set record [dict get $chain timing $scene]
  set key "[regsub {\[.*} [get_full_name [dict get $record start]] {}] $scene"
  dict lappend port_groups $key [list [dict size [dict get $chain buffers]] [bare_slack $record] \
    [expr {[dict get $record capture] + [dict get $record crpr] - [dict get $record start_arrival]}] [dict get $record delay]]
}
puts $out [row 32 9 {"port, worst scene" chains buffers delay w/o "clock gap"}]
foreach {key items} [lsort -stride 2 $port_groups] {
  puts $out [row 32 9 [list $key [llength $items] [tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] \
    [fixed [mean [lmap item $items {lindex $item 3}]]] [fixed [mean [lmap item $items {lindex $item 1}]]] \
    [fixed [mean [lmap item $items {lindex $item 2}]]]]]
}
puts $out ""
puts $out "delay: mean chain delay. w/o: mean slack without the chain. clock gap: mean late capture"
puts $out "clock arrival, less reconvergence credit, less the arrival at the port."

set pairs {}
foreach chain [dict get $class_chains crossing] {
  set scene [worst_scene [dict get $chain timing]]
  if {$scene eq ""} {
    continue
  }
  set record [dict get $chain timing $scene]
  set key "[register_clocks [get_property [dict get $record start] instance]] to [register_clocks [get_property [dict get $record end] instance]], $scene"
  set figures [check_figures $record $scene]
  dict lappend pairs $key [list [dict size [dict get $chain buffers]] [dict get $figures bare] [dict get $figures skew] [dict get $figures check_skew]]
}
puts $out ""
puts $out [row 44 9 {"crossing, func clocks, worst scene" chains buffers w/o skew "chk skew"}]
foreach {key items} [lsort -stride 2 $pairs] {
  puts $out [row 44 9 [list $key [llength $items] [tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] \
    {*}[lmap index {1 2 3} {fixed [mean [lmap item $items {lindex $item $index}]]}]]]
}

# Margin and hold cell
heading $out "7. Margin and hold cell"
puts $out "Buffers each class would take against the hold margin, from each chain's slack without it"
puts $out "at every scene and the delay of its own buffers:"
set margins {15 10 5 0}
puts $out [row 24 9 [concat {class placed} [lmap margin $margins {string cat "margin " $margin}]]]
set totals [lrepeat [expr {[llength $margins] + 1}] 0]
foreach class $classes {
  set values [list [class_sum $class {dict size [dict get $chain buffers]}]]
  foreach margin $margins {
    lappend values [class_sum $class "buffers_needed \$chain $margin"]
  }
  puts $out [row 24 9 [concat [list [dict get $class_names $class]] $values]]
  set totals [lmap total $totals value $values {expr {$total + $value}}]
}
puts $out [row 24 9 [concat total $totals]]

puts $out ""
set sample_placed [lmap master $master_columns {
  expr {[dict exists $sample_masters $master] ? "[dict get $sample_masters $master] $master" : [continue]}
}]
puts $out "Delay of each candidate in place of the hold cell of [llength $samples] one-cell SI links, on their"
puts $out "worst hold path in func mode. The links hold [join $sample_placed {, }]."
puts $out [row 24 9 {cell FF SS SS/FF "area um2" "FF/area"}]
foreach candidate $candidate_cells {
  set master [[ord::get_db] findMaster $candidate]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set cell_area $candidate $area
  set delays [dict get $cell_delay $candidate]
  puts $out [row 24 9 [list [regsub {_ASAP7_75t_} $candidate { }] [fixed [dict get $delays FF]] \
    [fixed [dict get $delays SS]] [format %.2f [expr {[dict get $delays SS] / [dict get $delays FF]}]] \
    [format %.3f $area] [format %.0f [expr {[dict get $delays FF] / $area}]]]]
}

puts $out ""
puts $out [format "Buffers each class would take at the %.0f ps margin with each candidate's mean delay:" $hold_margin]
puts $out [row 24 8 [concat class [lmap candidate $candidate_cells {regsub {(xp67)?_ASAP7_75t_} $candidate { }}]]]
set totals [lrepeat [llength $candidate_cells] 0]
foreach class $classes {
  set values [lmap candidate $candidate_cells {class_sum $class "buffers_needed \$chain $hold_margin $candidate"}]
  puts $out [row 24 8 [concat [list [dict get $class_names $class]] $values]]
  set totals [lmap total $totals value $values {expr {$total + $value}}]
}
puts $out [row 24 8 [concat total $totals]]
puts $out [row 24 8 [concat [list "area um2"] [lmap candidate $candidate_cells total $totals {format %.0f [expr {$total * [dict get $cell_area $candidate]}]}]]]

# Check of the estimate
# The single hold cell of some chains of each class is taken out, and the
# slack at the chain's end read at FF in func mode. This changes the design
# in memory only, so it comes last.
heading $out "8. Check of the slack estimate without a chain"
puts $out "One-cell chains with one kind of end, spread over each class, hold cell removed, func mode at FF."
puts $out [row 24 9 {class chains estimate actual "mean diff" "min diff" "max diff" "same need" kept}]
set removed_groups {HB 0 BUF 0}
set kept_groups {HB 0 BUF 0}
foreach class $classes {
  set tried {}
  foreach chain [dict get $class_chains $class] {
    if {[dict size [dict get $chain buffers]] == 1 && ![dict get $chain mixed] && [dict exists $chain timing fast]} {
      lappend tried $chain
    }
  }
  if {![llength $tried]} {
    continue
  }
  set step [expr {max(1, [llength $tried] / 40)}]
  set compared {}
  set kept 0
  for {set index 0} {$index < [llength $tried] && [llength $compared] + $kept < 40} {incr index $step} {
    set chain [lindex $tried $index]
    set record [dict get $chain timing fast]
    set end [get_full_name [dict get $record end]]
    set name [dict keys [dict get $chain buffers]]
    set group [cell_group [[[$block findInst $name] getMaster] getName]]
    remove_buffers [get_cells $name]
    if {[$block findInst $name] ne "NULL"} {
      incr kept
      dict incr kept_groups $group
      continue
    }
    dict incr removed_groups $group
    set paths [find_timing_paths -to [get_pins $end] -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "No hold path to $end once its chain is removed"
    }
    lappend compared [list [bare_slack $record] [get_property [lindex $paths 0] slack]]
  }
  if {![llength $compared]} {
    puts $out [row 24 9 [list [dict get $class_names $class] 0 - - - - - - $kept]]
    continue
  }
  set differences [lmap item $compared {expr {[lindex $item 1] - [lindex $item 0]}}]
  set same [llength [lmap item $compared {expr {[need [lindex $item 0]] eq [need [lindex $item 1]] ? 1 : [continue]}}]]
  puts $out [row 24 9 [list [dict get $class_names $class] [llength $compared] [fixed [mean [lmap item $compared {lindex $item 0}]]] \
    [fixed [mean [lmap item $compared {lindex $item 1}]]] [fixed [mean $differences]] \
    [fixed [tcl::mathfunc::min {*}$differences]] [fixed [tcl::mathfunc::max {*}$differences]] $same $kept]]
}
puts $out ""
puts $out "estimate, actual: mean slack without the chain. diff: actual less estimate. same need: chains"
puts $out "whose estimate and actual fall in the same need band (under 0, 0 to margin, margin met)."
puts $out "kept: buffers that the resizer would not remove (port buffers), left out of the comparison."
puts $out [format "Removed %d HB and %d BUF cells, kept %d HB and %d BUF cells." \
  [dict get $removed_groups HB] [dict get $removed_groups BUF] [dict get $kept_groups HB] [dict get $kept_groups BUF]]
close $out

puts [read [set channel [open $report_file]]]
close $channel
puts "Hold classes written to $report_file after [expr {[clock seconds] - $start_time}] s"
