# ECO 1 on the routed database of release 1.0

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/domains.tcl
source $flow_dir/scenes.tcl

read_scene_libraries
read_db $::env(BASE_FLOW_DIR)/6_final.odb
set ::clock_tree_built 1
define_timing_scenes
source $platform_dir/setRC.tcl
set_layers
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc is_filler {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

# Opcodes and data of a net's wire, to tell a rerouted net from an untouched one
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set print {}
  set entries [$wire length]
  for {set i 0} {$i < $entries} {incr i} {
    lappend print [$wire getOpcode $i] [$wire getData $i]
  }
  return $print
}

# Layout of 1.0
set places {}
set fillers {}
foreach inst [$block getInsts] {
  set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[is_filler $inst]} {
    lappend fillers [list [$inst getName] {*}$place [$inst getPlacementStatus]]
  } else {
    dict set places [$inst getName] $place
  }
}
set wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires [$net getName] [wire_print $net]
  }
}
puts "eco1: 1.0 has [dict size $places] cells, [llength $fillers] fillers, [dict size $wires] signal nets"

remove_fillers
global_route -start_incremental

# Patch
source $::env(ECO1_PATCH)
set touched {}
set new_cells {}
set new_nets {}
foreach name $eco1_nets {
  set net [odb::dbNet_create $block [db_name $name]]
  dict set new_nets $name $net
}
proc patch_net {name} {
  global block new_nets
  if {[dict exists $new_nets $name]} {
    return [dict get $new_nets $name]
  }
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "eco1: net $name of the patch is not in the database"
  }
  return $net
}

foreach cell $eco1_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend new_cells $inst
  foreach {pin net_name} $pins {
    set net [patch_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

set old_data_nets {}
foreach move $eco1_moves {
  lassign $move register net_name
  set inst [$block findInst [db_name $register]]
  if {$inst eq "NULL"} {
    error "eco1: register $register is not in the database"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net_name]
  lappend old_data_nets [$old getName]
  dict set touched [$old getName] 1
  dict set touched [[patch_net $net_name] getName] 1
}
puts "eco1: [llength $new_cells] cells and [llength $eco1_nets] nets added, [llength $eco1_moves] registers moved"

# Sweep of dead gates
# Registers, macros, clock gates, taps and clamps stay even when they drive
# nothing, and so do the new cells.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match u_clamp* [$inst getName]] || [string match *.eco1_* [$inst getName]]} {
    return 0
  }
  foreach pattern {DFF* SDF* ICG* DHL* DLL* TAPCELL* FILLER*} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set removed_nets {}
set queue $old_data_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![removable $driver]} {
    continue
  }
  set dead 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal] && [has_loads $other]} {
      set dead 0
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $other
    }
  }
  if {!$dead} {
    continue
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [list [plain_name $driver] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach other $outputs {
    if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      lappend removed_nets [$other getName]
      dict unset touched [$other getName]
      odb::dbNet_destroy $other
    }
  }
  foreach other $inputs {
    dict set touched [$other getName] 1
    lappend queue [$other getName]
  }
}
puts "eco1: [llength $removed] dead gates removed, $eco1_dead_expected expected from the netlists"
if {[llength $removed] != $eco1_dead_expected} {
  error "eco1: the sweep removed [llength $removed] gates where the netlists give $eco1_dead_expected"
}

# Region of PD_COL
set group [$block findGroup PD_COL]
set region_boxes {}
foreach box [[$group getRegion] getBoundaries] {
  lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_region {x y} {
  foreach box $::region_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# A point in the region moves to the nearest side of its box, one micron out
proc out_of_region {x y} {
  set margin [dbu 1.0]
  for {set pass 0} {$pass < 4 && [in_region $x $y]} {incr pass} {
    foreach box $::region_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set moves [list [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] \
          [list [expr {$x1 - $x + $margin}] [expr {$x1 + $margin}] $y] \
          [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] \
          [list [expr {$y1 - $y + $margin}] $x [expr {$y1 + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      }
    }
  }
  return [list $x $y]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Initial places
# Each new cell starts at the centroid of the pins it connects to. Cells
# that see only other new cells take their places from the previous pass.
set spots {}
for {set pass 0} {$pass < 5} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $spots $peer]} {
          lassign [dict get $spots $peer] x y
        } elseif {[$peer isPlaced] && ![string match *.eco1_* [$peer getName]]} {
          lassign [center [$other getBBox]] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [center [$bterm getBBox]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set spots $inst [out_of_region [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $spots $inst]} {
    error "eco1: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $spots $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legal places for the new cells only
set statuses {}
set is_new {}
foreach inst $new_cells {
  dict set is_new $inst 1
}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# Sites beside 1.0's low vias
# A new cell pin right beside a via or first-metal wire of an untouched net
# makes the router patch that net as well. The sites within a margin of such
# shapes near the new cells are blocked while the new cells are legalized.
set margin [dbu 0.216]
set window [dbu 10.0]
set near {}
foreach inst $new_cells {
  lassign [dict get $spots $inst] x y
  lappend near [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
}
set blockages {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      if {[[$shape getTechVia] getName] ni {VIA12 VIA23}} {
        continue
      }
      set box [$shape getBox]
      set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[[$shape getTechLayer] getName] eq "M1"} {
      set bounds [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      continue
    }
    lassign $bounds x0 y0 x1 y1
    foreach area $near {
      lassign $area ax0 ay0 ax1 ay1
      if {$x1 > $ax0 && $x0 < $ax1 && $y1 > $ay0 && $y0 < $ay1} {
        lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
          [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        break
      }
    }
  }
}
puts "eco1: [llength $blockages] sites beside 1.0 vias and first-metal wires blocked"

detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach inst $new_cells {
  set box [$inst getBBox]
  foreach region $region_boxes {
    lassign $region x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "eco1: [$inst getName] was placed in PD_COL"
    }
  }
}

# Fill
# Old fillers go back under their own names where no new cell now stands,
# and the filler placement takes the rest.
set rows {}
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set kept 0
set dropped 0
foreach filler $fillers {
  lassign $filler name master_name location orient status
  lassign $location x y
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set overlap 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span left right
      if {$x < $right && $x1 > $left} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr kept
}
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts $inst 1
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set fill {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts $inst]} {
    dict incr fill [[$inst getMaster] getName]
  }
}
set added_fill [tcl::mathop::+ 0 {*}[dict values $fill]]
puts "eco1: $kept fillers put back, $dropped under new cells, $added_fill new fillers"
check_placement -verbose

# 1.0 cells must stay where they were
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$place ne [dict get $places $name]} {
      lappend moved $name
    }
  }
}
if {[llength $moved] > 0} {
  error "eco1: [llength $moved] cells of 1.0 moved, first [lindex $moved 0]"
}

# Domains and rails
set leaks [assign_domains]
if {$leaks > 0} {
  error "eco1: $leaks nets leave PD_COL without a clamp"
}
foreach inst $new_cells {
  if {[$inst getGroup] ne "NULL"} {
    error "eco1: [$inst getName] joined PD_COL"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [[$iterm getNet] getName] ne "VDD"} {
      error "eco1: [$inst getName] is powered from [[$iterm getNet] getName]"
    }
  }
}

# Routing
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [dict size $touched] nets to route"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $results/7_eco_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set_thread_count 4
check_antennas -report_file $results/7_eco_antenna.rpt

# Nets whose wires differ from 1.0
set rerouted 0
set neighbours {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wires $name] && [wire_print $net] ne [dict get $wires $name]} {
    incr rerouted
    if {![dict exists $touched $name]} {
      lappend neighbours $name
    }
  }
}
set file [open $results/7_eco_drc.rpt]
set drc_text [read $file]
close $file
set drc_count [regexp -all -line {^violation type:} $drc_text]
if {$drc_count == 0 && [string trim $drc_text] ne ""} {
  error "eco1: no violations read from a router DRC report that is not empty"
}
puts "eco1: $rerouted nets rerouted ([llength $neighbours] not touched by the patch), $drc_count router DRC violations"

write_db $results/7_eco.odb
write_def $results/7_eco.def

# Report
set report [open $results/eco1_report.txt w]
puts $report "ECO 1 on the routed database of release 1.0\n"
puts $report "Changed registers: [llength $eco1_moves]"
foreach move $eco1_moves {
  puts $report "  [lindex $move 0]"
}
set logic {}
foreach inst $new_cells {
  dict incr logic [[$inst getMaster] getName]
}
puts $report "\nLogic cells added: [llength $new_cells]"
dict for {master count} [lsort -stride 2 $logic] {
  puts $report [format "  %4d %s" $count $master]
}
puts $report "\nFillers: $kept of [llength $fillers] put back, $dropped removed under new cells, $added_fill added"
dict for {master count} [lsort -stride 2 $fill] {
  puts $report [format "  %4d %s" $count $master]
}
puts $report "\nCells removed: [llength $removed]"
foreach cell $removed {
  puts $report "  [lindex $cell 0] ([lindex $cell 1])"
}
puts $report "\nNets removed with them: [llength $removed_nets]"
puts $report "1.0 cells moved: [llength $moved]"
puts $report "Nets routed again: [dict size $touched] touched by the patch, $rerouted with wires that differ from 1.0"
puts $report "Nets rerouted without a change of pins: [llength $neighbours]"
foreach name $neighbours {
  puts $report "  $name"
}
puts $report "Router DRC violations: $drc_count"
puts $report "check_placement: passes"
close $report
