# Layout settings of slider_decap, sourced by every stage

# Design and files
set design slider_decap
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set netlist [setting_from_env NETLIST $project_dir/build/synth/$design.synth.v]
set sdc_file [setting_from_env SDC $project_dir/constraints/func.sdc]
set shift_sdc_file [setting_from_env SHIFT_SDC $project_dir/constraints/shift.sdc]
set build_dir [setting_from_env BUILD $project_dir/build/a0]
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

set thread_count 8

# Libraries
# Cells are read at the slow corner only (SS, 0.63 V, 100 C). LVT comes first
# because its files set the units (ps, fF) and the constraints drive the ports
# with an LVT buffer. The SRAM views are in ns and pF, so they come last.
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set liberty_groups {SEQ INVBUF SIMPLE AO OA}
set site asap7sc7p5t

proc netlist_vt_tags {} {
  set text [read [set channel [open $::netlist]]]
  close $channel
  set tags {L}
  foreach tag {R SL} {
    if {[regexp "_ASAP7_75t_${tag}\\M" $text]} {
      lappend tags $tag
    }
  }
  return $tags
}

proc read_libraries {} {
  global platform_dir tech_lef macro_masters liberty_groups vt_tags
  set vt_tags [netlist_vt_tags]
  puts "Threshold flavours in the netlist: $vt_tags"
  read_lef $tech_lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach tag $vt_tags {
    set vt [dict get {L LVT R RVT SL SLVT} $tag]
    foreach group $liberty_groups {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Floorplan
# The outline was fixed at RTL freeze, from the frozen netlist with every flop
# counted as its scan twin and the SRAMs at 60% of a 2:1 core, on a 2.16 um
# grid (eight rows). It is an input now, so a change of netlist moves no pin,
# SRAM or strap. The core margin of 2.16 um is the least common step of rows
# (0.27), sites (0.054) and M4 tracks (0.048), so rows, SRAM pins and tracks
# all start in step at the core corner.
set core_width 276.48
set core_height 138.24
set core_margin 2.16
set core_aspect 2.0
set core_utilization 0.60
set floorplan_grid 2.16

# Placement, the clock tree and repair added 5.7 points of utilization from
# the floorplan to routing on run a0_route_03, and global placement aims at a
# density of 0.68, so the floorplan stops above 62%.
set max_core_utilization 0.62

# Bands from the south edge, and the SRAM keep-outs
set pin_band_depth 22.0
set strip_band_depth 18.0
set macro_halo 2.0
set min_pin_channel 5.0
set table_channel 6.48
set way_channel 6.48
# A bank pair's channel carries about 400 pin wires. At 5.4 um the global
# routes of its pin edges, in the gcell column across each SRAM's edge, were
# over M3's and M7's capacity in every setting of the layer adjustments that
# was tried; 6.48 um gives each channel 30 more M3 tracks, and the row still
# fits the core.
set buffer_channel 6.48

# SRAM roles by instance name, with the flood pruner's own index order
# (flood low, flood high, mask low, mask high) as the fallback
set table_roles {
  rewrite    {copy_sequencer|rewrite}
  mask_low   {mask_low|g_sram\\?\[2\\?\]}
  mask_high  {mask_high|g_sram\\?\[3\\?\]}
  flood_low  {flood_low|g_sram\\?\[0\\?\]}
  flood_high {flood_high|g_sram\\?\[1\\?\]}
}

proc find_srams {block} {
  set ways {}
  set tables {}
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    switch [$master getName] {
      fakeram_256x64 {
        dict set ways $name $inst
      }
      fakeram_256x128 {
        foreach {role pattern} $::table_roles {
          if {[regexp $pattern $name]} {
            if {[dict exists $tables $role]} {
              error "Two SRAMs take the role $role: $name and [[dict get $tables $role] getName]"
            }
            dict set tables $role $inst
            break
          }
        }
      }
      fakeregfile_128x64 {
        if {![regexp {g_column\\?\[(\d+)\\?\]} $name -> column]} {
          error "No column index in the buffer SRAM $name"
        }
        if {[regexp {u_odd|g_bank\\?\[1\\?\]} $name]} {
          set bank 1
        } elseif {[regexp {u_even|g_bank\\?\[0\\?\]} $name]} {
          set bank 0
        } else {
          error "No bank in the buffer SRAM $name"
        }
        dict set buffers $column $bank $inst
      }
    }
  }
  set ways [lmap name [lsort -dictionary [dict keys $ways]] {dict get $ways $name}]
  if {[llength $ways] != 4 || [dict size $tables] != 5 || [dict size $buffers] != 8} {
    error "Expected 4 SID ways, 5 tables and 8 buffer columns, found [llength $ways],\
      [dict size $tables] ([dict keys $tables]) and [dict size $buffers]"
  }
  dict create ways $ways tables $tables buffers $buffers
}

# Taps
# The kit allows 30 um from any cell to a tap along its wells. Every row
# piece gets taps no more than tap_pitch apart, with one at each end, so no
# cell is more than half of that from one.
set tap_master TAPCELL_ASAP7_75t_L
set tap_pitch 40.0

# Pins
# Signal pins sit on M5 on both long edges. The south edge carries 1,165 ports
# in about 265 um, one every 0.23 um, so south pins stand at least four M5
# tracks (0.192 um) apart and leave three free tracks between neighbours.
set pin_layer M5
set pin_depth 0.5
set south_pin_tracks 4
set north_pin_tracks 10

# Routing layers
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4
set clock_layer_top M7

# Scan
set scan_chain_count 16
set fabric_chain 15
set fabric_clock_port ahb_hclk
set core_clock_port clk

# Placement
# Global placement weighs nets by slack harder than by default, over the worst
# 20% of endpoints. At the defaults the copy sequencer's credit and copy
# registers were drawn to loads with slack to spare, 100 um and more from the
# rewrite table's outputs that time them.
set place_density 0.68
set placement_weights {-timing_driven_net_weight_max 10 -timing_driven_nets_percentage 20}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Spare cells
# About 1% of the placed cells, in clusters of 20 on an 8 by 4 grid over the
# core, one beside each unit and more where a register would be farther than
# spare_reach um from any. The mix follows the fixes that this design is likely
# to need: compares (XOR2, XNOR2, NAND2, NOR2), mask and enable terms (AOI21,
# OAI21, AOI22, OAI22), field selects (AO22 with an inverter, as the kit has
# no MUX2), drive (inverters and buffers in two strengths) and state bits
# (scan flops, reset through a gate on D, as every other register has).
set spare_kinds {
  inv2 INVx2_ASAP7_75t_L 2
  inv4 INVx4_ASAP7_75t_L 1
  buf2 BUFx2_ASAP7_75t_L 1
  buf4 BUFx4f_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  sdff SDFHx1_ASAP7_75t_L 2
}
set spare_ties {tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L}
set spare_grid {8 4}
set spare_reach 30.0
set spare_search 20.0
set spare_units {
  {^u_ingress\.} ingress
  {^g_engine|u_header_engine} {header engines}
  {^u_sid_lookup\.} {SID lookup}
  {^u_flood_pruner\.} {flood pruner}
  {^u_copy_sequencer\.} {copy sequencer}
  {^u_repl_buffer\.} {replication buffer}
  {^u_strip_rewrite\.} {strip and rewrite}
  {^u_cfg_regs\.} {configuration registers}
  {^u_ahb_slave\.} {AHB-Lite slave}
}

# Hold cells
# The kit's hold buffers fall under *xp* above. At FF the largest gives
# 29 ps where a BUFx4 of the same area gives 16 and a BUFx2 11, so hold
# repair may use them, and nothing else.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set setup_margin 15.0
set b0_period 709.2

# B0 readiness
# Instances with a data pin under the given slack. Clock pins are left out,
# because under ideal clocks their slack belongs to no path.
proc late_instances {margin} {
  set found {}
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[sta::is_clock $pin]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $margin} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Decoupling capacitance
# The specification derives these. Sign-off's power on the workload at TT
# (run signoff_full_3, at A0's period) gives the charge per cycle of each
# class. The decap must hold the share that is drawn faster than the grid
# delivers its mean current. The clock tree and the registers' clock pins
# draw theirs in two bursts, at the rising and the falling edge, half a cycle
# apart, and the tree's burst spreads over its insertion delay (about 200 ps
# at FF on run a0_route_05). The logic switches over the cycle after the
# rising edge, and we count half of its charge as local.
set cell_capacitance_file [setting_from_env CELL_CAPACITANCE $flow_dir/cell_capacitance.csv]
set decap_workload_mw {clock 5.7 sequential 8.6 combinational 5.0}
set decap_workload_period 740.7
set decap_local_share [list clock [expr {0.5 * (1 - 200.0 / $b0_period)}] sequential 0.5 combinational 0.5]
set decap_supply 0.70
set decap_slow_supply 0.63
set decap_fast_supply 0.77
set decap_droop 0.07
set decap_tiles {8 4}
set decap_clock_reach 5.0
set decap_channel_width 10.0
set decap_reserve 1
set decap_headroom 0.05
set decap_share_reach 3
set decap_masters {
  DECAPx10_ASAP7_75t_L 10
  DECAPx6_ASAP7_75t_L 6
  DECAPx4_ASAP7_75t_L 4
  DECAPx2_ASAP7_75t_L 2
  DECAPx1_ASAP7_75t_L 1
}

# SLVT is barred from repair, except as a swap of threshold alone, unless a
# revision frees it (slvt_in_repair)
set slvt_in_repair 0

proc bar_slvt {} {
  if {!$::slvt_in_repair} {
    set_dont_use *_ASAP7_75t_SL
  }
}

# A revision's own settings, read over these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

# Settings of the tool's own, outside OpenROAD's commands, come from the file
# that FLOW_HOOKS names, if any. Options that it gives the hold repairs go
# into hold_repair_options.
set hold_repair_options {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
