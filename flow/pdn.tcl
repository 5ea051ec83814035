# Power grid of rba: VDD outside PD_COL, VDD_COL inside, VSS everywhere

source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_db $::env(RESULTS_DIR)/3_scan.odb
set block [ord::get_db_block]
connect_supplies

set region [$block findRegion PD_COL]
set region_box [lindex [$region getBoundaries] 0]
set core [$block getCoreArea]
set region_x0 [um [$region_box xMin]]
set region_y0 [um [$region_box yMin]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]

# Domains
# VDD is a second net of PD_COL only so that its M8 and M9 straps can cross
# the region between the bumps of the north half and the south half.
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_COL -region PD_COL -power VDD_COL -ground VSS -secondary_power VDD

# Strap pitches
# pdngen counts strap offsets from its own grid's corner, the core's or the
# region's, so the region's offsets are shifted to keep both grids on one
# raster.
proc raster {offset origin base pitch} {
  expr {fmod($offset - ($origin - $base) + 100 * $pitch, $pitch)}
}

foreach {grid domain supply origin_x origin_y} [list \
    core CORE VDD $core_x0 $core_y0 \
    col PD_COL VDD_COL $region_x0 $region_y0] {
  define_pdn_grid -name $grid -voltage_domains $domain -pins M9

  # Rails and the straps shared with signals
  # M5 pairs every 2.7 um, twice the kit's stock density, feed both the rails
  # and the RFs' M4 supply stripes, where the drop is worst.
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 \
    -offset [raster 0.3 $origin_x $core_x0 2.7] -nets [list $supply VSS]
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [raster 0.5 $origin_y $core_y0 5.4] -nets [list $supply VSS]
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 \
    -offset [raster 5.4 $origin_x $core_x0 10.8] -nets [list $supply VSS]

  # Power-only layers
  # Each 10.8 um holds the VSS straps and two 0.92 um straps, VDD and VDD
  # outside the region, VDD and VDD_COL in it, so that VSS has at least the
  # width of the other two together. At a finer pitch pdngen drops the
  # VDD_COL straps beside the via arrays of the other nets.
  foreach {layer origin base} [list M8 $origin_y $core_y0 M9 $origin_x $core_x0] {
    foreach strap [dict get $vss_straps $layer] {
      lassign $strap offset width
      add_pdn_stripe -grid $grid -layer $layer -width $width -spacing 1.0 -pitch 10.8 \
        -offset [raster $offset $origin $base 10.8] -nets VSS
    }
    add_pdn_stripe -grid $grid -layer $layer -width 0.92 -spacing 1.0 -pitch 10.8 \
      -offset [raster 3.6 $origin $base 10.8] -nets VDD
    add_pdn_stripe -grid $grid -layer $layer -width 0.92 -spacing 1.0 -pitch 10.8 \
      -offset [raster 7.2 $origin $base 10.8] -nets $supply
  }

  # The via pitches keep V6 and V8 arrays within the spacing rules.
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.08
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# RF grids
# pdngen matches -instances as glob patterns, so the escaped names are
# escaped once more.
set rf_on {}
set rf_col {}
foreach inst [$block getInsts] {
  if {[is_rf $inst]} {
    set pattern [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
    if {[$inst getGroup] ne "NULL"} {
      lappend rf_col $pattern
    } else {
      lappend rf_on $pattern
    }
  }
}
set halo [list $rf_halo_x $rf_halo_y $rf_halo_x $rf_halo_y]
foreach {grid domain instances} [list rf_core CORE $rf_on rf_col PD_COL $rf_col] {
  define_pdn_grid -name $grid -macro -instances $instances -voltage_domains $domain -halo $halo
  add_pdn_connect -grid $grid -layers {M4 M5}
}

pdngen

# Joints across the region's edges
# pdngen ends each grid's straps a spacing short of the other domain, which
# leaves the region's VSS and its VDD straps apart from the rest. Straps of
# one net that meet end to end on M8 or M9, less than a pitch apart and with
# no other net's shape between them, are joined across that gap.
set top_shapes {}
foreach net_name {VSS VDD VDD_COL} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend top_shapes [list $net_name [$box getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc gap_is_free {net_name tech_layer x0 y0 x1 y1} {
  foreach shape $::top_shapes {
    lassign $shape other layer u0 v0 u1 v1
    if {$other ne $net_name && $layer eq $tech_layer
        && $u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} {
      return 0
    }
  }
  return 1
}

set joints 0
foreach net_name {VSS VDD} {
  set joint_wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach first $top_shapes {
    lassign $first net layer x0 y0 x1 y1
    if {$net ne $net_name} {
      continue
    }
    set vertical [expr {[$layer getName] eq "M9"}]
    foreach second $top_shapes {
      lassign $second other other_layer u0 v0 u1 v1
      if {$other ne $net_name || $other_layer ne $layer} {
        continue
      }
      if {$vertical && $u0 == $x0 && $u1 == $x1 && $v0 > $y1 && $v0 - $y1 < [dbu 10.8]} {
        set gap [list $x0 $y1 $x1 $v0]
      } elseif {!$vertical && $v0 == $y0 && $v1 == $y1 && $u0 > $x1 && $u0 - $x1 < [dbu 10.8]} {
        set gap [list $x1 $y0 $u0 $y1]
      } else {
        continue
      }
      if {[gap_is_free $net_name $layer {*}$gap]} {
        odb::dbSBox_create $joint_wire $layer {*}$gap STRIPE
        incr joints
      }
    }
  }
}
puts "pdn: $joints strap joints across the region's edges"

# Strap ends at the region's south edge
# Where a VDD strap of the always-on grid and a VDD_COL strap of the region
# meet end to end on M9, pdngen leaves them 0.5 um apart, and every M9 shape
# with an edge of 1 um or more needs 1 um (M9.S.8). The VDD_COL strap and its
# pin start 1 um above the VDD strap instead. That end carries no via.
set m9_space [dbu 1.0]
set trimmed 0
foreach south_shape $top_shapes {
  lassign $south_shape net layer x0 y0 x1 y1
  if {$net ne "VDD" || [$layer getName] ne "M9"} {
    continue
  }
  foreach swire [[$block findNet VDD_COL] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer
          || [$box xMin] != $x0 || [$box xMax] != $x1
          || [$box yMin] <= $y1 || [$box yMin] - $y1 >= $m9_space} {
        continue
      }
      set old_y0 [$box yMin]
      set new_y0 [expr {$y1 + $m9_space}]
      set top [$box yMax]
      foreach via [$swire getWires] {
        if {[$via isVia] && [$via xMax] > $x0 && [$via xMin] < $x1
            && [$via yMin] < $new_y0 && [$via yMax] > $old_y0} {
          error "pdn: a VDD_COL via lies in the M9 strap end at ([um $x0], [um $old_y0])"
        }
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $new_y0 $x1 $top STRIPE
      foreach pin [[$block findBTerm VDD_COL] getBPins] {
        foreach pin_box [$pin getBoxes] {
          if {[$pin_box getTechLayer] eq $layer && [$pin_box xMin] == $x0
              && [$pin_box yMin] == $old_y0} {
            set pin_top [$pin_box yMax]
            odb::dbBox_destroy $pin_box
            odb::dbBox_create $pin $layer $x0 $new_y0 $x1 $pin_top
          }
        }
      }
      incr trimmed
    }
  }
}
puts "pdn: $trimmed VDD_COL straps start 1 um above the VDD straps below them"

# Wider VDD and VDD_COL straps on M9
# pdngen drops most VDD straps, without an error, when the VDD or VDD_COL
# straps are drawn wider than 0.92 um. They are drawn at 0.92 um and widened
# here about their centre lines, pins too, once every shape of another net
# on M9, widened or not, is found to stay 1 um away.
set drawn_width [dbu 0.92]
set m9_width [dbu $m9_supply_width]
if {$m9_width > $drawn_width} {
  set m9_shapes {}
  set straps {}
  foreach net_name {VSS VDD VDD_COL} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {$net_name ne "VSS" && $x1 - $x0 == $drawn_width} {
          set x0 [expr {($x0 + $x1 - $m9_width) / 2}]
          set x1 [expr {$x0 + $m9_width}]
          lappend straps [list $net_name $swire $box $x0 $x1]
        }
        lappend m9_shapes [list $net_name $x0 [$box yMin] $x1 [$box yMax]]
      }
    }
  }

  foreach shape $m9_shapes {
    lassign $shape net_name x0 y0 x1 y1
    foreach other_shape $m9_shapes {
      lassign $other_shape other u0 v0 u1 v1
      if {$other ne $net_name && $u0 < $x1 + $m9_space && $x0 - $m9_space < $u1
          && $v0 < $y1 + $m9_space && $y0 - $m9_space < $v1} {
        error "pdn: $net_name and $other shapes on M9 lie within 1 um of each other at ([um $x0], [um $y0]) with [um $m9_width] um supply straps"
      }
    }
  }

  foreach strap $straps {
    lassign $strap net_name swire box x0 x1
    set layer [$box getTechLayer]
    set old_x0 [$box xMin]
    set old_x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    foreach pin [[$block findBTerm $net_name] getBPins] {
      foreach pin_box [$pin getBoxes] {
        if {[$pin_box getTechLayer] eq $layer && [$pin_box xMin] == $old_x0
            && [$pin_box xMax] == $old_x1 && [$pin_box yMin] >= $y0 && [$pin_box yMax] <= $y1} {
          set pin_y0 [$pin_box yMin]
          set pin_y1 [$pin_box yMax]
          odb::dbBox_destroy $pin_box
          odb::dbBox_create $pin $layer $x0 $pin_y0 $x1 $pin_y1
        }
      }
    }
  }
  puts "pdn: [llength $straps] VDD and VDD_COL straps widened to [um $m9_width] um on M9"
}

# M8 supply pins
# The abstract shows every supply's M8 straps as well as its M9 pins. With
# M8 as a pin layer pdngen stretches the M8 straps to the core's edges and
# leaves them 0.5 um short of the other domain's (M8.S.8 asks 1 um), so the
# pins are added to the straps as they stand.
foreach net_name {VDD VDD_COL VSS} {
  set bterm [$block findBTerm $net_name]
  set pin [odb::dbBPin_create $bterm]
  set shapes 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr shapes
      }
    }
  }
  $pin setPlacementStatus FIRM
  puts "pdn: $net_name pin has $shapes M8 shapes"
}

# Via enclosure at strap ends
# pdngen can end a strap flush with a cut of its own via, as where a short
# channel strap on M5 meets the end of an M6 strap, and that cut then has no
# enclosure on any side. The kit asks for the enclosure below on at least two
# opposite sides of every cut, by the metal below and the metal above, and
# the flow's DRC deck does not read the metal above V4 to V7. Such a strap
# is lengthened past the cut, once no other net's shape or block lies
# within the layer's spacing of the added piece. The enclosures are in nm.
set enclosures {V2 5 V3 5 V4 11 V5 11 V6 11 V7 11 V8 20}
set upper_enclosures {V2 5 V3 11 V4 11 V5 11 V6 11 V7 11 V8 20}
set bucket [dbu 2.0]

proc bucket_keys {x0 y0 x1 y1} {
  set keys {}
  for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
    for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

# Parts of box a that box b leaves uncovered
proc box_minus {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b u0 v0 u1 v1
  if {$u0 >= $x1 || $u1 <= $x0 || $v0 >= $y1 || $v1 <= $y0} {
    return [list $a]
  }
  set parts {}
  if {$v0 > $y0} { lappend parts [list $x0 $y0 $x1 $v0] }
  if {$v1 < $y1} { lappend parts [list $x0 $v1 $x1 $y1] }
  set w0 [expr {max($y0, $v0)}]
  set w1 [expr {min($y1, $v1)}]
  if {$u0 > $x0} { lappend parts [list $x0 $w0 $u0 $w1] }
  if {$u1 < $x1} { lappend parts [list $u1 $w0 $x1 $w1] }
  return $parts
}

proc is_covered {area boxes} {
  set left [list $area]
  foreach box $boxes {
    set next {}
    foreach part $left {
      lappend next {*}[box_minus $part $box]
    }
    set left $next
    if {$left eq {}} {
      return 1
    }
  }
  return 0
}

# Sides of the cut with the enclosure, in the order west east south north
proc enclosed_sides {cut boxes enclosure} {
  lassign $cut x0 y0 x1 y1
  set sides {}
  foreach strip [list [list [expr {$x0 - $enclosure}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $enclosure}] $y1] \
      [list $x0 [expr {$y0 - $enclosure}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $enclosure}]]] {
    lappend sides [is_covered $strip $boxes]
  }
  return $sides
}

proc two_opposite {sides} {
  lassign $sides west east south north
  expr {($west && $east) || ($south && $north)}
}

# Shapes of the supply nets by layer, in buckets
array set metal_shapes {}
set cuts {}
foreach net_name {VSS VDD VDD_COL} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set shape [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box $swire]
        foreach key [bucket_keys {*}[lrange $shape 1 4]] {
          lappend metal_shapes([[$box getTechLayer] getName],$key) $shape
        }
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      lassign [$box getViaXY] via_x via_y
      set lower [[$via getBottomLayer] getName]
      set upper [[$via getTopLayer] getName]
      foreach via_box [$via getBoxes] {
        set layer_name [[$via_box getTechLayer] getName]
        set shape [list $net_name [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
          [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}] via {}]
        if {$layer_name in [list $lower $upper]} {
          foreach key [bucket_keys {*}[lrange $shape 1 4]] {
            lappend metal_shapes($layer_name,$key) $shape
          }
          continue
        }
        set cut_layer $layer_name
        if {![dict exists $enclosures $cut_layer]} {
          continue
        }
        lappend cuts [list $net_name $cut_layer $lower $upper \
          [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
          [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
      }
    }
  }
}

# The RFs' supply pins count as their nets' metal, as do the vias' own
# metal boxes, but neither is lengthened
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VSS VDD VDD_COL}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry tech_layer rect
      set shape [list [$net getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] pin {}]
      foreach key [bucket_keys {*}[lrange $shape 1 4]] {
        lappend metal_shapes([$tech_layer getName],$key) $shape
      }
    }
  }
}

proc shapes_near {layer x0 y0 x1 y1} {
  set found {}
  foreach key [bucket_keys $x0 $y0 $x1 $y1] {
    if {[info exists ::metal_shapes($layer,$key)]} {
      foreach shape $::metal_shapes($layer,$key) {
        if {$shape ni $found} {
          lappend found $shape
        }
      }
    }
  }
  return $found
}

set lengthened 0
foreach cut $cuts {
  lassign $cut net_name cut_layer lower upper x0 y0 x1 y1
  foreach layer [list $lower $upper] nanometres [list [dict get $enclosures $cut_layer] [dict get $upper_enclosures $cut_layer]] {
    set enclosure [dbu [expr {$nanometres / 1000.0}]]
    set reach [list [expr {$x0 - $enclosure}] [expr {$y0 - $enclosure}] [expr {$x1 + $enclosure}] [expr {$y1 + $enclosure}]]
    set own {}
    foreach shape [shapes_near $layer {*}$reach] {
      if {[lindex $shape 0] eq $net_name} {
        lappend own [lrange $shape 1 4]
      }
    }
    if {[two_opposite [enclosed_sides [list $x0 $y0 $x1 $y1] $own $enclosure]]} {
      continue
    }

    # The strap that holds the cut is lengthened along its own direction
    set strap {}
    foreach shape [shapes_near $layer $x0 $y0 $x1 $y1] {
      lassign $shape other u0 v0 u1 v1
      if {$other eq $net_name && [lindex $shape 5] ni {pin via} && $u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1} {
        set strap $shape
        break
      }
    }
    if {$strap eq {}} {
      error "pdn: no $layer strap of $net_name holds the $cut_layer cut at ([um $x0], [um $y0])"
    }
    lassign $strap other u0 v0 u1 v1 box swire
    if {$v1 - $v0 > $u1 - $u0} {
      set new [list $u0 [expr {min($v0, $y0 - $enclosure)}] $u1 [expr {max($v1, $y1 + $enclosure)}]]
    } else {
      set new [list [expr {min($u0, $x0 - $enclosure)}] $v0 [expr {max($u1, $x1 + $enclosure)}] $v1]
    }
    if {![two_opposite [enclosed_sides [list $x0 $y0 $x1 $y1] [concat $own [list $new]] $enclosure]]} {
      error "pdn: the $cut_layer cut of $net_name at ([um $x0], [um $y0]) lacks its enclosure on $layer across the strap too"
    }

    # Room for the added piece
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set space [$tech_layer getSpacing]
    lassign $new n0 m0 n1 m1
    set halo [list [expr {$n0 - $space}] [expr {$m0 - $space}] [expr {$n1 + $space}] [expr {$m1 + $space}]]
    foreach shape [shapes_near $layer {*}$halo] {
      lassign $shape other s0 t0 s1 t1
      if {$other ne $net_name && $s0 < [lindex $halo 2] && [lindex $halo 0] < $s1
          && $t0 < [lindex $halo 3] && [lindex $halo 1] < $t1} {
        error "pdn: lengthening the $layer strap of $net_name at ([um $x0], [um $y0]) would come within [um $space] um of $other"
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set inst_box [$inst getBBox]
        if {[$inst_box xMin] < [lindex $halo 2] && [lindex $halo 0] < [$inst_box xMax]
            && [$inst_box yMin] < [lindex $halo 3] && [lindex $halo 1] < [$inst_box yMax]} {
          error "pdn: lengthening the $layer strap of $net_name at ([um $x0], [um $y0]) would reach [$inst getName]"
        }
      }
    }

    set shape_type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    set box [odb::dbSBox_create $swire $tech_layer {*}$new $shape_type]
    foreach key [bucket_keys $u0 $v0 $u1 $v1] {
      set index [lsearch -exact $metal_shapes($layer,$key) $strap]
      set metal_shapes($layer,$key) [lreplace $metal_shapes($layer,$key) $index $index]
    }
    set strap [list $net_name {*}$new $box $swire]
    foreach key [bucket_keys {*}$new] {
      lappend metal_shapes($layer,$key) $strap
    }
    puts "pdn: $layer strap of $net_name lengthened to ([um $n0], [um $m0]) - ([um $n1], [um $m1]) to enclose the $cut_layer cut at ([um $x0], [um $y0])"
    incr lengthened
  }
}
puts "pdn: $lengthened straps lengthened to enclose their vias"

foreach net_name {VDD VDD_COL VSS} {
  check_power_grid -net $net_name -error_file $::env(RESULTS_DIR)/4_pdn_$net_name.rpt
}

# Rows restored
# The rows taken out at the region's south edge come back now that the grid
# is built, under a hard placement blockage that keeps every cell and filler
# off them. Placement checkers index rows by position and fail on a gap.
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set row_site [$first_row getSite]
set row_height [$row_site getHeight]
set row_ys {}
foreach row [$block getRows] {
  lappend row_ys [[$row getBBox] yMin]
}
set restored {}
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $row_height} {
  if {$y in $row_ys} {
    continue
  }
  set orient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
  set sites [expr {([$core xMax] - [$core xMin]) / [$row_site getWidth]}]
  odb::dbRow_create $block ROW_RESTORED_[llength $restored] $row_site [$core xMin] $y \
    $orient HORIZONTAL $sites [$row_site getWidth]
  odb::dbBlockage_create $block [$core xMin] $y [$core xMax] [expr {$y + $row_height}]
  lappend restored $y
}
puts "pdn: [llength $restored] rows restored under placement blockages"

write_db $::env(RESULTS_DIR)/4_pdn.odb
