# Bump sites of the chip's grid over the die

# The chip's bumps sit on a 50 um grid, VDD and VSS alternating in both
# directions, and a site belongs to the block when its centre is on the die.
# Two sites of the north half go to VDD_COL, one of each net where the north
# half has both, chosen to be nearest the switched lanes' RFs (value RFs
# counted three times). bump_sites reads die_width, die_height and
# region_rfs, which switched_rfs gives.
proc switched_rfs {} {
  set rfs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_rf $inst]} {
      continue
    }
    set net [[$inst findITerm VDD] getNet]
    if {$net eq "NULL" || [$net getName] ne "VDD_COL"} {
      continue
    }
    set box [$inst getBBox]
    set weight [expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? 3 : 1}]
    lappend rfs [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [um [expr {([$box yMin] + [$box yMax]) / 2}]] $weight]
  }
  return $rfs
}

proc bump_sites {x0 y0 phase} {
  global die_width die_height bump_pitch region_rfs
  set sites {}
  for {set i 0} {$x0 + $i * $bump_pitch < $die_width} {incr i} {
    for {set j 0} {$y0 + $j * $bump_pitch < $die_height} {incr j} {
      set net [expr {($i + $j + $phase) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$x0 + $i * $bump_pitch}] [expr {$y0 + $j * $bump_pitch}]]
    }
  }

  set north {}
  for {set k 0} {$k < [llength $sites]} {incr k} {
    if {[lindex $sites $k 2] > $die_height / 2} {
      lappend north $k
    }
  }
  set best {}
  set best_cost inf
  foreach a $north {
    foreach b $north {
      if {$b <= $a} {
        continue
      }
      set mixed [expr {[lindex $sites $a 0] ne [lindex $sites $b 0]}]
      set cost 0.0
      foreach rf $region_rfs {
        lassign $rf x y weight
        set nearest inf
        foreach k [list $a $b] {
          set distance [expr {hypot($x - [lindex $sites $k 1], $y - [lindex $sites $k 2])}]
          set nearest [expr {min($nearest, $distance)}]
        }
        set cost [expr {$cost + $weight * $nearest}]
      }
      # A pair that leaves the north half one VDD and one VSS site wins over
      # any pair that does not.
      if {!$mixed} {
        set cost [expr {$cost + 1e6}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $a $b]
      }
    }
  }
  foreach k $best {
    lset sites $k 0 VDD_COL
  }
  return $sites
}
