# Finish of slider_decap: filler cells, supply connections, final database, DEF and netlist

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
set stage_start [clock seconds]

read_db $build_dir/5_repair.odb
set block [ord::get_db_block]

# Fill
# Every gap in the rows gets a filler, down to one site. The placer matches a
# filler's threshold implant to its neighbours, so each flavour in the design
# brings its own pair. Decap cells stand already, placed to their need before
# detailed routing, because placed after routing they can break spacing to
# the wires.
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
set filler_masters {}
foreach flavour [dict keys $flavours] {
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILLER_ $filler_masters
check_placement -verbose

global_connect

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    incr fillers
  }
}
puts "Fillers: $fillers"

write_db $build_dir/final.odb
write_def $build_dir/final.def

# The netlist leaves out the cells that have no logic
write_verilog -remove_cells [concat $filler_masters [list $tap_master] [dict keys $decap_masters]] $build_dir/final.v
puts "Stage done after [expr {[clock seconds] - $stage_start}] s"
