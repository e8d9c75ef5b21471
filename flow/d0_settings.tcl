# Layout settings of revision D0, read after flow/config.tcl

# Period
# D0 has no later step to prepare for, so the margin of the B0 step is
# none and repair aims at D0's own period.
set b0_period 625.0

# Threads
# D0's stages take four threads, so that its layout can run beside A0's in
# continuous integration.
set thread_count 4

# Clock root
# The core domain's root mux is one AO22 in place of synthesis's OA222.
# On D0's placement that took the mean clock arrival at SS from 355.6 to
# 319.8 ps at the clock tree stage.
set root_mux_cell AO22x2_ASAP7_75t_L

# Flood table lag
# The SID-to-flood chain, SRAM to SRAM in one cycle, was D0's worst path on
# its second layout (-3.5 ps at SS), with the flood tables clocked 24 ps
# ahead of the SID ways once routed. The flood tables' own outputs and input
# holds have over 100 ps to spare, so they are clocked 30 ps late.
set table_lags {flood_low 30.0 flood_high 30.0}

# Thresholds
# SLVT stays a swap of threshold alone, as on C0. Free in every repair, it
# took D0's first placement from +9.1 to +39.0 ps at 17% of cells.
set slvt_in_repair 0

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

# The replication buffer has one logic cell and its clock gates of its own,
# and in D0 other units' cells stand all round them, so its SRAMs count by
# their outlines too
set spare_macro_outline 1.0

# Floorplan
# The first global route of C0 overflowed by one M3 track at the flood
# pair's channel mouth, where the tables' pin wires turn into the rows.
set table_mouth_depth 5.4

# Routed timing as sign-off reads it
# The routing and repair stages extract the routed DEF with sign-off's rules
# and time it with sign-off's settings, and check each corner and mode in a
# session of its own (run c0_correlation_01).
set signoff_like_timing 1

# Hold misses after detailed routing
# With sign-off's extraction, detailed routing took up to 10 ps of hold from
# ends that the routing stage had left at its margin (run d0_route_04: -5.2
# ps at FF). The repair stage mends the ends under 4 ps on the extracted
# wires, which placed 68 hold cells there and left 4.1 ps.
set routed_hold_margin 4.0

# Hold repair mends only the ends that miss the margin
set hold_repair_missed_only 1

# With only the missing ends repaired, most ends sit at the margin, and
# detailed routing took up to 5.5 ps of it at FF on C0's first such layout,
# so the routing stage's repair aims at 10 ps.
set route_hold_margin 10.0

# Decap
# D0's own power on the workload at TT, at its period, from the sign-off of
# its first layout (run d0_route_01: clock tree 6.29, registers 10.50, logic,
# hold and spare cells 5.36 mW). The droop of 7% stands while the static
# drops of both rails add to under 3%.
set decap_workload_mw {clock 6.29 sequential 10.50 combinational 5.36}
set decap_workload_period 625.0
set decap_local_share [list clock [expr {0.5 * (1 - 200.0 / $b0_period)}] sequential 0.5 combinational 0.5]

# The buffer SRAMs' port gates stand at their pins from the first placement
set sram_gates_at_pins 1
