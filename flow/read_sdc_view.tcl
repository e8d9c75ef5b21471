# Read-back of one hand-off SDC view on the hand-off netlist, in a fresh session

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

read_libraries
read_verilog $netlist
link_design $design

# The markers bound the lines that the log check reads
set view_sdc $::env(VIEW_SDC)
puts "Reading SDC view $view_sdc"
read_sdc $view_sdc
puts "Read SDC view $view_sdc"
