# Spare cells of the tape-out base against their placement rules

# Cluster names and contents
# A cell counts as a free spare only if its name matches, every input but
# the flop's clock is on its cluster's tie net, and its outputs have no
# load. A spare that an ECO has connected keeps its name and shows as used.
set spare_name {^spare_(.+)_([^_]+)$}
set cluster_cells {DFFHQNx1 1 NAND2x1 1 NOR2x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 INVx1 2 BUFx2 1 TIELOx1 1}
set tie_cell TIELOx1
set lane_clock clk_core
set config_clock pclk
set config_minimum 8

# Spare area over the standard cells of the DEF (cells and taps, spares
# included, RFs and fill left out), against a target of 1.5% of the routed
# cells. Below 1% (43 um2 of 4,280 um2, about 37 clusters) little is left
# beyond the 22 clusters that the band and column rules place. Above 2%
# (86 um2, 0.65 points of utilization) the routed design, at 52.9% without
# spares, comes within half a point of the 54% limit. A placed DEF lacks the
# tree and repair cells, so its share reads about 6% higher than the routed
# one.
set area_bounds {0.010 0.020}

source [file join [file dirname [info script]] .. flow setup.tcl]

if {![info exists ::env(DEF_FILE)]} {
  error "spare_check: DEF_FILE is not set"
}
read_lefs
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set faults 0
set fault_counts {}
proc fault {kind message} {
  global faults fault_counts
  incr faults
  dict incr fault_counts $kind
  if {[dict get $fault_counts $kind] <= 20} {
    puts "spare_check: $kind: $message"
  }
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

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

proc cell_type {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} type
  return $type
}

# Bands
set core [box_list [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set lanes [lane_count]
set band_height [expr {double($core_y1 - $core_y0) / $lanes}]
proc band_of {y} {
  global core_y0 band_height lanes
  expr {min($lanes - 1, max(0, int(floor(($y - $core_y0) / $band_height))))}
}

# Region
set region [$block findRegion PD_COL]
set group [$block findGroup PD_COL]
if {$region eq "NULL" || $group eq "NULL"} {
  error "spare_check: no region or group PD_COL in $::env(DEF_FILE)"
}
set region_boxes {}
foreach box [$region getBoundaries] {
  lappend region_boxes [box_list $box]
}
if {[llength $region_boxes] == 0} {
  error "spare_check: region PD_COL has no area"
}
set region_east [tcl::mathfunc::max {*}[lmap box $region_boxes {lindex $box 2}]]
set vdd [$block findNet VDD]
set vdd_col [$block findNet VDD_COL]

# The band's own domain is the one at its centre line.
for {set band 0} {$band < $lanes} {incr band} {
  set y [expr {$core_y0 + ($band + 0.5) * $band_height}]
  set own($band) always-on
  foreach box $region_boxes {
    lassign $box x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1} {
      set own($band) PD_COL
    }
  }
}

# RF columns, channels and halos
set halos {}
set columns {}
foreach inst [$block getInsts] {
  if {![is_rf $inst]} {
    continue
  }
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  lappend halos [list [plain_name $inst] [list \
    [expr {$x0 - [dbu $rf_halo_x]}] [expr {$y0 - [dbu $rf_halo_y]}] \
    [expr {$x1 + [dbu $rf_halo_x]}] [expr {$y1 + [dbu $rf_halo_y]}]]]
  if {[dict exists $columns $x0]} {
    set x1 [expr {max($x1, [dict get $columns $x0])}]
  }
  dict set columns $x0 $x1
}
if {[dict size $columns] < 2} {
  error "spare_check: found [dict size $columns] RF columns in $::env(DEF_FILE)"
}
set columns [lsort -integer -stride 2 -index 0 $columns]
set level_x0 [lindex $columns 0]
set channels {}
foreach {x0 x1} [lrange $columns 1 end-1] {
  lappend channels $x0
  lappend channels $x1
}
set strip_east [expr {$core_x0 + [dbu $west_strip]}]
puts [format "spare_check: %d lanes, bands of %.3f um, level RFs from x = %.3f um, %d channels, configuration column from x = %.3f um" \
  $lanes [um $band_height] [um $level_x0] [expr {[llength $channels] / 2}] [um $region_east]]

proc place_of {box} {
  global level_x0 channels region_east
  lassign $box x0 y0 x1 y1
  if {$x0 >= $region_east} {
    return config
  }
  if {$x1 <= $level_x0} {
    return west
  }
  foreach {left right} $channels {
    if {$x0 >= $left && $x1 <= $right} {
      return channel
    }
  }
  return elsewhere
}

# Clock source through buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "an undriven net [$net getName]"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set type [cell_type [$driver getMaster]]
    if {![regexp {^(BUF|INV|HB|CKINV)} $type] || [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return "[plain_name $driver] ($type)"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "a chain deeper than 64 cells"
}

# Spares by cluster
set clusters {}
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set standard_area [expr {$standard_area + double([$master getWidth]) * [$master getHeight]}]
  if {[regexp $spare_name [plain_name $inst] -> cluster kind]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] == 0} {
  fault none "no cell is named like $spare_name"
}

set cell_count {}
set cell_used {}
set cell_area {}
set cell_vts {}
set spare_area 0.0
set tally {}
set flops {}
set counted 0
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  set members {}
  foreach inst $cells {
    dict set members $inst 1
  }

  # Contents
  set types {}
  set ties {}
  foreach inst $cells {
    set type [cell_type [$inst getMaster]]
    dict incr types $type
    if {$type eq $tie_cell} {
      lappend ties $inst
    }
  }
  set complete 1
  foreach type [lsort -unique [concat [dict keys $types] [dict keys $cluster_cells]]] {
    set have [expr {[dict exists $types $type] ? [dict get $types $type] : 0}]
    set want [expr {[dict exists $cluster_cells $type] ? [dict get $cluster_cells $type] : 0}]
    if {$have != $want} {
      fault cluster "cluster $cluster has $have $type, not $want"
      set complete 0
    }
  }
  set tie_net NULL
  if {[llength $ties] == 1} {
    set tie_net [[lindex $ties 0] findITerm L]
    set tie_net [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getNet]}]
  }

  # Place and domain
  set placed 1
  set domains {}
  set box {}
  foreach inst $cells {
    set name [plain_name $inst]
    if {![$inst isPlaced]} {
      fault placed "$name is not placed"
      set placed 0
      continue
    }
    if {![$inst isFixed]} {
      fault fixed "$name is [$inst getPlacementStatus], not fixed"
    }
    set cell_box [box_list [$inst getBBox]]
    if {$box eq {}} {
      set box $cell_box
    } else {
      lassign $box x0 y0 x1 y1
      lassign $cell_box cx0 cy0 cx1 cy1
      set box [list [expr {min($x0, $cx0)}] [expr {min($y0, $cy0)}] [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}]]
    }
    foreach entry $halos {
      lassign $entry rf halo
      if {[overlap $cell_box $halo]} {
        fault halo "$name lies in the halo of $rf"
      }
    }
    if {[lindex $cell_box 0] < $strip_east} {
      fault strip "$name lies in the always-on strip west of x = [format %.3f [um $strip_east]] um"
    }
    set within 0
    set touching 0
    foreach region_box $region_boxes {
      incr within [inside $cell_box $region_box]
      incr touching [overlap $cell_box $region_box]
    }
    if {$within} {
      set domain PD_COL
    } elseif {!$touching} {
      set domain always-on
    } else {
      fault split "$name of cluster $cluster lies across the edge of PD_COL"
      set domain edge
    }
    dict set domains $domain 1
    set member [expr {[$inst getGroup] eq $group}]
    if {$domain eq "PD_COL" && !$member} {
      fault domain "$name lies in PD_COL but is not in its group"
    } elseif {$domain eq "always-on" && $member} {
      fault domain "$name is in the group of PD_COL but lies outside the region"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "POWER"} {
        continue
      }
      set rail [$iterm getNet]
      set expected [expr {$domain eq "PD_COL" ? $vdd_col : $vdd}]
      if {$domain ne "edge" && $rail ne $expected} {
        set rail_name [expr {$rail eq "NULL" ? "nothing" : [$rail getName]}]
        fault domain "$name has [[$iterm getMTerm] getName] on $rail_name, not [$expected getName]"
      }
    }
  }
  if {[dict size $domains] > 1} {
    fault split "cluster $cluster has cells in [join [lsort [dict keys $domains]] { and }]"
  }
  set place none
  set band -1
  if {$placed && $box ne {}} {
    set place [place_of $box]
    set band [band_of [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]]
  }

  # Ties, loads, scan and clock
  set free 1
  foreach inst $cells {
    set name [plain_name $inst]
    set master [$inst getMaster]
    set type [cell_type $master]
    set vt [regsub {^.*_} [$master getName] {}]
    set cell_free 1
    set flop 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK"} {
        set flop 1
      }
    }
    foreach pin {SI SE} {
      if {[$master findMTerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        fault scan "$name is a scan flop ($type), $pin on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        set cell_free 0
      }
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getSigType] eq "CLOCK"} {
        set expected [expr {$place eq "config" ? $config_clock : $lane_clock}]
        if {$net eq "NULL"} {
          fault clock "$name/$pin is unconnected, expected $expected"
          continue
        }
        set source [clock_source $net]
        dict lappend flops $source $name
        if {$place ne "none" && $source ne $expected} {
          fault clock "$name/$pin in the $place place traces to $source, not port $expected"
        }
      } elseif {[$iterm isInputSignal] && $pin ni {SI SE}} {
        if {$net eq "NULL"} {
          fault tie "$name/$pin is unconnected"
          set cell_free 0
        } elseif {$net ne $tie_net} {
          # A flop's D off the tie may be a scan chain running through it.
          fault [expr {$flop ? "scan" : "tie"}] "$name/$pin is on [$net getName], not on the tie net of cluster $cluster"
          set cell_free 0
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && !($type eq $tie_cell && [dict exists $members [$load getInst]])} {
            incr loads
          }
        }
        if {$loads} {
          fault used "$name/$pin drives $loads loads outside its cluster's ties"
          set cell_free 0
        }
      }
    }
    dict incr cell_count $type
    dict set cell_vts $type $vt 1
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {$cell_free} {
      dict set cell_area $type [expr {[dict exists $cell_area $type] ? [dict get $cell_area $type] + $area : $area}]
      set spare_area [expr {$spare_area + $area}]
    } else {
      dict incr cell_used $type
      set free 0
    }
  }

  # Only whole, free clusters in one domain count for the bands.
  if {$complete && $placed && $free && [dict size $domains] == 1 && ![dict exists $domains edge]} {
    dict incr tally [list $band [lindex [dict keys $domains] 0] $place]
    incr counted
  }
}

# Clusters by band, domain and place
proc tally_of {band domain place} {
  global tally
  set key [list $band $domain $place]
  expr {[dict exists $tally $key] ? [dict get $tally $key] : 0}
}

set places {west channel config elsewhere}
puts "spare_check: clusters by lane band, domain and place"
puts [format "spare_check: %-4s  %-16s  %-9s  %5s  %7s  %6s  %9s  %5s" band "y (um)" domain west channel config elsewhere total]
for {set band 0} {$band < $lanes} {incr band} {
  set y0 [expr {$core_y0 + $band * $band_height}]
  foreach domain {always-on PD_COL} {
    set counts [lmap place $places {tally_of $band $domain $place}]
    set total [tcl::mathop::+ {*}$counts]
    if {$total == 0 && $domain ne $own($band)} {
      continue
    }
    puts [format "spare_check: %-4d  %6.2f to %6.2f  %-9s  %5d  %7d  %6d  %9d  %5d" $band \
      [um $y0] [um [expr {$y0 + $band_height}]] $domain {*}$counts $total]
  }
}
set config_count 0
foreach key [dict keys $tally] {
  if {[lindex $key 2] eq "config"} {
    incr config_count [dict get $tally $key]
  }
}
puts "spare_check: [dict size $clusters] clusters named, $counted whole and free, $config_count in the configuration column"

for {set band 0} {$band < $lanes} {incr band} {
  foreach place {west channel} {
    if {[tally_of $band $own($band) $place] == 0} {
      set where [expr {$place eq "west" ? "west of the level RFs" : "in a channel between RF columns"}]
      fault band "lane band $band has no whole free cluster of its own domain ($own($band)) $where"
    }
  }
}
if {$config_count < $config_minimum} {
  fault config "the configuration column holds $config_count clusters, fewer than $config_minimum"
}

# Cells by type and area
puts [format "spare_check: %-9s  %5s  %4s  %10s  %s" cell count used "area (um2)" vt]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_total 0
set used_total 0
foreach type [lsort -unique [concat [dict keys $cluster_cells] [dict keys $cell_count]]] {
  set count [expr {[dict exists $cell_count $type] ? [dict get $cell_count $type] : 0}]
  set used [expr {[dict exists $cell_used $type] ? [dict get $cell_used $type] : 0}]
  set area [expr {[dict exists $cell_area $type] ? [dict get $cell_area $type] / $dbu2 : 0.0}]
  set vts [expr {[dict exists $cell_vts $type] ? [join [dict keys [dict get $cell_vts $type]] ,] : "-"}]
  incr cell_total $count
  incr used_total $used
  puts [format "spare_check: %-9s  %5d  %4d  %10.3f  %s" $type $count $used $area $vts]
}
set share [expr {$spare_area / $standard_area}]
puts [format "spare_check: %-9s  %5d  %4d  %10.3f" total $cell_total $used_total [expr {$spare_area / $dbu2}]]
puts [format "spare_check: free spares %.3f um2 of %.3f um2 of standard cells, %.2f%% (bounds %.1f%% to %.1f%%)" \
  [expr {$spare_area / $dbu2}] [expr {$standard_area / $dbu2}] [expr {100 * $share}] \
  [expr {100 * [lindex $area_bounds 0]}] [expr {100 * [lindex $area_bounds 1]}]]
if {$share < [lindex $area_bounds 0] || $share > [lindex $area_bounds 1]} {
  fault area [format "free spares take %.2f%% of the standard-cell area, outside %.1f%% to %.1f%%" \
    [expr {100 * $share}] [expr {100 * [lindex $area_bounds 0]}] [expr {100 * [lindex $area_bounds 1]}]]
}

# Flop clocks
set sources {}
dict for {source names} $flops {
  lappend sources "[llength $names] on $source"
}
puts "spare_check: spare flop clocks: [expr {[llength $sources] ? [join $sources {, }] : {none}}]"

dict for {kind count} $fault_counts {
  if {$count > 20} {
    puts "spare_check: $kind: [expr {$count - 20}] more faults of this kind"
  }
}
if {$faults} {
  puts "spare_check: FAIL, $faults faults"
  exit 1
}
puts "spare_check: PASS"
exit 0
