# Hand-off views of slider_decap: a timing model at one corner, and with the slow one the abstract, netlist, parasitics and constraints

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set view_corner [setting_from_env VIEW_CORNER slow]
set view_mode [setting_from_env VIEW_MODE func]
set view_dir [setting_from_env VIEW_DIR $project_dir/build/views]
file mkdir $view_dir
set process [dict get {slow SS fast FF} $view_corner]

read_db $build_dir/final.odb
set block [ord::get_db_block]

# Libraries of the one corner
# A session holds one corner only, because with both corners loaded the fast
# model would take the slow corner's clock-to-output delays.
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
    dict set flavours [dict get {L LVT R RVT SL SLVT} $tag] 1
  }
}
foreach vt {LVT RVT SLVT} {
  if {[dict exists $flavours $vt]} {
    foreach group $liberty_groups {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Constraints
# Each mode is read into a session of its own and written back out, so that
# the written SDC holds the port delays' reference pins as plain values. The
# shift session stops there.
set clock_tree_built 1
if {$view_mode eq "shift"} {
  read_sdc $shift_sdc_file
  write_sdc $view_dir/$design.shift.sdc
  exit
}
read_sdc $sdc_file
foreach file [setting_from_env EXTRA_SDC ""] {
  read_sdc $file
}
if {$view_corner eq "slow"} {
  write_sdc $view_dir/$design.func.sdc
}

# The model's arcs start at the ports, so the ports are driven ideally. The
# constraints' driving cell would add its delay to every arc of the model.
set_drive 0 [all_inputs]

# Parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Timing model
write_timing_model -library_name ${design}_$view_corner $view_dir/$design.$view_corner.lib

# Views that do not depend on the corner
if {$view_corner eq "slow"} {
  write_spef $view_dir/$design.spef
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells [concat [list $tap_master FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL] [dict keys $decap_masters]] \
    $view_dir/$design.v
}
