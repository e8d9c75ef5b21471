# Layout settings of revision C0, read after flow/config.tcl

# Hold trim at the routing stage
set hold_trim_guard 2.0

# Spare cells
# The mix meets every likely fix of the spare-fix list within reach: two XOR2
# and two XNOR2 give a header engine with two clusters in reach its eight
# compare bits, three NAND2 its five, three AO22 give the rewrite's tag field
# its twelve selects over four clusters, and one delay cell a cluster gives
# a hold fix its two. Spare flops join the scan chains. A unit's own cluster
# should stand 3 um nearer its cells than any other unit's, or as near as the
# unit allows, so that the second placement does not hand it to a neighbour.
set spare_kinds {
  inv2 INVx2_ASAP7_75t_L 2
  inv4 INVx4_ASAP7_75t_L 1
  buf2 BUFx2_ASAP7_75t_L 1
  buf4 BUFx4f_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 3
  xor2 XOR2x1_ASAP7_75t_L 2
  xnor2 XNOR2x1_ASAP7_75t_L 2
  delay HB1xp67_ASAP7_75t_L 1
  sdff SDFHx1_ASAP7_75t_L 2
}
set spare_flops_on_chains 1
set spare_unit_margin 3.0

# Floorplan
# The first global route of C0 overflowed by one M3 track at the flood
# pair's channel mouth, where the tables' pin wires turn into the rows.
set table_mouth_depth 5.4

# Hold repair mends only the ends that miss the margin
set hold_repair_missed_only 1

# With only the missing ends repaired, most ends sit at the margin, and
# detailed routing took up to 5.5 ps of it at FF on C0's first such layout,
# so the routing stage's repair aims at 10 ps.
set route_hold_margin 10.0

# Decap
# C0's own power on the workload at TT, at its period (run c0_route_01's
# sign-off), in place of A0's. The droop of 7% stands while the static drops
# of both rails add to under 3%, as they do on C0 (0.50% at most on either).
set decap_workload_mw {clock 5.25 sequential 9.03 combinational 4.23}
set decap_workload_period 709.2

# The buffer SRAMs' port gates stand at their pins from the first placement
set sram_gates_at_pins 1
