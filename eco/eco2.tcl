# ECO 2 on the routed database of the tape-out base: the ID register from spare cells

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/scenes.tcl

read_scene_libraries
read_db $::env(BASE_FLOW_DIR)/6_final.odb
set ::clock_tree_built 1
define_timing_scenes
source $platform_dir/setRC.tcl
set_layers
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set routing $::env(ECO2_ROUTING)
if {$routing ni {plain hold}} {
  error "eco2: ECO2_ROUTING is $routing, not plain or hold"
}

# Names from the netlist: ports keep plain brackets, escaped names get
# backslashes before them in the database
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc kind_of {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}
}

proc place_of {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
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

# Layout of the tape-out base
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [place_of $inst]
}
set wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires [$net getName] [wire_print $net]
  }
}
puts "eco2: the tape-out base has [dict size $places] cells and [dict size $wires] signal nets"

source $::env(ECO2_PATCH)
puts "eco2: network $eco2_design, [llength $eco2_cells] cells"

# Domains
set group [$block findGroup PD_COL]
set region_east 0
foreach box [[$group getRegion] getBoundaries] {
  set region_east [expr {max($region_east, [$box xMax])}]
}

proc always_on {inst} {
  if {[$inst getGroup] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [[$iterm getNet] getName] ne "VDD"} {
      return 0
    }
  }
  return 1
}

# Root of a clock pin's net through buffers and inverters, with the count of
# inversions on the way
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set kind [kind_of $driver]
    if {[string match INV* $kind]} {
      incr inversions
    } elseif {![string match BUF* $kind]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc output_free {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}

proc is_clock_pin {iterm} {
  expr {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"}
}

# Spare clusters
# The flow names spares spare_<cluster>_<kind>. A spare is free while its
# inputs are on its cluster's tie net and its outputs drive nothing.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_[^_]+$} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set free {}
set spare_count 0
set tie_nets {}
dict for {cluster insts} $clusters {
  set ties {}
  foreach inst $insts {
    if {[kind_of $inst] eq "TIELOx1"} {
      lappend ties [[$inst findITerm L] getNet]
    }
  }
  if {[llength $ties] != 1 || [lindex $ties 0] eq "NULL"} {
    error "eco2: spare cluster $cluster has [llength $ties] tie cells"
  }
  set tie [lindex $ties 0]
  dict set tie_nets $cluster $tie
  foreach inst $insts {
    set kind [kind_of $inst]
    if {$kind eq "TIELOx1"} {
      continue
    }
    incr spare_count
    set usable 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set usable [expr {$usable && [output_free $iterm]}]
      } elseif {[is_clock_pin $iterm]} {
        continue
      } elseif {[$iterm getNet] ne $tie} {
        set usable 0
      }
    }
    if {!$usable} {
      continue
    }
    set location [center [$inst getBBox]]
    dict lappend free $kind [list $inst $cluster $location [always_on $inst] \
      [expr {[[$inst getBBox] xMin] >= $region_east}]]
  }
}
puts "eco2: [dict size $clusters] spare clusters, $spare_count spare cells, free by kind:\
  [join [lmap {kind list} $free {format "%s %d" $kind [llength $list]}] {, }]"

# Nets of the network
# A term found on several nets takes the one whose driver lies nearest to
# the registers that the ECO changes.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_place {net} {
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    return [center [[lindex $bterms 0] getBBox]]
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "eco2: net [$net getName] has no driver"
  }
  return [center [$driver getBBox]]
}

set registers {}
set anchor_x 0
set anchor_y 0
foreach {name cell} $eco2_d_pins {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco2: register $name is not in the database"
  }
  lappend registers $inst $cell
  lassign [center [[$inst findITerm D] getBBox]] x y
  incr anchor_x $x
  incr anchor_y $y
}
set count [expr {[llength $registers] / 2}]
set apb_place [list [expr {$anchor_x / $count}] [expr {$anchor_y / $count}]]

set source_nets {}
foreach {source names} $eco2_sources {
  set best {}
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "eco2: net $name of $source is not in the database"
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![always_on [$driver getInst]]} {
      continue
    }
    set gap [distance [pin_place $net] $apb_place]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq ""} {
    error "eco2: no always-on net for $source"
  }
  dict set source_nets $source [lindex $best 0]
}

# Places to aim at
# A cell aims at the centroid of the existing pins that it will connect to,
# where the cells of the network that it connects to count at their aims
# of the previous pass. Port buffers aim at their ports.
set cell_kind {}
set cell_pins {}
set cell_function {}
foreach cell $eco2_cells {
  lassign $cell name kind pins function
  dict set cell_kind $name $kind
  dict set cell_pins $name $pins
  dict set cell_function $name $function
}
set cell_ports {}
foreach {port cell} $eco2_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco2: no port $port"
  }
  dict set cell_ports $cell $bterm
}
set cell_registers {}
foreach {inst cell} $registers {
  dict set cell_registers $cell $inst
}

set aims {}
for {set pass 0} {$pass < 5} {incr pass} {
  dict for {name pins} $cell_pins {
    if {[dict exists $cell_ports $name]} {
      dict set aims $name [center [[dict get $cell_ports $name] getBBox]]
      continue
    }
    set points {}
    foreach {pin source} $pins {
      if {[dict exists $source_nets $source]} {
        lappend points [pin_place [dict get $source_nets $source]]
      } elseif {[dict exists $aims $source]} {
        lappend points [dict get $aims $source]
      }
    }
    if {[dict exists $cell_registers $name]} {
      lappend points [center [[[dict get $cell_registers $name] findITerm D] getBBox]]
    }
    dict for {other other_pins} $cell_pins {
      if {$name in [dict values $other_pins] && [dict exists $aims $other]} {
        lappend points [dict get $aims $other]
      }
    }
    if {[llength $points] > 0} {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      dict set aims $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
}

# Nearest free spares
# Only always-on spares serve, since the APB unit is always on; those in the
# configuration column come first. The flop must take pclk from the tree
# without inversion.
set chosen {}
set used {}
foreach cell $eco2_cells {
  set name [lindex $cell 0]
  set kind [dict get $cell_kind $name]
  if {![dict exists $aims $name]} {
    error "eco2: cell $name connects to nothing placed"
  }
  set best {}
  foreach candidate [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
    lassign $candidate inst cluster location on column
    if {!$on || [dict exists $used $inst]} {
      continue
    }
    if {[string match DFF* $kind]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if {[lindex $root 0] ne "pclk" || [lindex $root 1] % 2 != 0} {
        continue
      }
    }
    set key [list [expr {!$column}] [distance $location [dict get $aims $name]]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] ||
        ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
      set best [list $key $inst $cluster]
    }
  }
  if {$best eq ""} {
    error "eco2: no free always-on $kind spare for $name"
  }
  lassign $best key inst cluster
  dict set used $inst 1
  dict set chosen $name [list $inst $cluster]
  puts [format "eco2: %-10s %-9s %s, %.1f um from its aim%s" $name $kind [$inst getName] \
    [um [lindex $key 1]] [expr {[lindex $key 0] ? ", outside the configuration column" : ""}]]
}

# The spare flop keeps its name in the layout, since a renamed cell counts
# as removed and added. The equivalence check gives it the RTL register's
# name in its own copy of the netlist from this pair (eco2_names.py).
set file [open $results/eco2_registers.txt w]
puts $file "[[lindex [dict get $chosen $eco2_flop] 0] getName] $eco2_register"
close $file

# Connections
# A new net takes each output, unless the spare's open output already has
# one. Inputs leave the tie net, the three registers take their new D, and
# each ID port leaves the buffer that tied it low for its spare buffer.
# The flow keeps spare gates, their tie nets and the port buffers from
# repair with dont_touch, which also bars a change of their pins, so that
# is lifted while they are connected and routed, and put back after.
set kept {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::kept $object
  }
}
dict for {name place} $chosen {
  release [lindex $place 0]
  release [dict get $tie_nets [lindex $place 1]]
}
foreach {inst cell} $registers {
  release $inst
}
dict for {cell bterm} $cell_ports {
  release [$bterm getNet]
  release [[net_driver [$bterm getNet]] getInst]
}

set touched {}
proc touch {net} {
  release $net
  dict set ::touched [$net getName] 1
}

set outputs {}
set old_buffers {}
dict for {name place} $chosen {
  set inst [lindex $place 0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $cell_ports $name]} {
      if {$net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
      set bterm [dict get $cell_ports $name]
      set net [$bterm getNet]
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        error "eco2: port [$bterm getName] has no driver"
      }
      touch $net
      lappend old_buffers [[$driver getInst] getName]
      $driver disconnect
      $iterm connect $net
    } elseif {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco2_$name"]
      $iterm connect $net
    }
    dict set outputs $name $net
    touch $net
  }
}

proc source_net {source} {
  if {[dict exists $::source_nets $source]} {
    return [dict get $::source_nets $source]
  }
  if {[dict exists $::outputs $source]} {
    return [dict get $::outputs $source]
  }
  error "eco2: no net for $source"
}

dict for {name place} $chosen {
  lassign $place inst cluster
  foreach {pin source} [dict get $cell_pins $name] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco2: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    set net [source_net $source]
    touch $net
    $iterm connect $net
  }
}

foreach {inst cell} $registers {
  set iterm [$inst findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  set net [dict get $outputs $cell]
  touch $net
  $iterm connect $net
}

# Every spare input that the network names is off its tie net, and no cell
# of the tape-out base was added, removed, moved or resized
dict for {name place} $chosen {
  lassign $place inst cluster
  foreach {pin source} [dict get $cell_pins $name] {
    if {[[$inst findITerm $pin] getNet] ne [source_net $source]} {
      error "eco2: $name pin $pin is not on the net of $source"
    }
  }
}
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    lappend changes "$name added"
  } elseif {[place_of $inst] ne [dict get $places $name]} {
    lappend changes "$name moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $places]} {
  lappend changes "cell count [llength [$block getInsts]] against [dict size $places]"
}
if {[llength $changes] > 0} {
  error "eco2: cells changed: [lrange $changes 0 9]"
}
puts "eco2: [dict size $touched] nets changed"

# Routing
# The plain way reroutes the changed nets in this session. The hold way
# leaves them unrouted in a DEF for a scratch session that holds every other
# net as special wiring (eco2_hold.tcl).
if {$routing eq "plain"} {
  global_route -start_incremental
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $results/eco2_changed_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

set rerouted {}
set neighbours {}
set drc_count {}
proc keep_again {} {
  foreach object $::kept {
    $object setDoNotTouch 1
  }
}

# The hold way reads the layout back from DEF, which has no dont_touch, so
# eco2_read.tcl puts it back from this list
if {$routing eq "hold"} {
  set file [open $results/eco2_dont_touch.txt w]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [lsearch -exact $kept $inst] >= 0} {
      puts $file "inst [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [lsearch -exact $kept $net] >= 0} {
      puts $file "net [$net getName]"
    }
  }
  close $file
}

if {$routing eq "plain"} {
  global_route -end_incremental
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $results/7_eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  set_thread_count 4

  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $wires $name]} {
      continue
    }
    if {[wire_print $net] ne [dict get $wires $name]} {
      lappend rerouted $name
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
    error "eco2: no violations read from a router DRC report that is not empty"
  }
  puts "eco2: [llength $rerouted] nets with new wires, [llength $neighbours] of them unchanged by the ECO,\
    $drc_count router DRC violations"

  if {[llength $neighbours] > 0} {
    error "eco2: the route moved [llength $neighbours] nets that the ECO did not change, first\
      [lindex $neighbours 0]; route with ECO2_ROUTING=hold"
  }

  # Whole layout
  set faults [check_wiring]
  detailed_route -check_only -output_drc $results/7_eco_check_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
  set file [open $results/7_eco_check_drc.rpt]
  set check_text [read $file]
  close $file
  set check_count [regexp -all -line {^violation type:} $check_text]
  if {$check_count == 0 && [string trim $check_text] ne ""} {
    error "eco2: no violations read from a router DRC report that is not empty"
  }
  keep_again
  write_db $results/7_eco.odb
  write_def $results/7_eco.def
} else {
  keep_again
  write_def $results/7_eco_patched.def
}

# Report
set report [open $results/eco2_report.txt w]
puts $report "ECO 2 on the routed database of the tape-out base\n"
puts $report "Network: $eco2_design, [llength $eco2_cells] spare cells of [dict size $clusters] clusters"
puts $report "\nCells"
puts $report [format "  %-10s %-9s %-26s %-32s %s" cell type spare function inputs]
foreach cell $eco2_cells {
  set name [lindex $cell 0]
  set inst [lindex [dict get $chosen $name] 0]
  set inputs {}
  foreach {pin source} [dict get $cell_pins $name] {
    lappend inputs "$pin [[source_net $source] getName]"
  }
  set loc [center [$inst getBBox]]
  puts $report [format "  %-10s %-9s %-26s %-32s %s" $name [dict get $cell_kind $name] \
    "[$inst getName] ([format %.2f [um [lindex $loc 0]]], [format %.2f [um [lindex $loc 1]]])" \
    [dict get $cell_function $name] [join $inputs {, }]]
}
puts $report "\nCells by type and cluster"
set by_type {}
set by_cluster {}
dict for {name place} $chosen {
  dict incr by_type [dict get $cell_kind $name]
  dict incr by_cluster [lindex $place 1]
}
dict for {kind count} [lsort -stride 2 $by_type] {
  puts $report [format "  %4d %s" $count $kind]
}
dict for {cluster count} [lsort -stride 2 -dictionary $by_cluster] {
  puts $report [format "  %4d in cluster %s" $count $cluster]
}
puts $report "\nTerms taken from the netlist"
foreach {source names} $eco2_sources {
  puts $report "  $source: [[dict get $source_nets $source] getName]"
}
puts $report "\nRegister: [[lindex [dict get $chosen $eco2_flop] 0] getName] holds $eco2_register of the RTL"
puts $report "Ports: the buffers [join $old_buffers {, }] now drive nothing"
puts $report "Cells of the tape-out base added, removed, moved or resized: 0"
puts $report "Nets changed: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
if {$routing eq "plain"} {
  puts $report "Routing: plain (incremental global route and detailed route in this session)"
  puts $report "Nets rerouted: [llength $rerouted] with wires that differ from the tape-out base"
  puts $report "Nets rerouted that the ECO did not change: [llength $neighbours]"
  foreach name $neighbours {
    puts $report "  $name"
  }
  puts $report "Router DRC violations: $drc_count"
  puts $report "Wiring faults in the layout (opens, dead ends, rings): $faults"
  puts $report "Router DRC violations in the layout: $check_count"
} else {
  puts $report "Routing: hold (the changed nets are routed in a scratch session with every other net held)"
}
close $report
