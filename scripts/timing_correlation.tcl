# Endpoint slacks of a routed slider_decap database, timed as the flow's routing stage does or as sign-off does

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
source $flow_dir/signoff_timing.tcl

set database [setting_from_env CORRELATION_DB $build_dir/final.odb]
set out_dir [setting_from_env CORRELATION_OUT $build_dir/correlation]
set style [setting_from_env CORRELATION_STYLE flow]
if {$style ni {flow signoff}} {
  error "CORRELATION_STYLE must be flow or signoff, not $style"
}

# Settings
# Each style is a set of these, and any one of them can be changed alone to
# measure what it does.
set defaults [dict get {
  flow {
    CORNERS {SS FF} MODES {func shift} SPLIT 0 EXTRACTION for_timing VIAS database
    PARASITICS_FIRST 0 PROPAGATE 0 OCV 0 TIMER flow
  }
  signoff {
    CORNERS {SS FF} MODES {func shift} SPLIT 1 EXTRACTION signoff VIAS signoff
    PARASITICS_FIRST 1 PROPAGATE 1 OCV 1 TIMER signoff
  }
} $style]
dict for {name value} $defaults {
  set setting($name) [setting_from_env CORRELATION_$name $value]
}
set spef [setting_from_env CORRELATION_SPEF ""]
set liberty_dir [setting_from_env CORRELATION_LIBERTY_DIR ""]
# Threads of the timing sessions and of the extraction
set thread_count [setting_from_env CORRELATION_THREADS 4]

set choices {
  SPLIT {0 1} EXTRACTION {for_timing full signoff} VIAS {database signoff none}
  PARASITICS_FIRST {0 1} PROPAGATE {0 1} OCV {0 1} TIMER {flow signoff}
}
dict for {name allowed} $choices {
  if {$setting($name) ni $allowed} {
    error "CORRELATION_$name must be one of $allowed, not $setting($name)"
  }
}
foreach corner $setting(CORNERS) {
  if {$corner ni {SS FF}} {
    error "Unknown corner $corner; SS and FF are timed"
  }
}
foreach mode $setting(MODES) {
  if {$mode ni {func shift}} {
    error "Unknown mode $mode"
  }
}
foreach file [concat [list $database $sdc_file $shift_sdc_file] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $file]} {
    error "No such file: $file"
  }
}
file mkdir $out_dir

proc no_cuts {} {
  concat {*}[lmap {layer ohms} $::signoff_cut_resistances {list $layer 0.0}]
}

proc set_vias {choice} {
  if {$choice eq "signoff"} {
    set cuts $::signoff_cut_resistances
  } elseif {$choice eq "none"} {
    set cuts [no_cuts]
  } else {
    return
  }
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
}

proc cut_resistances {} {
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend cuts [$layer getName] [format %.1f [$layer getResistance]]
    }
  }
  return $cuts
}

# Sign-off's extraction, from a DEF of the database
proc signoff_spef {} {
  global out_dir setting
  set def $out_dir/layout.def
  write_def $def
  set spef $out_dir/signoff.spef
  set cuts [expr {$setting(VIAS) eq "none" ? [no_cuts] : ""}]
  extract_as_signoff $def $spef $cuts
  return $spef
}

# Split sessions
# Sign-off times one corner and one mode in each session, on parasitics that
# one extraction wrote. This session extracts, if no SPEF is given, and runs
# the script again for every pair.
if {$setting(SPLIT) && ([llength $setting(CORNERS)] > 1 || [llength $setting(MODES)] > 1)} {
  if {$spef eq ""} {
    read_db $database
    if {$setting(EXTRACTION) eq "signoff"} {
      set spef [signoff_spef]
    } elseif {$setting(EXTRACTION) eq "full"} {
      set_vias $setting(VIAS)
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      set spef $out_dir/extracted.spef
      write_spef $spef
    } else {
      error "Split sessions read a SPEF file, which extract_parasitics -for_timing does not write"
    }
  }
  set ::env(CORRELATION_SPEF) $spef
  set ::env(CORRELATION_SPLIT) 0
  foreach mode $setting(MODES) {
    foreach corner $setting(CORNERS) {
      set ::env(CORRELATION_MODES) $mode
      set ::env(CORRELATION_CORNERS) $corner
      set log $out_dir/${mode}_$corner.log
      if {[catch {exec [info nameofexecutable] -threads $thread_count -no_splash -log $log \
          -exit [info script] >@ stdout 2>@ stderr} message]} {
        error "Timing session $mode $corner failed: $message; see $log"
      }
    }
  }
  exit
}

# Libraries
# Corners take the flow's names, slow and fast, so that the scenes match the
# routing stage's. A Liberty file of the same name in CORRELATION_LIBERTY_DIR
# takes the platform file's place.
set corner_names {SS slow FF fast}
set corners {}
foreach corner $setting(CORNERS) {
  dict set corners [dict get $corner_names $corner] $corner
}
define_corners {*}[dict keys $corners]
read_db $database
set block [ord::get_db_block]

proc liberty_file {file} {
  if {$::liberty_dir ne ""} {
    set local [file join $::liberty_dir [file tail $file]]
    if {[file extension $file] eq ".gz"} {
      set local [file join $::liberty_dir [file rootname [file tail $file]]]
    }
    if {[file exists $local]} {
      puts "Liberty from $local"
      return $local
    }
  }
  return $file
}

set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
    dict set flavours [dict get {L LVT R RVT SL SLVT} $tag] 1
  }
}
set corner_libraries {}
dict for {corner process} $corners {
  foreach vt {LVT RVT SLVT} {
    if {![dict exists $flavours $vt]} {
      continue
    }
    foreach group $liberty_groups {
      set file [liberty_file [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]]
      read_liberty -corner $corner $file
      dict lappend corner_libraries $corner $file
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    dict lappend corner_libraries $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
if {$setting(TIMER) eq "signoff"} {
  time_as_signoff
}

# Parasitics
# The routing stage's wire values serve its estimates only. The router's own
# extraction reads the rules and the database's cut resistances, and hands
# the timer its result with -for_timing or through a SPEF file.
proc load_parasitics {} {
  global platform_dir setting spef out_dir parasitics
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_vias $setting(VIAS)
  if {$spef eq "" && $setting(EXTRACTION) eq "signoff"} {
    set spef [signoff_spef]
  }
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "read_spef [file tail $spef]"
  } elseif {$setting(EXTRACTION) eq "for_timing"} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extract_parasitics -for_timing"
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/session.spef
    read_spef $out_dir/session.spef
    set parasitics "extract_parasitics, write_spef and read_spef"
  }
  puts "Parasitics: $parasitics, cut resistances [cut_resistances]"
}

# Sign-off reads the parasitics ahead of the constraints, so that the port
# budgets' reference pins are chosen on the extracted wires. The routing
# stage reads its constraints first and extracts after routing. Parasitics
# read before a second mode's scenes exist never reach those scenes (C0's
# shift hold then read up to 40 ps off), so that order is refused.
if {$setting(PARASITICS_FIRST)} {
  if {[llength $setting(MODES)] > 1} {
    error "CORRELATION_PARASITICS_FIRST needs one mode in the session"
  }
  load_parasitics
}

# Constraints
# The first mode takes the corners' own scenes, and a second one gets a scene
# at each corner, as in the routing stage. Both SDC files propagate every
# clock through the port budgets once the tree is built, and PROPAGATE sets
# it again afterwards, as sign-off does.
set clock_tree_built 1
set sdc_files [dict create func $sdc_file shift $shift_sdc_file]
set scenes {}
set first_mode [lindex $setting(MODES) 0]
foreach mode $setting(MODES) {
  if {$mode ne $first_mode} {
    set_mode $mode
    dict for {corner process} $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    }
  }
  read_sdc -mode $mode [dict get $sdc_files $mode]
  if {$setting(PROPAGATE)} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  if {$setting(OCV)} {
    set_operating_conditions -analysis_type on_chip_variation
  }
  dict for {corner process} $corners {
    dict set scenes [expr {$mode eq $first_mode ? $corner : "${mode}_$corner"}] [list $mode $process]
  }
}
set_mode $first_mode

if {!$setting(PARASITICS_FIRST)} {
  load_parasitics
}
if {[setting_from_env CORRELATION_WRITE_SDC 0]} {
  foreach mode $setting(MODES) {
    set_mode $mode
    write_sdc $out_dir/${mode}_[join $setting(CORNERS) _].sdc
  }
  set_mode $first_mode
}

# Endpoint slacks
# Setup is written at SS and hold at FF. An endpoint that several path
# groups reach keeps its worst slack.
set session "corners [join $setting(CORNERS) { and }] and modes [join $setting(MODES) { and }] in the session, $parasitics\
  [expr {$setting(PARASITICS_FIRST) ? "before" : "after"}] the constraints, cut resistances [cut_resistances],\
  [join [lmap name {PROPAGATE OCV TIMER} {string cat [string tolower $name] " " $setting($name)}] {, }]"

proc write_endpoints {scene mode process side file} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000000 -endpoint_path_count 1] {
    set key [list [$end check_role] [get_full_name [$end pin]]]
    set slack [get_property $end slack]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  if {![dict size $worst]} {
    error "No $side endpoints in scene $scene"
  }
  set channel [open $file w]
  puts $channel "# Generated by scripts/timing_correlation.tcl from $::database"
  puts $channel "# Style $::style, mode $mode, corner $process: $::session"
  puts $channel "mode\tcorner\tside\tcheck\tendpoint\tslack_ps\tstartpoint"
  dict for {key value} $worst {
    lassign $key check endpoint
    lassign $value slack startpoint
    puts $channel [join [list $mode $process $side $check $endpoint [format %.4f $slack] $startpoint] \t]
  }
  close $channel
  puts [format "%-5s %s %s: %d endpoints, worst %.2f ps, in %s" $mode $process $side [dict size $worst] \
    [tcl::mathfunc::min {*}[lmap value [dict values $worst] {lindex $value 0}]] $file]
}

dict for {scene pair} $scenes {
  lassign $pair mode process
  write_endpoints $scene $mode $process [expr {$process eq "SS" ? "max" : "min"}] $out_dir/${mode}_$process.tsv
}
