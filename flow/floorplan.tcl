# Floorplan of rba

source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_libraries SS
if {[info exists ::env(SYNTH_NETLIST_FILES)]} {
  set netlist $::env(SYNTH_NETLIST_FILES)
} else {
  set netlist $project_dir/build/syn/rba.v
}
read_verilog $netlist
link_design rba

set db [ord::get_db]
set block [ord::get_db_block]
set lanes [lane_count]
set first_switched 3

# Projected cell area
# Every plain flop is costed as its scan twin, since the swap comes right
# after this step. The sum is then scaled by area_growth for port buffers,
# taps, hold buffers at the RF inputs and repair, which the synthesized
# netlist does not show yet.
set cell_area 0.0
set macro_area 0.0
set unit_area {config 0.0 merge 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d+)_(.*)$} [$master getName] -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin ne "NULL"} {
      set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
  set name [plain_name $inst]
  foreach unit {config merge} {
    if {[string match u_$unit.* $name]} {
      dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    }
  }
}
set final_area [expr {$area_growth * $cell_area}]
set core_area [expr {($final_area + $macro_area) / $target_utilization}]

# Die and core
# The die, not the core, is held to the aspect ratio. Its width is solved
# from (W - 2m)(aW - 2m) = core area and rounded to the nearest 0.432 um step
# (sites and M5 tracks), and its height is the whole number of rows nearest
# to a times the width.
set m $core_margin
set a $aspect_ratio
set p [expr {2 * $m * (1 + $a)}]
set die_width [expr {($p + sqrt($p * $p - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
set die_width [expr {round($die_width / 0.432) * 0.432}]
set die_height [expr {round($a * $die_width / 0.27) * 0.27}]
# A speed grade keeps release 1.0's outline, given as die_size in its
# settings, so that either grade fits the same slot
if {[info exists die_size]} {
  lassign $die_size die_width die_height
}
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$die_width - $m}]
set core_y1 [expr {$die_height - $m}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Lane bands
# The region's south edge goes to the nearest even row boundary, where the
# rail is VSS, because a VDD rail there would be shared by both domains.
set band [expr {$core_height / $lanes}]
set region_y0 [expr {$core_y0 + round($first_switched * $band / 0.54) * 0.54}]

# West edge pins
# Lanes run south to north, each lane's ports in the neighbour's order, with
# the three common output pins between the last always-on lane and the first
# switched one.
set lane_ports {
  in_lvl_data 16 in_lvl_valid 1 in_lvl_ready 1
  in_val_data 64 in_val_valid 1 in_val_ready 1
  out_value 64 out_offset 32 out_validity 2 out_level 8
}
set west_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $first_switched} {
    lappend west_pins out_valid out_ready out_end
  }
  foreach {port width} $lane_ports {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend west_pins "$port\[[expr {$lane * $width + $bit}]\]"
    }
  }
}
# Pins alternate between M4 and M6 and sit on their layer's tracks.
set pin_tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set pin_length 0.24
set pin_pitch [expr {$core_height / [llength $west_pins]}]
set index 0
foreach pin $west_pins {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  lassign [dict get $pin_tracks $layer] offset pitch width
  set y [expr {$core_y0 + ($index + 0.5) * $pin_pitch}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length $width]
  incr index
}

# East edge pins
# Scan pins first, then the clocks, resets and col_iso at mid height, then
# APB, so that the configuration column sits behind them.
set east_pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    lappend east_pins [$bterm getName]
  }
}
set east_pins [lsort -dictionary $east_pins]
lappend east_pins scan_en scan_mode col_iso rst_core_n clk_core pclk presetn
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {[string match apb_* $bterm]} {
    lappend east_pins $bterm
  }
}
set east_pitch 0.48
set east_y0 [expr {($core_y0 + $core_y1) / 2 - [llength $east_pins] * $east_pitch / 2}]
set index 0
foreach pin $east_pins {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  lassign [dict get $pin_tracks $layer] offset pitch width
  set y [expr {$east_y0 + ($index + 0.5) * $east_pitch}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $y] \
    -pin_size [list $pin_length $width]
  incr index
}
set unplaced 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] eq "NONE"} {
      puts "floorplan: port [$bterm getName] has no place"
      incr unplaced
    }
  }
}
if {$unplaced} {
  error "floorplan: $unplaced ports left unplaced"
}

# Columns from the east
# Local density is the projected cell area over the core left by the RFs and
# their halos. The configuration column gets its own cells' share of it, and
# each RF column a channel on its pin side for hold buffers. The channel is
# wider than the M5 strap pitch, so that its rows always find a strap pair.
set level_rfs {}
set value_rfs {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 { lappend level_rfs [list [lane_of $inst] $inst] }
    fakeregfile_128x64 { lappend value_rfs [list [lane_of $inst] $inst] }
  }
}
if {[llength $level_rfs] != $lanes || [llength $value_rfs] != $lanes} {
  error "floorplan: found [llength $level_rfs] level and [llength $value_rfs] value RFs for $lanes lanes"
}
set level_rfs [lsort -integer -index 0 $level_rfs]
set value_rfs [lsort -integer -index 0 $value_rfs]
set level_master [$db findMaster fakeregfile_32x46]
set value_master [$db findMaster fakeregfile_128x64]
set level_width [um [$level_master getWidth]]
set level_height [um [$level_master getHeight]]
set value_width [um [$value_master getWidth]]
set value_height [um [$value_master getHeight]]

set halo_area [expr {$lanes * (($level_width + 2 * $rf_halo_x) * ($level_height + 2 * $rf_halo_y)
                               + ($value_width + 2 * $rf_halo_x) * ($value_height + 2 * $rf_halo_y))}]
set density [expr {$final_area / ($core_width * $core_height - $halo_area)}]
set config_area [expr {$area_growth * [dict get $unit_area config]}]
set config_width [expr {ceil($config_area / ($density * $core_height) / 0.432) * 0.432}]
set region_x1 [expr {$core_x1 - $config_width}]
# A narrower outline gives the region's east edge as region_east in its
# settings, set from the area split of the two domains, and the
# configuration logic its own guide boxes (config_guide) in the always-on
# part.
if {[info exists region_east]} {
  set region_x1 $region_east
  set config_width [expr {$core_x1 - $region_x1}]
}
set region_x0 [expr {$core_x0 + $west_strip}]

# RFs sit on M4 tracks in y (0.048 um, for their pins) and on a 0.432 um
# grid in x (sites, M3 and M5 tracks).
proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# Vertical room for an RF of this lane, from its domain. An RF stays wholly
# on its own side of the region's edge, while its halo may cross it.
proc rf_span {lane height} {
  global first_switched region_y0 core_y0 core_y1 band
  if {$lane < $first_switched} {
    set low $core_y0
    set high $region_y0
  } else {
    set low $region_y0
    set high $core_y1
  }
  set y [expr {$core_y0 + ($lane + 0.5) * $band - $height / 2}]
  set y [expr {round($y / 0.048) * 0.048}]
  set y [expr {max($y, [snap_up $low 0.048])}]
  set y [expr {min($y, [snap_down [expr {$high - $height}] 0.048])}]
  return [list $y [expr {$y + $height}]]
}

# Value RF columns
# A lane takes the column of its parity if it leaves a halo to the RFs
# already there, any other column if not, and a new column as a last resort.
# A narrower outline gives each column's x (value_column_x) and each lane's
# column and y (value_rf_place) in its settings instead.
set columns {}
if {[info exists value_rf_place]} {
  set value_columns [llength $value_column_x]
  for {set column 0} {$column < $value_columns} {incr column} {
    lappend columns {}
    dict set column_x $column [lindex $value_column_x $column]
  }
  foreach entry $value_rfs {
    lassign $entry lane inst
    lassign [dict get $value_rf_place $lane] column y0
    lset columns $column [concat [lindex $columns $column] \
      [list [list $lane $y0 [expr {$y0 + $value_height}]]]]
    dict set value_place $lane [list $column $y0]
  }
  set value_rfs_placed 1
}
set open_rfs $value_rfs
if {[info exists value_rfs_placed]} {
  set open_rfs {}
}
foreach entry $open_rfs {
  lassign $entry lane inst
  lassign [rf_span $lane $value_height] y0 y1
  set order [list [expr {$lane % 2}]]
  for {set column 0} {$column < [llength $columns]} {incr column} {
    lappend order $column
  }
  set chosen -1
  foreach column $order {
    if {$column >= [llength $columns]} {
      continue
    }
    set free 1
    foreach other [lindex $columns $column] {
      lassign $other other_lane other_y0 other_y1
      if {$y0 < $other_y1 + $rf_halo_y && $other_y0 < $y1 + $rf_halo_y} {
        set free 0
      }
    }
    if {$free} {
      set chosen $column
      break
    }
  }
  if {$chosen < 0} {
    set chosen [llength $columns]
    lappend columns {}
  }
  lset columns $chosen [concat [lindex $columns $chosen] [list [list $lane $y0 $y1]]]
  dict set value_place $lane [list $chosen $y0]
}
set value_columns [llength $columns]

if {![info exists value_rfs_placed]} {
  set column_x {}
  set east [expr {$region_x1 - $rf_halo_x}]
  for {set column [expr {$value_columns - 1}]} {$column >= 0} {incr column -1} {
    set x [snap_down [expr {$east - $value_width}] 0.432]
    dict set column_x $column $x
    set east [expr {$x - 2 * $rf_halo_x - $rf_channel}]
  }
} else {
  set east [expr {[dict get $column_x 0] - 2 * $rf_halo_x - $rf_channel}]
}
set level_x [snap_down [expr {$east - $level_width}] 0.432]
set west_logic [expr {$level_x - $rf_halo_x - $region_x0}]
if {$west_logic < $rf_channel} {
  error "floorplan: only $west_logic um left west of the RF columns"
}

# The level RFs are flipped in alternate bands and the value RFs not at all.
# Both orientations keep every pin on the west edge. A flipped RF moves up by
# half an M4 pitch, or its pins fall between the M4 tracks and the router
# finds no access point on them.
foreach entry $level_rfs {
  lassign $entry lane inst
  lassign [rf_span $lane $level_height] y0 y1
  set orient [expr {$lane % 2 ? "MX" : "R0"}]
  if {$orient eq "MX"} {
    set y0 [expr {$y0 + 0.024}]
  }
  place_macro -macro_name [$inst getName] -location [list $level_x $y0] \
    -orientation $orient -exact
}
foreach entry $value_rfs {
  lassign $entry lane inst
  lassign [dict get $value_place $lane] column y0
  place_macro -macro_name [$inst getName] -location [list [dict get $column_x $column] $y0] \
    -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[is_rf $inst]} {
    $inst setPlacementStatus FIRM
  }
}

# Halos
# A hard placement blockage around every RF keeps cells off its pins, and
# tapcell below cuts the rows under it with the same margin.
foreach inst [$block getInsts] {
  if {[is_rf $inst]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - [dbu $rf_halo_x]}] [expr {[$box yMin] - [dbu $rf_halo_y]}] \
      [expr {[$box xMax] + [dbu $rf_halo_x]}] [expr {[$box yMax] + [dbu $rf_halo_y]}]
  }
}

# Region PD_COL
set region [odb::dbRegion_create $block PD_COL]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $region_x0] [dbu $region_y0] [dbu $region_x1] [dbu $core_y1]
set group [odb::dbGroup_create $region PD_COL]
set members 0
foreach inst [$block getInsts] {
  if {[lane_of $inst] >= $first_switched} {
    $group addInst $inst
    incr members
  }
}

# Rows across the region's west and east edges are cut, so that no cell or
# tap of one domain abuts one of the other and joins their VDD pins. The two
# rows on either side of its south edge are removed. Both grids end their
# straps short of the other domain there, and rows in that gap between two RF
# halos would be left without a strap.
set moat 0.216
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [um [$box yMin]]
  if {$row_y > $region_y0 - 0.55 && $row_y < $region_y0 + 0.53} {
    odb::dbRow_destroy $row
    continue
  }
  if {$row_y < $region_y0} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbRow_destroy $row
  set pieces [list [list $x0 [expr {[dbu $region_x0] - [dbu $moat]}]] \
                   [list [dbu $region_x0] [dbu $region_x1]] \
                   [list [expr {[dbu $region_x1] + [dbu $moat]}] $x1]]
  set part 0
  foreach piece $pieces {
    lassign $piece from to
    set sites [expr {($to - $from) / [$row_site getWidth]}]
    odb::dbRow_create $block ${name}_$part $row_site $from $y $orient HORIZONTAL \
      $sites [$row_site getWidth]
    incr part
  }
}

# Guide regions
# The merge sits just south of PD_COL against the west strip, and the
# configuration logic in the east column. Their cells are held inside, while
# other cells may share the space.
set merge_area [expr {$area_growth * [dict get $unit_area merge]}]
set merge_height [snap_up [expr {sqrt($merge_area / $density)}] 0.54]
set merge_width [expr {min($west_logic, 2 * $merge_height)}]
set merge_height [snap_up [expr {$merge_area / $density / $merge_width}] 0.54]
set config_boxes [list [list [expr {$region_x1 + $moat}] $core_y0 $core_x1 $core_y1]]
if {[info exists config_guide]} {
  set config_boxes $config_guide
}
set guides [list \
  u_merge [list [list $core_x0 [expr {$region_y0 - $merge_height}] [expr {$region_x0 + $merge_width}] $region_y0]] \
  u_config $config_boxes]
foreach {unit boxes} $guides {
  if {[llength $boxes] == 0} {
    continue
  }
  set guide [odb::dbRegion_create $block ${unit}_guide]
  $guide setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $guide [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set guide_group [odb::dbGroup_create $guide ${unit}_guide]
  foreach inst [$block getInsts] {
    if {[string match $unit.* [plain_name $inst]]} {
      $guide_group addInst $inst
    }
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $rf_halo_x -halo_width_y $rf_halo_y

supply_net VDD POWER
supply_net VDD_COL POWER
supply_net VSS GROUND
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master
      && [um [[$inst getBBox] xMin]] >= $region_x0 - 0.01
      && [um [[$inst getBBox] xMax]] <= $region_x1 + 0.01
      && [um [[$inst getBBox] yMin]] >= $region_y0 - 0.01} {
    $group addInst $inst
  }
}
connect_supplies

# Record
set report [open $::env(RESULTS_DIR)/2_floorplan.rpt w]
puts $report [format "lanes                 %d" $lanes]
puts $report [format "synthesized cells     %.1f um2 (scan flops counted)" $cell_area]
puts $report [format "projected cells       %.1f um2" $final_area]
puts $report [format "RFs                   %.1f um2" $macro_area]
puts $report [format "projected utilization %.2f%%" [expr {100 * ($final_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "core                  %.2f x %.2f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die                   %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_height / $die_width}]]
puts $report [format "band                  %.2f um" $band]
puts $report [format "west pin pitch        %.3f um" $pin_pitch]
puts $report [format "local cell density    %.3f" $density]
puts $report [format "region PD_COL         %.3f %.3f %.3f %.3f" $region_x0 $region_y0 $region_x1 $core_y1]
puts $report [format "configuration column  %.3f um" $config_width]
puts $report [format "west logic            %.3f um" $west_logic]
puts $report [format "level RF column x     %.3f" $level_x]
for {set column 0} {$column < $value_columns} {incr column} {
  set members_of {}
  foreach entry [lindex $columns $column] {
    lappend members_of [lindex $entry 0]
  }
  puts $report [format "value RF column %d x   %.3f  lanes %s" $column [dict get $column_x $column] $members_of]
}
foreach inst [$block getInsts] {
  if {[is_rf $inst]} {
    set box [$inst getBBox]
    puts $report [format "%-52s %s %8.3f %8.3f" [plain_name $inst] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
}
puts $report [format "PD_COL members        %d" $members]
close $report
puts [read [open $::env(RESULTS_DIR)/2_floorplan.rpt]]

write_db $::env(RESULTS_DIR)/2_floorplan.odb
