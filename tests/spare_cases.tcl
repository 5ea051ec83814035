# Bad layouts for the spare check, each made from a good placed DEF

source [file join [file dirname [info script]] .. flow setup.tcl]

# The spare names are the check's own setting.
set check [open [file join [file dirname [info script]] spare_check.tcl]]
foreach line [split [read $check] \n] {
  if {[string match "set spare_name *" $line]} {
    eval $line
  }
}
close $check

read_lefs
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set case $::env(SPARE_CASE)

# Clusters with their band, domain and place
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / [lane_count]}]
set group [$block findGroup PD_COL]
set region [lindex [[$group getRegion] getBoundaries] 0]
set columns {}
foreach inst [$block getInsts] {
  if {[is_rf $inst]} {
    dict set columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set columns [lsort -integer -stride 2 -index 0 $columns]
set level_x0 [lindex $columns 0]
set level_x1 [lindex $columns 1]

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp $spare_name [plain_name $inst] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set summary {}
dict for {cluster cells} $clusters {
  set x0 [set y0 1e12]
  set x1 [set y1 -1e12]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set band [expr {int((($y0 + $y1) / 2.0 - [$core yMin]) / $band_height)}]
  set inside [expr {$x0 >= [$region xMin] && $x1 <= [$region xMax] && $y0 >= [$region yMin] && $y1 <= [$region yMax]}]
  if {$x0 >= [$region xMax]} {
    set place config
  } elseif {$x1 <= $level_x0} {
    set place west
  } else {
    set place elsewhere
    foreach {left right} [lrange $columns 1 end-1] {
      if {$x0 >= $left && $x1 <= $right} {
        set place channel
      }
    }
  }
  dict set summary $cluster [list $band [expr {$inside ? "PD_COL" : "always-on"}] $place $x0 $y0]
}

proc pick {band place} {
  global summary
  set found {}
  dict for {cluster entry} $summary {
    lassign $entry cluster_band domain cluster_place
    if {($band eq "*" || $cluster_band == $band) && $cluster_place eq $place} {
      lappend found $cluster
    }
  }
  if {[llength $found] == 0} {
    error "spare_cases: the good layout has no $place cluster in band $band"
  }
  lsort -dictionary $found
}

proc cells {cluster} {
  dict get $::clusters $cluster
}

proc cell {cluster type {index 0}} {
  set found {}
  foreach inst [cells $cluster] {
    if {[string match ${type}_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] <= $index} {
    error "spare_cases: cluster $cluster has no $type number $index"
  }
  lindex [lsort $found] $index
}

proc remove {cluster} {
  foreach inst [cells $cluster] {
    odb::dbInst_destroy $inst
  }
}

# A fixed cell must be unfixed to move.
proc shift {inst dx dy} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}

proc move_to {cluster x y} {
  lassign [dict get $::summary $cluster] band domain place x0 y0
  foreach inst [cells $cluster] {
    shift $inst [expr {$x - $x0}] [expr {$y - $y0}]
  }
}

# Scan input and enable nets of the first stitched flop
proc chain_nets {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
      return [list [$scan_in getNet] [[$inst findITerm SE] getNet]]
    }
  }
  error "spare_cases: no stitched scan flop"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

switch $case {
  band_west {
    # Lane 4's clusters west of the level RFs removed
    foreach cluster [pick 4 west] {
      remove $cluster
    }
  }
  band_channel {
    foreach cluster [pick 0 channel] {
      remove $cluster
    }
  }
  band_domain {
    # Lane 2's west clusters moved one band north into PD_COL, group and rail unchanged
    foreach cluster [pick 2 west] {
      foreach inst [cells $cluster] {
        shift $inst 0 [expr {int(ceil($band_height / $row_height)) * $row_height}]
      }
    }
  }
  config {
    foreach cluster [lrange [pick * config] 7 end] {
      remove $cluster
    }
  }
  split {
    # The flop of a lane 3 cluster two rows below the region's south edge
    set flop [cell [lindex [pick 3 west] 0] DFFHQNx1]
    lassign [$flop getLocation] x y
    shift $flop 0 [expr {[$region yMin] - 2 * $row_height - $y}]
  }
  cluster {
    odb::dbInst_destroy [cell [lindex [pick 1 west] 0] XOR2x1]
  }
  halo {
    # A lane 1 channel cluster moved against the level RF column
    set cluster [lindex [pick 1 channel] 0]
    lassign [dict get $summary $cluster] band domain place x0 y0
    move_to $cluster [expr {$level_x1 + [dbu 0.216]}] $y0
  }
  strip {
    set cluster [lindex [pick 0 west] 0]
    lassign [dict get $summary $cluster] band domain place x0 y0
    move_to $cluster [$core xMin] $y0
  }
  tie {
    [[cell [lindex [pick 5 channel] 0] NAND2x1] findITerm A] disconnect
  }
  clock {
    # A configuration column flop on clk_core instead of pclk
    [[cell [lindex [pick * config] 0] DFFHQNx1] findITerm CLK] connect [$block findNet clk_core]
  }
  scan {
    # A spare flop swapped for a scan flop on a chain
    set cluster [lindex [pick 2 channel] 0]
    set flop [cell $cluster DFFHQNx1]
    set name [$flop getName]
    set location [$flop getLocation]
    set orient [$flop getOrient]
    set master [[ord::get_db] findMaster [regsub {^DFFHQNx1} [[$flop getMaster] getName] SDFHx1]]
    set nets {}
    foreach iterm [$flop getITerms] {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set chain [chain_nets]
    odb::dbInst_destroy $flop
    set flop [odb::dbInst_create $block $master $name]
    $flop setLocation {*}$location
    $flop setOrient $orient
    $flop setPlacementStatus FIRM
    foreach pin {CLK D VDD VSS} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$flop findITerm SI] connect [lindex $chain 0]
    [$flop findITerm SE] connect [lindex $chain 1]
  }
  scan_d {
    # A spare flop's D on a chain's scan net
    [[cell [lindex [pick 1 channel] 0] DFFHQNx1] findITerm D] connect [lindex [chain_nets] 0]
  }
  used {
    # An ECO's use: one inverter driving the other
    set cluster [lindex [pick 6 west] 0]
    set net [odb::dbNet_create $block spare_case_used]
    [[cell $cluster INVx1 0] findITerm Y] connect $net
    [[cell $cluster INVx1 1] findITerm A] connect $net
  }
  domain {
    # A lane 3 cluster taken out of PD_COL's group and put on VDD
    foreach inst [cells [lindex [pick 3 channel] 0]] {
      $group removeInst $inst
      [$inst findITerm VDD] connect [$block findNet VDD]
    }
  }
  fixed {
    foreach inst [cells [lindex [pick 0 channel] 0]] {
      $inst setPlacementStatus PLACED
    }
  }
  area {
    # Only the clusters that the band and column rules need
    set keep [lrange [pick * config] 0 7]
    for {set band 0} {$band < [lane_count]} {incr band} {
      lappend keep [lindex [pick $band west] 0] [lindex [pick $band channel] 0]
    }
    foreach cluster [dict keys $clusters] {
      if {$cluster ni $keep} {
        remove $cluster
      }
    }
  }
  none {
    foreach cluster [dict keys $clusters] {
      remove $cluster
    }
  }
  default {
    error "spare_cases: no case $case"
  }
}

write_def $::env(SPARE_BAD_DEF)
