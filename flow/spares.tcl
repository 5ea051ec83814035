# Spare cell clusters, placed by query on the floorplan after global placement

set block [ord::get_db_block]
set group [$block findGroup PD_COL]
set core [$block getCoreArea]
set lanes [lane_count]
set band_height [expr {double([$core dy]) / $lanes}]
set region_box [lindex [[$group getRegion] getBoundaries] 0]
set region [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
lassign $region region_x0 region_y0 region_x1 region_y1
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set clock_nets [list lane [[$block findBTerm clk_core] getNet] config [[$block findBTerm pclk] getNet]]

# Cluster
# Cells go into one row in the order that the settings give. Each kind of
# cell is named once per cluster, with a number where it repeats.
set cluster {}
set cluster_width 0
set kinds {}
foreach {name count} $spare_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    set kind [string tolower [regsub {x[0-9p]+_ASAP7.*$} $name {}]]
    dict incr kinds $kind
    lappend cluster [list $master $kind]
    incr cluster_width [$master getWidth]
  }
}
set cluster [lmap entry $cluster {
  lassign $entry master kind
  expr {[dict get $kinds $kind] > 1 ? [list $master $kind[incr repeat($kind)]] : $entry}
}]
set cluster_area [expr {[um $cluster_width] * [um $row_height]}]

# Rows and what blocks them
# Row pieces by their y, and the x spans that taps, RFs, halos and spares
# already placed take in each.
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
proc take {x0 y0 x1 y1} {
  global core row_height pieces taken
  set first [expr {($y0 - [$core yMin]) / $row_height}]
  set last [expr {($y1 - 1 - [$core yMin]) / $row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    set y [expr {[$core yMin] + $row * $row_height}]
    if {[dict exists $pieces $y]} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  take {*}[lindex $halos end]
}

# Domain of a box: PD_COL, always-on, or split across the region's edge
proc domain_of {x0 y0 x1 y1} {
  global region_x0 region_y0 region_x1 region_y1
  if {$x0 >= $region_x0 && $x1 <= $region_x1 && $y0 >= $region_y0 && $y1 <= $region_y1} {
    return PD_COL
  }
  if {$x1 <= $region_x0 || $x0 >= $region_x1 || $y1 <= $region_y0 || $y0 >= $region_y1} {
    return always-on
  }
  return split
}

# Legal place of a cluster nearest a target, within a box and in a domain
# (or any). Returns {x y orient domain}, or nothing.
proc find_place {target_x target_y box domain} {
  global pieces taken site_width row_height cluster_width region_x0
  lassign $box box_x0 box_y0 box_x1 box_y1
  set box_x0 [expr {max($box_x0, $region_x0)}]
  set best {}
  dict for {y list} $pieces {
    if {$y < $box_y0 || $y + $row_height > $box_y1} {
      continue
    }
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach piece $list {
      lassign $piece piece_x0 piece_x1 orient
      set low [expr {max($piece_x0, $box_x0)}]
      set high [expr {min($piece_x1, $box_x1) - $cluster_width}]
      set low [expr {$piece_x0 + (($low - $piece_x0 + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$piece_x0 + (($high - $piece_x0) / $site_width) * $site_width}]
      if {$low > $high} {
        continue
      }
      set near [expr {$piece_x0 + round(double($target_x - $piece_x0) / $site_width) * $site_width}]
      set candidates [list [expr {min(max($near, $low), $high)}]]
      foreach span $spans {
        lassign $span span_x0 span_x1
        lappend candidates [expr {$piece_x0 + (($span_x1 - $piece_x0 + $site_width - 1) / $site_width) * $site_width}]
        lappend candidates [expr {$piece_x0 + (($span_x0 - $cluster_width - $piece_x0) / $site_width) * $site_width}]
      }
      foreach x $candidates {
        if {$x < $low || $x > $high} {
          continue
        }
        set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best ne {} && $cost >= [lindex $best 0]} {
          continue
        }
        set free 1
        foreach span $spans {
          lassign $span span_x0 span_x1
          if {$x < $span_x1 && $span_x0 < $x + $cluster_width} {
            set free 0
            break
          }
        }
        set place_domain [domain_of $x $y [expr {$x + $cluster_width}] [expr {$y + $row_height}]]
        if {$free && $place_domain ne "split" && ($domain eq "any" || $domain eq $place_domain)} {
          set best [list $cost $x $y $orient $place_domain]
        }
      }
    }
  }
  lrange $best 1 end
}

# Inserts one cluster, fixed, its inputs on its own tie cell and its flop on
# the clock port net of its place
set spares {}
set kept {}
set table {}
proc insert_cluster {place_name target_x target_y box domain} {
  global block group cluster cluster_width row_height region_x1 clock_nets spares kept table
  set found [find_place $target_x $target_y $box $domain]
  if {$found eq {}} {
    return 0
  }
  lassign $found x y orient domain
  set index [llength $table]
  set clock [expr {$x >= $region_x1 ? "config" : "lane"}]
  set tie_net [odb::dbNet_create $block spare_${index}_tie]
  set cursor $x
  foreach entry $cluster {
    lassign $entry master kind
    set inst [odb::dbInst_create $block $master spare_${index}_$kind]
    $inst setOrient $orient
    $inst setLocation $cursor $y
    $inst setPlacementStatus FIRM
    if {$domain eq "PD_COL"} {
      $group addInst $inst
    }
    set flop 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect [dict get $clock_nets $clock]
        set flop 1
      } elseif {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [string match TIE* [$master getName]])} {
        $iterm connect $tie_net
      }
    }
    if {!$flop} {
      lappend kept [$inst getName]
    }
    lappend spares $inst
    incr cursor [$master getWidth]
  }
  take $x $y [expr {$x + $cluster_width}] [expr {$y + $row_height}]
  set band [expr {int(($y - [[$block getCoreArea] yMin]) / $::band_height)}]
  lappend table [list $index [um $x] [um $y] $domain $band $place_name [dict get $clock_nets $clock]]
  return 1
}

# RF columns
# Each distinct x of an RF starts a column, which ends at its widest RF.
# Channels lie between the halos of neighbouring columns.
set columns {}
set value_rf {}
foreach inst [$block getInsts] {
  if {[is_rf $inst]} {
    set box [$inst getBBox]
    set east [$box xMax]
    if {[dict exists $columns [$box xMin]]} {
      set east [expr {max($east, [dict get $columns [$box xMin]])}]
    }
    dict set columns [$box xMin] $east
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      dict set value_rf [lane_of $inst] [$box xMin]
    }
  }
}
set columns [lsort -integer -stride 2 -index 0 $columns]
set level_x [lindex $columns 0]
set halo_x [dbu $rf_halo_x]

# Lane bands
# Each band gets one cluster west of the level RF column, halfway across the
# lane's logic, and one in the channel on the pin side of its value RF, both
# at the band's centre and in the lane's own domain.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set y0 [expr {round([$core yMin] + $lane * $band_height)}]
  set y1 [expr {round([$core yMin] + ($lane + 1) * $band_height)}]
  set centre [expr {($y0 + $y1) / 2}]
  set domain [expr {$centre >= $region_y0 && $centre < $region_y1 ? "PD_COL" : "always-on"}]
  set west_x1 [expr {$level_x - $halo_x}]
  set target [expr {($region_x0 + $west_x1 - $cluster_width) / 2}]
  if {![insert_cluster "band $lane west" $target $centre [list $region_x0 $y0 $west_x1 $y1] $domain]} {
    error "spares: no place west of the level RFs in band $lane"
  }
  set column_x0 [dict get $value_rf $lane]
  set channel_x1 [expr {$column_x0 - $halo_x}]
  set channel_x0 $channel_x1
  foreach {x0 x1} $columns {
    if {$x1 <= $column_x0} {
      set channel_x0 [expr {$x1 + $halo_x}]
    }
  }
  set target [expr {($channel_x0 + $channel_x1 - $cluster_width) / 2}]
  if {![insert_cluster "band $lane channel" $target $centre [list $channel_x0 $y0 $channel_x1 $y1] $domain]} {
    error "spares: no place in the channel west of lane $lane's value RF"
  }
}

# Configuration column
# Evenly over its height, in its middle
set config_x0 $region_x1
set config_x1 [$core xMax]
set step [expr {double([$core dy]) / max(1, $spare_config_clusters)}]
for {set index 0} {$index < $spare_config_clusters} {incr index} {
  set y [expr {round([$core yMin] + ($index + 0.5) * $step)}]
  set target [expr {($config_x0 + $config_x1 - $cluster_width) / 2}]
  set box [list $config_x0 [expr {round($y - $step / 2)}] $config_x1 [expr {round($y + $step / 2)}]]
  if {![insert_cluster "configuration" $target $y $box always-on]} {
    error "spares: no place in the configuration column near y = [um $y] um"
  }
}

# The rest, evenly over the free core
# Each goes to the point of a 2 um grid farthest from the clusters already
# placed, counting the edges of the core and of the always-on strip at half
# that distance, outside halos and the strip.
set grid [dbu 2.0]
set points {}
for {set x [expr {$region_x0 + $grid / 2}]} {$x < [$core xMax]} {incr x $grid} {
  for {set y [expr {[$core yMin] + $grid / 2}]} {$y < [$core yMax]} {incr y $grid} {
    set free 1
    foreach halo $halos {
      lassign $halo x0 y0 x1 y1
      if {$x >= $x0 - $cluster_width && $x < $x1 && $y >= $y0 - $row_height && $y < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend points [list $x $y]
    }
  }
}
set centres [lmap row $table {
  lassign $row index x y
  list [expr {[dbu $x] + $cluster_width / 2}] [expr {[dbu $y] + $row_height / 2}]
}]
while {[llength $table] < $spare_clusters} {
  if {[llength $points] == 0} {
    error "spares: no room for cluster [llength $table] of $spare_clusters"
  }
  set best -1
  set best_score -1
  set index 0
  foreach point $points {
    lassign $point x y
    set score [expr {2 * min($x - $region_x0, [$core xMax] - $x, $y - [$core yMin], [$core yMax] - $y)}]
    foreach centre $centres {
      lassign $centre cx cy
      set score [expr {min($score, hypot($x - $cx, $y - $cy))}]
    }
    if {$score > $best_score} {
      set best $index
      set best_score $score
    }
    incr index
  }
  lassign [lindex $points $best] x y
  set points [lreplace $points $best $best]
  set box [list [expr {$x - $cluster_width / 2 - $grid}] [expr {$y - $grid}] \
    [expr {$x + $cluster_width / 2 + $grid}] [expr {$y + $grid}]]
  if {[insert_cluster "even" [expr {$x - $cluster_width / 2}] $y $box any]} {
    lappend centres [list $x $y]
  }
}

# Domains and rails
# Every cluster lies wholly on one side of the region's edge, so the
# assignment by place must leave each where it was inserted.
assign_domains
foreach inst $spares {
  set inside [expr {[$inst getGroup] eq $group}]
  set expected [expr {[domain_of {*}[lmap side {xMin yMin xMax yMax} {[$inst getBBox] $side}]] eq "PD_COL"}]
  if {$inside != $expected} {
    error "spares: assign_domains moved [$inst getName] across the edge of PD_COL"
  }
}

# Keep
# Rails are connected first, since a kept cell's pins cannot be connected.
# The tree builder leaves a flop that is kept off the tree, so only the
# gates, the ties and their nets are kept from repair.
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets [lmap row $table {format spare_%d_tie [lindex $row 0]}]]

# Report
puts "spares: [llength $table] clusters of [llength $cluster] cells, [format %.3f $cluster_area] um2 each, [format %.1f [expr {[llength $table] * $cluster_area}]] um2 in all"
puts [format "spares: %-7s %8s %8s  %-9s %4s  %-18s %s" cluster x y domain band place clock]
foreach row $table {
  lassign $row index x y domain band place_name clock_net
  puts [format "spares: %-7d %8.3f %8.3f  %-9s %4d  %-18s %s" $index $x $y $domain $band $place_name [$clock_net getName]]
}
