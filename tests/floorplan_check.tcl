# Placed design against the floorplan targets and the flow's settings

# flow/setup.tcl reads FLOW_SETTINGS, a grade's settings or a bad case's
source [file join [file dirname [info script]] .. flow setup.tcl]

read_lefs
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set faults 0

proc fault {kind message} {
  global faults
  puts "floorplan_check: $kind: $message"
  incr faults
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Boxes that share area, touching edges aside
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {inner outer} {
  lassign $inner ax0 ay0 ax1 ay1
  lassign $outer bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
puts [format "floorplan_check: die %.3f x %.3f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect / $aspect_ratio - 1) > 0.01} {
  fault aspect [format "height over width is %.4f, not %.2f within 1%%" $aspect $aspect_ratio]
}

# Utilization
# The target holds for the routed design, which only adds cells, so a placed
# design above it already misses.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
puts [format "floorplan_check: utilization %.1f%% (cells, taps and RFs over the core)" [expr {100 * $utilization}]]
if {$utilization > $target_utilization} {
  fault utilization [format "%.1f%% is over the routed target of %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# Pins
# Lane widths come from the port bits, so the rule holds at any LANES.
set lanes [lane_count]
set lane_ports {in_lvl_data in_lvl_valid in_lvl_ready in_val_data in_val_valid in_val_ready
                out_value out_offset out_validity out_level}
set expected {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == 3} {
    lappend expected out_valid out_ready out_end
  }
  foreach port $lane_ports {
    set bits 0
    while {[$block findBTerm "$port\[$bits\]"] ne "NULL"} {
      incr bits
    }
    set width [expr {$bits / $lanes}]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend expected "$port\[[expr {$lane * $width + $bit}]\]"
    }
  }
}

set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fault pins "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side other
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  }
  if {[regexp {^(in|out)_} $name]} {
    if {$side ne "west"} {
      fault pins "lane port $name is on the $side edge"
    }
    lappend west [list [$box yMin] $name]
  } elseif {[regexp {^(apb_|scan_|col_iso$|clk_core$|pclk$|rst_core_n$|presetn$)} $name]} {
    if {$side ne "east"} {
      fault pins "$name is on the $side edge, not the east"
    }
  }
}
set order {}
foreach entry [lsort -integer -index 0 $west] {
  lappend order [lindex $entry 1]
}
if {$order ne $expected} {
  for {set index 0} {$index < [llength $expected]} {incr index} {
    if {[lindex $order $index] ne [lindex $expected $index]} {
      break
    }
  }
  fault pins "west pin $index from the south is [lindex $order $index], expected [lindex $expected $index]"
}
puts "floorplan_check: [llength $order] lane pins on the west edge for $lanes lanes"

# RFs
set rf_halos {}
foreach inst [$block getInsts] {
  if {![is_rf $inst]} {
    continue
  }
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    fault rf "$name is placed [$inst getOrient], not R0 or MX"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getBBox] xMin] != [$box xMin]} {
      fault rf "$name has pin [[$iterm getMTerm] getName] off its west edge"
      break
    }
  }
  lappend rf_halos [list $name [list \
    [expr {[$box xMin] - [dbu $rf_halo_x]}] [expr {[$box yMin] - [dbu $rf_halo_y]}] \
    [expr {[$box xMax] + [dbu $rf_halo_x]}] [expr {[$box yMax] + [dbu $rf_halo_y]}]]]
}
puts "floorplan_check: [llength $rf_halos] RFs"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_list [$inst getBBox]]
  foreach entry $rf_halos {
    lassign $entry rf halo
    if {[overlap $box $halo]} {
      fault halo "[plain_name $inst] lies in the halo of $rf"
    }
  }
}

# Region
set region [$block findRegion PD_COL]
set group [$block findGroup PD_COL]
if {$region eq "NULL" || $group eq "NULL"} {
  fault region "no region or group PD_COL"
} else {
  set region_boxes {}
  foreach box [$region getBoundaries] {
    lappend region_boxes [box_list $box]
  }
  set members 0
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set member [expr {[$inst getGroup] eq $group}]
    set lane [lane_of $inst]
    if {$lane >= 3 && !$member} {
      fault region "$name of a switched lane is not in PD_COL"
    }
    if {$member && ($lane >= 0 && $lane < 3 || [regexp {^u_(clamp|merge|config)} $name])} {
      fault region "always-on cell $name is in PD_COL"
    }
    if {![$inst isPlaced]} {
      continue
    }
    set box [box_list [$inst getBBox]]
    if {$member} {
      incr members
      set within 0
      foreach region_box $region_boxes {
        if {[inside $box $region_box]} {
          set within 1
        }
      }
      if {!$within} {
        fault region "$name of PD_COL lies outside the region"
      }
    } else {
      lassign $box x0 y0 x1 y1
      set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      foreach region_box $region_boxes {
        if {[inside [concat $centre $centre] $region_box]} {
          fault region "always-on cell $name lies inside PD_COL"
        }
      }
    }
  }
  puts "floorplan_check: $members cells in PD_COL"
}

# Bumps
# The sites and their nets follow the drop estimate. A bump feeds the M9
# straps of its own net that lie wholly within its pad's x span and cross
# the pad in y. A VDD_COL strap that an edge of PD_COL cuts does not count,
# because the region's grid below it ends at that edge.
source $flow_dir/bumps.tcl
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set region_rfs [switched_rfs]
set sites [bump_sites {*}$bump_offset $bump_phase]

set col_boxes {}
if {$region ne "NULL"} {
  foreach box [$region getBoundaries] {
    lappend col_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

set strap_count 0
foreach net_name {VDD VDD_COL VSS} {
  set straps($net_name) {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        incr strap_count
      }
    }
  }
}
if {$strap_count == 0} {
  fault bumps "no M9 straps of VDD, VDD_COL or VSS, so no bump feeds the grid"
}
if {[llength $sites] == 0} {
  fault bumps "no bump site lies on the die"
}

set half_pad [expr {$bump_pad / 2}]
foreach site $sites {
  lassign $site net_name x y
  set pad [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]
  # Pieces of one strap share its x span and count once.
  set fed {}
  foreach strap $straps($net_name) {
    lassign $strap x0 y0 x1 y1
    if {$x0 < [lindex $pad 0] || $x1 > [lindex $pad 2] || ![overlap $strap $pad]} {
      continue
    }
    if {$net_name eq "VDD_COL"} {
      set whole 0
      foreach col_box $col_boxes {
        lassign $col_box rx0 ry0 rx1 ry1
        if {$x0 >= $rx0 && $x1 <= $rx1 && [overlap $strap $col_box]} {
          set whole 1
        }
      }
      if {!$whole} {
        continue
      }
    }
    dict set fed [list $x0 $x1] 1
  }
  set count [dict size $fed]
  puts [format "floorplan_check: %s bump at (%.1f, %.1f) um feeds %d M9 strap%s" $net_name $x $y $count \
    [expr {$count == 1 ? "" : "s"}]]
  if {$count == 0} {
    fault bumps [format "the %s bump at (%.1f, %.1f) um has no whole %s strap under its %.0f um pad" \
      $net_name $x $y $net_name $bump_pad]
  }
}

# Routing layers
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach {kind layer} [list signal $max_signal_layer clock $max_clock_layer] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level} {
    fault layers "the flow routes $kind nets up to $layer, above M7"
  }
}

# Scan chains
# Each scan input is traced back through buffers and inverters to the flop or
# port that drives it, and that flop must be in the same power domain.
proc scan_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {[$driver findITerm SI] ne "NULL"} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return none
}

set links 0
set flops 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  incr flops
  set driver [scan_driver [$scan_in getNet]]
  if {$driver in {port none}} {
    continue
  }
  incr links
  if {[$driver getGroup] ne [$inst getGroup]} {
    fault scan "[plain_name $driver] feeds the scan input of [plain_name $inst] across the PD_COL edge"
  }
}
puts "floorplan_check: $links chain links among $flops scan flops"
if {$flops > 0 && $links == 0} {
  fault scan "the scan chains are not stitched"
}

if {$faults} {
  puts "floorplan_check: FAIL, $faults faults"
  exit 1
}
puts "floorplan_check: PASS"
exit 0
