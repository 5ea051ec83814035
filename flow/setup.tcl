# Kit, settings and helpers shared by the physical stages of rba

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(RESULTS_DIR)]} {
  set ::env(RESULTS_DIR) $project_dir/build/flow
}
file mkdir $::env(RESULTS_DIR)

set_thread_count 4

# Kit
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set rf_masters {fakeregfile_32x46 fakeregfile_128x64}
set rf_lefs {}
foreach master $rf_masters {
  lappend rf_lefs $platform_dir/lef/$master.lef
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Floorplan
set target_utilization 0.53
# Growth from the synthesized area with scan flops to the routed cells and
# taps. The routed design of commit bee3c78 had 4,277.0 um2 of cells and
# taps against 3,692.6 um2 synthesized.
set area_growth 1.158
set aspect_ratio 1.6

# Bumps
# Offset of the chip's 50 um bump grid from the die's south-west corner, and
# which net takes the corner site (phase 1: VSS). make ir-estimate's sweep
# put this offset first at seven lanes, with a VDD and a VSS site in the north
# half and the two VDD_COL sites at (15, 100) and (65, 100).
set bump_offset {15.0 0.0}
set bump_phase 1
set core_margin 2.16
# The always-on M9 VDD strap nearest the west edge runs at 5.30 to 6.22 um.
# With the region's edge at 6.48 um the grid generator cut that strap at the
# region and filled the strip above it with two 1.0 um straps 0.52 um apart,
# under the M9 spacing rule. The strip's extra two sites keep the strap clear
# of the region over its whole height.
set west_strip 5.184
set rf_halo_x 1.296
set rf_halo_y 2.16
set rf_channel 4.32
set tap_distance 25

# Clock tree
# Each RF's clock buffer hangs on the trunk this many stages below the clock
# port, which sets how far ahead of its flops the RF is clocked.
set rf_clock_stage 2
# Options that a level adds to the tree builder's, such as a larger sink
# cluster for fewer leaf buffers
set cts_options {}

# Hold repair
# The repairs after the clock tree and on global routes keep this much hold
# slack in hand at every corner.
set hold_margin 5
# A level may ask the ECO on the routed design to repair every end below
# this hold slack to it, judged on the wires as sign-off reads them. Off by
# default.
set eco_hold_target {}

# Sizing for power
# With a margin set, the repair on global routes gives the setup slack above
# it back as smaller cells, before hold is repaired. Off by default.
set power_setup_margin {}

# Routing layers, within the specification's M1 to M7
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7

# Supplies
set supply_voltage 0.7
set bump_pitch 50.0
set bump_pad 20.0
# Fixed power of each RF, in watts, for the drop estimate
set rf_power {fakeregfile_128x64 1.8e-3 fakeregfile_32x46 0.6e-3}

# Grid
# Straps of the power-only layers in each 10.8 um pitch: VSS as {offset
# width} pairs in um, beside the 0.92 um VDD and VDD_COL straps at 3.6 and
# 7.2 um, and the width to which those are widened on M9
set vss_straps {M8 {{0.0 2.0}} M9 {{0.0 2.0}}}
set m9_supply_width 0.92

# Liberty of one corner: SS for timing, TT for power
proc read_libraries {{corner SS}} {
  global platform_dir rf_masters
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      if {![string match *FAKE* $file]} {
        read_liberty $file
      }
    }
  }
  foreach master $rf_masters {
    read_liberty $lib_dir/$master.lib
  }
}

proc read_lefs {} {
  global tech_lef cell_lefs rf_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $rf_lefs] {
    read_lef $lef
  }
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instance names come back with escaped brackets
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc lane_count {} {
  set lanes 0
  while {[[ord::get_db_block] findBTerm "in_lvl_valid\[$lanes\]"] ne "NULL"} {
    incr lanes
  }
  if {$lanes == 0} {
    error "no in_lvl_valid ports: not the rba netlist"
  }
  return $lanes
}

proc is_rf {inst} {
  expr {[lsearch -exact $::rf_masters [[$inst getMaster] getName]] >= 0}
}

# Lanes 3 and up sit on VDD_COL
proc lane_of {inst} {
  if {[regexp {^u_lane\[(\d+)\]\.} [plain_name $inst] -> lane]} {
    return $lane
  }
  return -1
}

proc supply_net {name type} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  return $net
}

# Supply pins follow membership of PD_COL, so taps and fill inside the region
# must join its group first. This is done by script because
# add_global_connection -region leaves a region's cells on VDD without a
# warning.
proc connect_supplies {} {
  set block [ord::get_db_block]
  set vdd [supply_net VDD POWER]
  set vdd_col [supply_net VDD_COL POWER]
  set vss [supply_net VSS GROUND]
  set group [$block findGroup PD_COL]
  set counts {VDD 0 VDD_COL 0}
  foreach inst [$block getInsts] {
    set switched [expr {$group ne "NULL" && [$inst getGroup] eq $group}]
    foreach iterm [$inst getITerms] {
      switch [$iterm getSigType] {
        POWER {
          set net [expr {$switched ? $vdd_col : $vdd}]
          dict incr counts [$net getName]
        }
        GROUND {
          set net $vss
        }
        default {
          continue
        }
      }
      if {[$iterm getNet] ne $net} {
        $iterm connect $net
      }
    }
  }
  puts "connect_supplies: [dict get $counts VDD] pins on VDD, [dict get $counts VDD_COL] on VDD_COL"
}

# Global placement
# The placer swells cells where its route estimate runs over, and on rba it
# always does. Whether the swelling is kept or taken back then turns on small
# changes of the netlist. Kept, it costs about 12% of the wire and saves no
# global routing overflow, so a level can place without it.
set place_routability 1
# Clock gates moved to the middle of their registers before legalization
set place_clock_gates 0

# Spare cells
# A tape-out base names its cluster as master and count pairs, in row order,
# and how many clusters it places, at least spare_config_clusters of them in
# the configuration column. None by default.
set spare_cells {}
set spare_clusters 0
set spare_config_clusters 0

# Port buffers kept from repair
set keep_port_buffers 0

# Constraints by mode
set sdc_dir $project_dir/constraints

# A speed grade reads its own settings over these: FLOW_SETTINGS names a
# Tcl file that may set sdc_dir, die_size and the grid's settings.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

proc set_layers {} {
  global min_signal_layer max_signal_layer min_clock_layer max_clock_layer
  set_routing_layers -signal $min_signal_layer-$max_signal_layer \
    -clock $min_clock_layer-$max_clock_layer
}
