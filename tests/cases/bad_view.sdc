# Deliberate bad case for scripts/check_sdc_view.py: a scan-shift view that sources the sign-off helpers and names a port that the netlist lacks

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
source /opt/signoff/sdc.tcl
set_input_delay 4000 -clock scan_clk [get_ports {scan_in_spare}]
