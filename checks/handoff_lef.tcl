# Read-back of the hand-off LEF abstract of rba: pins, supply shapes, netlist ports

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

foreach name {LEF_FILE NETLIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "handoff lef: error: $name is not set or not readable"
    exit 1
  }
}

set failures 0
proc fail {kind text} {
  puts "handoff lef: FAIL $kind: $text"
  incr ::failures
}

read_lefs
puts "handoff lef: read_lef begin"
read_lef $::env(LEF_FILE)
puts "handoff lef: read_lef end"

set master [[ord::get_db] findMaster rba]
if {$master eq "NULL"} {
  fail macro "$::env(LEF_FILE) has no macro rba"
  exit 1
}
puts [format "handoff lef: macro rba %.3f x %.3f um, %d pins" \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]

# Shapes of every pin by layer
set supplies {VDD POWER VDD_COL POWER VSS GROUND}
set signal_layers {}
set shapes {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict incr layers $layer
      dict lappend shapes $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set type [$term getSigType]
  if {$type in {POWER GROUND}} {
    puts "handoff lef: supply pin $name, $type: [join [lmap {layer count} $layers {format {%s %d} $layer $count}] {, }]"
    if {![dict exists $supplies $name]} {
      fail merged "supply pin $name is none of [join [dict keys $supplies] {, }]"
    } elseif {[dict get $supplies $name] ne $type} {
      fail supply "$name is $type, not [dict get $supplies $name]"
    }
    foreach layer {M8 M9} {
      if {![dict exists $layers $layer]} {
        fail supply "$name has no $layer shape"
      }
    }
    continue
  }
  if {![dict size $layers]} {
    fail pins "signal pin $name has no shape"
  }
  dict for {layer count} $layers {
    dict incr signal_layers $layer
    if {$layer in {M8 M9}} {
      fail pins "signal pin $name on $layer, which carries only power"
    }
  }
  lappend signals $name
}
puts "handoff lef: [llength $signals] signal pins, shapes by layer: [join [lmap {layer count} $signal_layers {format {%s %d} $layer $count}] {, }]"

dict for {name type} $supplies {
  if {[$master findMTerm $name] eq "NULL"} {
    fail supply "no supply pin $name"
  }
}

# Supply pins that touch on one layer are one net in the abstract
set names [dict keys $supplies]
for {set first 0} {$first < [llength $names]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $names]} {incr second} {
    set one [lindex $names $first]
    set other [lindex $names $second]
    if {![dict exists $shapes $one] || ![dict exists $shapes $other]} {
      continue
    }
    set overlaps 0
    foreach box [dict get $shapes $one] {
      lassign $box layer x0 y0 x1 y1
      foreach candidate [dict get $shapes $other] {
        lassign $candidate other_layer u0 v0 u1 v1
        if {$layer eq $other_layer && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
          if {!$overlaps} {
            set example "$layer ([expr {$x0 / 1000.0}], [expr {$y0 / 1000.0}])"
          }
          incr overlaps
        }
      }
    }
    if {$overlaps} {
      fail merged "$overlaps shapes of $one touch $other, first on $example"
    }
  }
}

# Every signal port of the netlist is a pin
set ports [netlist_port_bits $::env(NETLIST)]
set missing [lmap port $ports {expr {$port in $signals ? [continue] : $port}}]
set extra [lmap pin $signals {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $missing]} {
  fail ports "[llength $missing] netlist ports have no LEF pin: [lrange $missing 0 4]"
}
if {[llength $extra]} {
  fail ports "[llength $extra] LEF pins are no netlist port: [lrange $extra 0 4]"
}
puts "handoff lef: [llength $ports] netlist ports, [expr {[llength $ports] - [llength $missing]}] of them LEF pins"

if {$failures} {
  exit 1
}
