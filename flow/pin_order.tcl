# Pin order of the routed block, edge by edge

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

set rows {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } else {
        set edge north
      }
      lappend rows [list $edge $y $x [$term getName] $layer]
    }
  }
}

set out [open $::env(RESULTS_DIR)/rba_pins.txt w]
puts $out "# edge order pin layer x_um y_um, west and east edges from south to north, south and north from west to east"
foreach {edge axis} {west 1 east 1 south 2 north 2} {
  set order 0
  foreach row [lsort -integer -index $axis [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge y x name layer
    puts $out [format "%s %d %s %s %.3f %.3f" $edge $order $name $layer [um $x] [um $y]]
    incr order
  }
}
close $out
