# Power grid of slider_decap, sourced by the floorplan
#
# The grid carries about 250 mW, 360 mA a rail at 0.7 V, of which the sixteen
# buffer SRAMs draw about two thirds in a band 34 um high. Current comes in on
# the chip's M9 straps and spreads down M8, M7, M6 and M5 to the rails. M6
# stays at one pair every 10.8 um, half the platform's density, so that most
# of its tracks over the buffer row are left to the realignment wiring. The
# buffer SRAMs make up for it with wide M5 straps three times as dense as the
# core's, and M7 straps are 0.544 um wide.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7 -extend_to_boundary

# Vias
# pdngen's own V6 and V8 arrays break the kit's cut spacing, so those two
# connections get a wider cut pitch.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Buffer SRAMs
# Their supply pins are M4 bars across the macro every 0.768 um. Dense M5
# straps pick them up and hand the current to the core grid's M6. The grid's
# halo is half the rows' halo, so the core's M5 still reaches the first rail
# beside each SRAM.
define_pdn_grid -name buffer_grid -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]] -grid_over_boundary
add_pdn_stripe -grid buffer_grid -layer M5 -width 0.312 -spacing 0.096 -pitch 1.44 -offset 0.36
add_pdn_connect -grid buffer_grid -layers {M4 M5}
add_pdn_connect -grid buffer_grid -layers {M5 M6}

# Table SRAMs and SID ways, on the core grid's M5
define_pdn_grid -name table_grid -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_connect -grid table_grid -layers {M4 M5}

pdngen
