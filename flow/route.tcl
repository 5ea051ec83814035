# Global and detailed routing, fill and rails

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/domains.tcl
source $flow_dir/report_timing.tcl
source $flow_dir/scenes.tcl

read_scene_libraries
read_db $::env(RESULTS_DIR)/6_cts.odb
set ::clock_tree_built 1
define_timing_scenes
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_layers

# Register file pin edges
# All RF pins are on M4 at the west edge, two or three tracks apart. Where M5
# above that edge is free, the router drops a via stack on every pin and the
# stacks of neighbouring pins break spacing rules by the hundred. An M5
# blockage along the edge makes each pin leave westward on M4 first, as it
# already does under a power strap.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {[is_rf $inst]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - [dbu 0.1]}] [$box yMin] \
      [expr {[$box xMin] + [dbu 0.1]}] [$box yMax]
  }
}

# Global route
# M6 keeps more of its capacity than the other layers: with M4 blocked by the
# RFs it is the only horizontal layer over them, and at 0.25 or 0.15 it
# overflowed by one track in gcells on the RF pin edges.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set_global_routing_layer_adjustment M6 0.1

# The router accepts a route that still overflows, so the report is read and
# the stage stops on any edge listed in it.
proc route_globally {} {
  set report $::env(RESULTS_DIR)/7_congestion.rpt
  file delete $report
  global_route -congestion_iterations 100 -congestion_report_file $report -verbose
  if {[file exists $report]} {
    set file [open $report]
    set overflow [regexp -all {violation type} [read $file]]
    close $file
    if {$overflow > 0} {
      error "route: global route overflows on $overflow gcell edges, see $report"
    }
  }
}

route_globally
estimate_parasitics -global_routing
report_stage_timing $::env(RESULTS_DIR)/7_groute_timing.rpt \
  "Timing at SS and FF, modes func and shift, on global routes before repair"

# Repair on global routes
repair_timing -setup -setup_margin 5
if {$power_setup_margin ne ""} {
  repair_timing -recover_power 100 -setup_margin $power_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
assign_domains
detailed_placement
check_placement -verbose
route_globally
estimate_parasitics -global_routing
report_stage_timing $::env(RESULTS_DIR)/7_groute_repaired_timing.rpt \
  "Timing at SS and FF, modes func and shift, on global routes after repair"

# Antennas
# The kit's LEF has no antenna rules and no diode cell, so the checks before
# and after detailed routing stand in for a repair.
check_antennas -report_file $::env(RESULTS_DIR)/7_antenna_groute.rpt

# Detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(RESULTS_DIR)/7_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set_thread_count 4
check_antennas -report_file $::env(RESULTS_DIR)/7_antenna.rpt

# Fill
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them. Fill in PD_COL joins its group, and so its rail.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
assign_domains

# Results
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(RESULTS_DIR)/7_route.odb
write_def $::env(RESULTS_DIR)/7_route.def

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing $::env(RESULTS_DIR)/7_route_timing.rpt \
  "Timing at SS and FF, modes func and shift, on extracted wires after detailed routing"
