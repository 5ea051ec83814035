# Scratch routing of ECO 2's changed nets, every other net held in place
#
# The router moves wires of nets next to the ones it routes, and marking them
# FIXED or dont_touch does not stop it. Here every net that the ECO did not
# change becomes a special net whose shapes are its wires, so the router sees
# them only as obstacles. This session reads the DEF, since the database
# crashes it, and its result serves only for the changed nets' wiring, which
# eco2_splice.py copies into the patched DEF.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

read_lefs
read_def $::env(RESULTS_DIR)/7_eco_patched.def
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

set file [open $results/eco2_changed_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# Held nets
# A via goes in at its origin, which lies as far inside its box as the
# origin lies inside the union of the via's own boxes.
proc via_origin {via box} {
  set x0 {}
  set y0 {}
  foreach part [$via getBoxes] {
    if {$x0 eq "" || [$part xMin] < $x0} {
      set x0 [$part xMin]
    }
    if {$y0 eq "" || [$part yMin] < $y0} {
      set y0 [$part yMin]
    }
  }
  list [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}]
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [via_origin $via [$shape getBox]] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

# An unchanged net left regular would be routed anew, unless it has a single pin
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]] &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "eco2_hold: [llength $open] unchanged nets have no wires, first [lindex $open 0]"
}
puts "eco2_hold: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

# Routing of the changed nets
set_layers
global_route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $results/7_eco_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
write_def $results/7_eco_scratch.def
