# Power of one stage at TT on the workload's activity

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(POWER_STAGE)
set power_dir $::env(POWER_DIR)
file mkdir $power_dir

# Typical libraries
# The register files' typical views have their power groups removed, and
# their fixed power (rf_power) is added to the macro group below.
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]] {
    if {![string match *FAKE* $file]} {
      read_liberty $file
    }
  }
}
foreach master $rf_masters {
  read_liberty $::env(POWER_RF_VIEWS)/$master.lib
}

# Database
if {[file extension $::env(POWER_DB)] eq ".def"} {
  read_lefs
  read_def $::env(POWER_DB)
} else {
  read_db $::env(POWER_DB)
}

# Netlist for the simulator
# A stage without a netlist of its own (the clock tree database that global
# routing starts from) gets one written here, and stops.
if {[info exists ::env(POWER_WRITE_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL* FILLER*} $::env(POWER_WRITE_NETLIST)
  exit
}

# Constraints of mode func
# The clocks are propagated where the tree builder has left its buffers.
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $sdc_dir/rba_func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics
switch $stage {
  place {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  groute {
    source $platform_dir/setRC.tcl
    set_layers
    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
    set_global_routing_layer_adjustment M6 0.1
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  final {
    read_spef $::env(POWER_SPEF)
  }
  default {
    error "power_estimate: unknown stage $stage (place, groute or final)"
  }
}

# Activity of the whole workload run
# Pins that the activity file does not name keep the default activity
# without an error, so the run stops unless 95% of them are annotated.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation -report_unannotated > $power_dir/annotation.rpt
set file [open $power_dir/annotation.rpt]
set annotation [read $file]
close $file
set annotated 0
set unannotated 0
regexp {saif\s+(\d+)} $annotation -> annotated
regexp {unannotated\s+(\d+)} $annotation -> unannotated
if {$annotated == 0 || $unannotated > 0.05 * ($annotated + $unannotated)} {
  error "power_estimate: $annotated pins annotated from $::env(POWER_ACTIVITY), $unannotated not"
}

# Power by group
report_power -digits 6 > $power_dir/power.rpt

set block [ord::get_db_block]
set fixed 0.0
foreach inst [$block getInsts] {
  if {[is_rf $inst]} {
    set fixed [expr {$fixed + [dict get $rf_power [[$inst getMaster] getName]]}]
  }
}

# design_power gives internal, switching, leakage and total for the whole
# design, then for each group in this order
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power [sta::cmd_scene]]
set summary [open $power_dir/summary.tsv w]
puts $summary "group\tinternal_mw\tswitching_mw\tleakage_mw\tfixed_mw\ttotal_mw"
foreach group {clock sequential combinational macro total} {
  set index [lsearch $groups $group]
  lassign [lrange $figures [expr {4 * $index}] [expr {4 * $index + 3}]] internal switching leakage total
  set added [expr {$group in {macro total} ? $fixed : 0.0}]
  puts $summary [format "%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $group [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$added * 1e3}] [expr {($total + $added) * 1e3}]]
}
close $summary

# Instances and units
# Lane units keep three levels of hierarchy (u_lane[N].u_slice.u_offset_gen)
# and the rest two. Cells at the top are grouped by the stem of their name,
# with the clock tree's buffers as one unit.
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] == 1} {
    if {[regexp {^clk} $name]} {
      return "clock tree"
    }
    regsub {\d.*$} $name {} stem
    set stem [string trimright $stem _]
    if {$stem eq ""} {
      return top
    }
    return $stem
  }
  set depth [expr {[string match u_lane* $name] ? 3 : 2}]
  set depth [expr {min($depth, [llength $parts] - 1)}]
  return [join [lrange $parts 0 [expr {$depth - 1}]] .]
}

set instances [open $power_dir/instances.tsv w]
puts $instances "instance\tmaster\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set units {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq ""} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $cell]]
  set master [get_property $cell ref_name]
  set power [lmap value [sta::instance_power $cell [sta::cmd_scene]] {expr {$value * 1e3}}]
  puts $instances [join [list $name $master {*}[lmap value $power {format %.6g $value}]] \t]
  set unit [unit_of $name]
  foreach unit [lsort -unique [list $unit [regsub -all {\[\d+\]} $unit {[*]}]]] {
    dict incr counts $unit
    if {![dict exists $units $unit]} {
      dict set units $unit {0.0 0.0 0.0 0.0}
    }
    dict set units $unit [lmap sum [dict get $units $unit] value $power {expr {$sum + $value}}]
  }
}
close $instances

# Units with lanes folded, then lane by lane
dict set units "register files, fixed" [list 0.0 0.0 0.0 [expr {$fixed * 1e3}]]
dict set counts "register files, fixed" 0
foreach {file folded} {units.tsv 1 units_by_lane.tsv 0} {
  set table [open $power_dir/$file w]
  puts $table "unit\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
  set rows {}
  dict for {unit power} $units {
    set lane_unit [regexp {\[\d+\]} $unit]
    set lane_folded [string match {*\[\*\]*} $unit]
    if {($folded && $lane_unit) || (!$folded && $lane_folded)} {
      continue
    }
    lappend rows [list $unit [dict get $counts $unit] {*}$power]
  }
  foreach row [lsort -real -decreasing -index 5 $rows] {
    lassign $row unit cells internal switching leakage total
    puts $table [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $unit $cells $internal $switching $leakage $total]
  }
  close $table
}

set file [open $power_dir/summary.tsv]
puts [read $file]
close $file
