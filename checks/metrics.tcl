# Outline, pins, threshold mix, layers and port-register skew of a placed or routed rba

# Utilization window around the 53% target
# These come ahead of the flow's settings, so that a speed grade can widen
# the routed window and bound the placed design as well. Without a placed
# bound the placed figure is reported only.
set utilization_below 0.001
set utilization_above 0.01
set placed_utilization_above ""

# Density of each domain at placement, reported only unless the settings
# bound it
set placed_domain_density_max ""

source [file join [file dirname [info script]] .. flow setup.tcl]

set slvt_limit 0.25
set skew_share 0.05

foreach name {DEF_FILE SDC_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "metrics: error: $name is not set or not readable"
    exit 1
  }
}

read_lefs
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set results {}
proc result {metric figure limit verdict} {
  lappend ::results $verdict
  puts [format "metrics: %-12s %-38s %-30s %s" $metric $figure $limit $verdict]
}

set details {}
proc detail {metric text} {
  dict incr ::details $metric
  if {[dict get $::details $metric] <= 10} {
    puts "metrics: $metric: $text"
  }
}

proc percent {fraction} {
  format "%.1f%%" [expr {100.0 * $fraction}]
}

# Stage of the layout
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "metrics: [file tail $::env(DEF_FILE)] is [expr {$routed ? {routed} : {not routed}}]"

# Utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
set low [expr {$target_utilization - $utilization_below}]
set high [expr {$target_utilization + $utilization_above}]
set limit "[percent $low] to [percent $high], routed"
if {!$routed && $placed_utilization_above ne ""} {
  set placed_high [expr {$target_utilization + $placed_utilization_above}]
  set limit "at most [percent $placed_high], placed"
  result utilization [percent $utilization] $limit \
    [expr {$utilization <= $placed_high + 1e-9 ? "PASS" : "FAIL"}]
} elseif {!$routed} {
  result utilization [percent $utilization] $limit "N/A, reported only before routing"
} elseif {$utilization >= $low - 1e-9 && $utilization <= $high + 1e-9} {
  result utilization [percent $utilization] $limit PASS
} else {
  result utilization [percent $utilization] $limit FAIL
}

# Region and band density
# Cell area is clipped to each box, so a cell across an edge counts on both
# sides in part. Fill is left out, taps and RFs count. The bands are
# reported only.
proc overlap {box x0 y0 x1 y1} {
  set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

proc area_um2 {dbu2} {
  expr {$dbu2 / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

proc density_line {name used area note} {
  set figure [format "%s (%.1f of %.1f um2)" [percent [expr {$used / $area}]] [area_um2 $used] [area_um2 $area]]
  puts [format "metrics: %-12s %-38s %-30s %s" $name $figure $note "reported only"]
}

proc domain_line {name used area note} {
  global routed placed_domain_density_max
  if {$routed || $placed_domain_density_max eq ""} {
    density_line $name $used $area $note
    return
  }
  set density [expr {$used / $area}]
  set figure [format "%s (%.1f of %.1f um2)" [percent $density] [area_um2 $used] [area_um2 $area]]
  result $name $figure "at most [percent $placed_domain_density_max], placed" \
    [expr {$density <= $placed_domain_density_max + 1e-9 ? "PASS" : "FAIL"}]
}

set region_boxes {}
set region [$block findRegion PD_COL]
if {$region ne "NULL"} {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set band_count [lane_count]
set band_height [expr {double([$core dy]) / $band_count}]
set core_used 0.0
set region_used 0.0
set band_used [lrepeat $band_count 0.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set core_used [expr {$core_used + [overlap $box [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}]
  foreach region_box $region_boxes {
    set region_used [expr {$region_used + [overlap $box {*}$region_box]}]
  }
  set first [expr {max(0, int(([$box yMin] - [$core yMin]) / $band_height))}]
  set last [expr {min($band_count - 1, int(([$box yMax] - [$core yMin]) / $band_height))}]
  for {set lane $first} {$lane <= $last} {incr lane} {
    set y0 [expr {[$core yMin] + $lane * $band_height}]
    set shared [overlap $box [$core xMin] $y0 [$core xMax] [expr {$y0 + $band_height}]]
    lset band_used $lane [expr {[lindex $band_used $lane] + $shared}]
  }
}

set core_area [expr {double([$core dx]) * [$core dy]}]
set region_area 0.0
foreach region_box $region_boxes {
  lassign $region_box x0 y0 x1 y1
  set region_area [expr {$region_area + double($x1 - $x0) * ($y1 - $y0)}]
}
if {$region_area > 0} {
  domain_line PD_COL $region_used $region_area "cells in the region box"
  domain_line always-on [expr {$core_used - $region_used}] [expr {$core_area - $region_area}] \
    "core outside the region"
} elseif {!$routed && $placed_domain_density_max ne ""} {
  result PD_COL "no region in the layout" "at most [percent $placed_domain_density_max], placed" FAIL
} else {
  puts [format "metrics: %-12s %-38s %-30s %s" PD_COL "no region in the layout" "" "reported only"]
}
for {set lane 0} {$lane < $band_count} {incr lane} {
  density_line "band $lane" [lindex $band_used $lane] [expr {$band_height * [$core dx]}] "lane $lane, full core width"
}

# Aspect ratio
set aspect [expr {double([$die dy]) / [$die dx]}]
set figure [format "%.4f (%.3f x %.3f um)" $aspect [um [$die dx]] [um [$die dy]]]
set limit [format "%.2f +-1%%" $aspect_ratio]
result aspect $figure $limit [expr {abs($aspect / $aspect_ratio - 1) <= 0.01 ? "PASS" : "FAIL"}]

# Pin order
# Each port's width per lane follows from its bit count, so the expected
# order holds for any LANES.
set lanes [lane_count]
set pin_faults 0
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
    if {$lane == 0 && ($bits == 0 || $bits % $lanes)} {
      detail pins "$port has $bits bits, not a multiple of $lanes lanes"
      incr pin_faults
    }
    set width [expr {$bits / $lanes}]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend expected "$port\[[expr {$lane * $width + $bit}]\]"
    }
  }
}

set west {}
set east 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[llength [$bterm getBPins]] == 0} {
    detail pins "$name has no pin shape"
    incr pin_faults
    continue
  }
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side "north or south"
  }
  if {[regexp {^(in|out)_} $name]} {
    if {$side eq "west"} {
      lappend west [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
    } else {
      detail pins "lane port $name is on the $side edge"
      incr pin_faults
    }
  } elseif {[regexp {^(apb_|scan_|col_iso$|clk_core$|pclk$|rst_core_n$|presetn$)} $name]} {
    if {$side eq "east"} {
      incr east
    } else {
      detail pins "$name is on the $side edge, not the east"
      incr pin_faults
    }
  }
}
set order [lmap entry [lsort -integer -index 0 $west] {lindex $entry 1}]
set in_order 0
while {$in_order < [llength $order] && [lindex $order $in_order] eq [lindex $expected $in_order]} {
  incr in_order
}
if {$in_order < [llength $expected]} {
  detail pins "west pin $in_order from the south is [lindex $order $in_order], expected [lindex $expected $in_order]"
  incr pin_faults
}
set figure "$in_order of [llength $expected] west in order, $east east"
result pins $figure "column-major, $lanes lanes" [expr {$pin_faults ? "FAIL" : "PASS"}]

# SLVT share
# Fill, decap and taps are not counted as cells.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
set figure "[percent $share] ($slvt of $cells)"
if {$cells == 0} {
  result slvt "no cells" "at most [percent $slvt_limit]" FAIL
} else {
  result slvt $figure "at most [percent $slvt_limit]" [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
}

# Routing layers
# Signal pins, special wires of signal nets and routed wires are all held to
# the top signal layer. Vias count by their upper layer.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set highest 0
set layer_faults 0
set high_nets {}
proc signal_layer {net layer} {
  global highest top_level layer_faults high_nets
  set level [$layer getRoutingLevel]
  if {$level > $highest} {
    set highest $level
  }
  set key "[$net getName] [$layer getName]"
  if {$level > $top_level && ![dict exists $high_nets $key]} {
    dict set high_nets $key 1
    incr layer_faults
    detail layers "[$net getName] has metal on [$layer getName]"
  }
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        signal_layer $net [$box getTechLayer]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        signal_layer $net [$via getTopLayer]
      } else {
        signal_layer $net [$box getTechLayer]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      signal_layer $net [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      signal_layer $net [[$decoder getVia] getTopLayer]
    } else {
      signal_layer $net [$decoder getLayer]
    }
  }
}
set figure [expr {$highest ? "highest signal metal M$highest" : "no signal metal"}]
set limit "signals up to $max_signal_layer"
if {$layer_faults} {
  result layers $figure $limit FAIL
} elseif {!$routed} {
  result layers $figure $limit "N/A, no signal wires before routing"
} else {
  result layers $figure $limit PASS
}

# Registers on lane ports
# Cones are followed through combinational cells from every lane input to
# the registers it reaches, and back from every lane output to the registers
# that drive it. Clock gates and macros end a cone without counting.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

proc is_gate {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential]}
}

set port_registers {}
set visited {}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(in|out)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getNet]
  } else {
    lappend outputs [$bterm getNet]
  }
}

while {[llength $inputs]} {
  set net [lindex $inputs end]
  set inputs [lrange $inputs 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        dict set port_registers [$inst getName] $inst
      }
    } elseif {[is_gate $inst] && ![dict exists $visited [$inst getName]]} {
      dict set visited [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend inputs [$output getNet]
        }
      }
    }
  }
}

set visited {}
while {[llength $outputs]} {
  set net [lindex $outputs end]
  set outputs [lrange $outputs 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] $inst
    } elseif {[is_gate $inst] && ![dict exists $visited [$inst getName]]} {
      dict set visited [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend outputs [$input getNet]
        }
      }
    }
  }
}

# Clock tree
# A register counts as on the tree when its clock passes at least one buffer
# or inverter on the way back to the port. Clock gates are passed without
# counting, because the placed design already has them.
proc clock_buffers {iterm} {
  set buffers 0
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      return $buffers
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return -1
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL" && [[$driver getMaster] findMTerm GCLK] ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set driver_inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend driver_inputs $pin
      }
    }
    if {[llength $driver_inputs] != 1} {
      return -1
    }
    incr buffers
    set net [[lindex $driver_inputs 0] getNet]
  }
  return -1
}

set on_tree 0
set off_tree 0
dict for {name inst} $port_registers {
  set depth [clock_buffers [$inst findITerm CLK]]
  if {$depth > 0} {
    incr on_tree
  } elseif {$depth == 0} {
    incr off_tree
  }
}
set register_count [dict size $port_registers]
puts "metrics: $register_count registers on lane ports, $on_tree behind clock buffers, $off_tree straight from the port or a gate"

# Port-register skew
set skew_limit "within [percent $skew_share] of the period"
if {$register_count == 0} {
  detail skew "no register found on a lane port"
  result skew "no registers" $skew_limit FAIL
} elseif {$on_tree == 0 && !$routed} {
  result skew "ideal clocks" $skew_limit "N/A, no clock tree before routing"
} elseif {$off_tree > 0} {
  detail skew "$off_tree port registers have no clock buffer ahead of them"
  result skew "no complete clock tree" $skew_limit FAIL
} else {
  read_libraries SS
  source $platform_dir/setRC.tcl
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
  } elseif {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }

  set clock [get_clocks -quiet clk_core]
  if {[llength $clock] == 0} {
    detail skew "the constraints define no clock clk_core"
    result skew "no clk_core" $skew_limit FAIL
  } else {
    set period [get_property $clock period]
    set bound [expr {$skew_share * $period}]

    # Arrival of the rising edge, midway between early and late
    set arrivals {}
    dict for {name inst} $port_registers {
      set pin [get_pins -quiet "$name/CLK"]
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        dict set arrivals [plain_name $inst] [expr {($early + $late) / 2}]
      } else {
        detail skew "no clk_core arrival at [plain_name $inst]/CLK"
      }
    }
    if {[dict size $arrivals] != $register_count} {
      result skew "arrivals missing" $skew_limit FAIL
    } else {
      set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / $register_count}]
      set worst 0.0
      set late_registers 0
      dict for {name arrival} $arrivals {
        set offset [expr {$arrival - $mean}]
        if {abs($offset) > $bound} {
          incr late_registers
          detail skew [format "%s arrives at %.1f ps, %+.1f ps from the mean" $name $arrival $offset]
        }
        if {abs($offset) > abs($worst)} {
          set worst $offset
        }
      }
      set report_dir $project_dir/build/phys
      if {[info exists ::env(REPORT_DIR)]} {
        set report_dir $::env(REPORT_DIR)
      }
      file mkdir $report_dir
      set report_file $report_dir/[file rootname [file tail $::env(DEF_FILE)]]_port_arrivals.txt
      set channel [open $report_file w]
      puts $channel [format "# clk_core arrival at the registers on lane ports, ps; mean %.1f" $mean]
      foreach {name arrival} [lsort -real -stride 2 -index 1 $arrivals] {
        puts $channel [format "%-70s %9.1f %+8.1f" $name $arrival [expr {$arrival - $mean}]]
      }
      close $channel
      set figure [format "worst %+.1f ps of mean %.1f ps" $worst $mean]
      set limit [format "%.2f ps (%s of %.0f ps)" $bound [percent $skew_share] $period]
      if {$late_registers} {
        puts "metrics: skew: $late_registers of $register_count registers are off the mean by more than the limit"
      }
      result skew $figure $limit [expr {$late_registers ? "FAIL" : "PASS"}]
      puts "metrics: arrivals of $register_count registers in $report_file"
    }
  }
}

# Verdict
set failed [llength [lsearch -all $results FAIL]]
set unmeasured [llength [lsearch -all -glob $results N/A*]]
set passed [llength [lsearch -all $results PASS]]
if {$failed} {
  puts "metrics: FAIL, $failed of [llength $results] missed"
  exit 1
}
if {$unmeasured} {
  puts "metrics: $passed passed, $unmeasured not measured before routing"
} else {
  puts "metrics: PASS"
}
exit 0
