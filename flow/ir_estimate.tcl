# Static drop estimate of the placed design, fed from the bumps

source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_libraries TT
read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $sdc_dir/rba_func.sdc
source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the analysis, so they
# take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set report_file $::env(RESULTS_DIR)/5_ir_estimate.rpt

# Power
# Cells take their TT power at an input activity of 0.1, the RFs the
# specification's fixed figures (rf_power) in place of their Liberty power.
# Every instance then gets 1.25 times its share.
set_power_activity -input -activity 0.1
set power_margin 1.25
set corner [sta::cmd_corner]
set power {VDD,cells 0.0 VDD,RFs 0.0 VDD_COL,cells 0.0 VDD_COL,RFs 0.0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set rail [[[$inst findITerm VDD] getNet] getName]
  if {[dict exists $rf_power $master]} {
    set watts [dict get $rf_power $master]
    set kind RFs
  } else {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} {
      continue
    }
    set watts [lindex [sta::instance_power $sta_inst $corner] 3]
    set kind cells
  }
  dict set power $rail,$kind [expr {[dict get $power $rail,$kind] + $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_margin * $watts}]
}
set total_power [expr [join [dict values $power] +]]

foreach net_name {VDD VDD_COL} {
  set_pdnsim_net_voltage -net $net_name -voltage $supply_voltage
}
set_pdnsim_net_voltage -net VSS -voltage 0.0

# M9 straps of each net, as {x0 x1 y0 y1} in um
foreach net_name {VDD VDD_COL VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}

# Bump sites
source $flow_dir/bumps.tcl
set region_rfs [switched_rfs]

proc north_has_both {sites} {
  global die_height
  set nets {}
  foreach site $sites {
    if {[lindex $site 2] > $die_height / 2} {
      dict set nets [lindex $site 0] 1
    }
  }
  expr {[dict exists $nets VDD] && [dict exists $nets VSS] && [dict exists $nets VDD_COL]}
}

# Worst drop of one net in volts, from the voltage of every supply pin
proc net_drop {net_name sites} {
  global supply_voltage
  set source_file $::env(RESULTS_DIR)/5_ir_$net_name.loc
  set volts [expr {$net_name eq "VSS" ? 0.0 : $supply_voltage}]
  set out [open $source_file w]
  foreach site $sites {
    lassign $site net x y
    if {$net eq $net_name} {
      puts $out "$x, $y, $::bump_pad, $volts"
    }
  }
  close $out
  set voltage_file $::env(RESULTS_DIR)/5_ir_$net_name.csv
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file
  set in [open $voltage_file]
  gets $in
  set worst 0.0
  while {[gets $in line] >= 0} {
    set voltage [lindex [split $line ,] 5]
    set worst [expr {max($worst, abs($volts - $voltage))}]
  }
  close $in
  return $worst
}

# Offset under the bump grid
# A sweep in 5 um steps over the grid's offset and phase, judged by the worst drop
# over the three nets, with offsets that keep VDD and VSS in the north half
# ahead of all others.
set sweep {}
set best {}
foreach phase {0 1} {
  for {set x0 0.0} {$x0 < $bump_pitch} {set x0 [expr {$x0 + 5.0}]} {
    for {set y0 0.0} {$y0 < $bump_pitch} {set y0 [expr {$y0 + 5.0}]} {
      set sites [bump_sites $x0 $y0 $phase]
      set counts {VDD 0 VDD_COL 0 VSS 0}
      foreach site $sites {
        dict incr counts [lindex $site 0]
      }
      if {[dict get $counts VDD] == 0 || [dict get $counts VSS] == 0 || [dict get $counts VDD_COL] < 2} {
        continue
      }
      set drops {}
      foreach net_name {VDD VDD_COL VSS} {
        lappend drops [net_drop $net_name $sites]
      }
      set worst [tcl::mathfunc::max {*}$drops]
      set rank [expr {[north_has_both $sites] ? 0 : 1}]
      lappend sweep [list $rank $worst $x0 $y0 $phase $drops]
      if {$best eq "" || $rank < [lindex $best 0]
          || ($rank == [lindex $best 0] && $worst < [lindex $best 1])} {
        set best [list $rank $worst $x0 $y0 $phase $drops]
      }
    }
  }
}
if {$best eq ""} {
  error "ir_estimate: no offset gives every net a bump"
}
lassign $best rank worst x0 y0 phase

# The offset under the bump grid is a floorplan choice, fixed in setup.tcl
# so that every copy on the chip sits alike. The sweep only shows how the
# alternatives compare.
lassign $bump_offset x0 y0
set phase $bump_phase
set sites [bump_sites $x0 $y0 $phase]
set drops {}
foreach net_name {VDD VDD_COL VSS} {
  dict set drops $net_name [net_drop $net_name $sites]
}

# Feed points for sign-off: each bump's net straps under its pad, at the
# pad's centre line and 7.5 um either side, on the die.
set feeds [open $::env(RESULTS_DIR)/5_ir_sources.toml w]
foreach net_name {VDD VDD_COL VSS} {
  set points {}
  foreach site $sites {
    lassign $site net x y
    if {$net ne $net_name} {
      continue
    }
    foreach strap $straps($net) {
      lassign $strap sx0 sx1 sy0 sy1
      set centre [expr {($sx0 + $sx1) / 2}]
      if {abs($centre - $x) > $bump_pad / 2} {
        continue
      }
      foreach dy {-7.5 0 7.5} {
        set py [expr {$y + $dy}]
        if {$py > $sy0 && $py < $sy1} {
          lappend points [format {["M9", %.3f, %.3f]} $centre $py]
        }
      }
    }
  }
  puts $feeds "sources.$net_name = \[[join $points {, }]\]"
}
close $feeds

# Report
set limit_pct 3.0
set out [open $report_file w]
puts $out "Power at TT, input activity 0.1 (W)"
foreach key [dict keys $power] {
  puts $out [format "  %-16s %.3e" $key [dict get $power $key]]
}
puts $out [format "  %-16s %.3e" total $total_power]
puts $out [format "  %-16s %.3e" "analysed (x$power_margin)" [expr {$power_margin * $total_power}]]
puts $out ""
puts $out [format "Bump grid offset %.1f %.1f um, phase %d, pitch %.0f um, pad %.0f um" \
  $x0 $y0 $phase $bump_pitch $bump_pad]
foreach site $sites {
  puts $out [format "  %-8s %6.1f %6.1f" {*}$site]
}
puts $out ""
puts $out "Worst static drop at $power_margin times the power (limit $limit_pct%)"
set failed 0
foreach net_name {VDD VDD_COL VSS} {
  set drop [dict get $drops $net_name]
  set pct [expr {100 * $drop / $supply_voltage}]
  set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
  if {$pct > $limit_pct} {
    set failed 1
  }
  puts $out [format "  %-8s %6.2f mV %5.2f%% %s" $net_name [expr {1000 * $drop}] $pct $verdict]
}
puts $out ""
puts $out "Sweep: north half with VDD and VSS (0 yes), worst drop, offset, phase, drops of VDD VDD_COL VSS (mV)"
foreach entry [lsort -real -index 1 $sweep] {
  lassign $entry rank worst sx sy sphase sdrops
  puts $out [format "  %d %6.2f mV  %4.1f %4.1f %d  %s" $rank [expr {1000 * $worst}] $sx $sy $sphase \
    [join [lmap drop $sdrops {format %.2f [expr {1000 * $drop}]}]]]
}
close $out
puts [read [open $report_file]]
if {$failed} {
  puts "ir_estimate: drop above $limit_pct% at $power_margin times the power"
}
