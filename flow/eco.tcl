# Timing ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/domains.tcl
source $flow_dir/report_timing.tcl
source $flow_dir/scenes.tcl

read_scene_libraries
read_db $::env(RESULTS_DIR)/7_route.odb
set ::clock_tree_built 1
# With a hold target of its own, a level reads the extracted wires before
# the constraints, as sign-off does, since the port budgets count from the
# mean clock arrival that the SDC finds when it is read.
if {$eco_hold_target ne ""} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/7_eco_start.spef
  read_spef $::env(RESULTS_DIR)/7_eco_start.spef
}
define_timing_scenes
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_layers
set block [ord::get_db_block]

# Timing on extracted wires
if {$eco_hold_target ne ""} {
  read_spef $::env(RESULTS_DIR)/7_eco_start.spef
  set hold_floor $eco_hold_target
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set hold_floor 0
}
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps on the routed design" \
  $setup_slack $hold_slack]

# A routed design that meets timing is copied as it is. Extraction dropped
# the router's patches from the database in this session, so that one is
# not written.
if {$setup_slack >= 0 && $hold_slack >= $hold_floor} {
  file copy -force $::env(RESULTS_DIR)/7_route.odb $::env(RESULTS_DIR)/7_eco.odb
  file copy -force $::env(RESULTS_DIR)/7_route.def $::env(RESULTS_DIR)/7_eco.def
  set report [open $::env(RESULTS_DIR)/7_eco_timing.rpt w]
  puts $report "No ECO: the routed design meets setup and hold in every scene."
  puts $report [format "worst setup slack %9.1f ps" $setup_slack]
  puts $report [format "worst hold slack  %9.1f ps" $hold_slack]
  close $report
  exit
}

# Cells and places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin [expr {$eco_hold_target ne "" ? $eco_hold_target : $hold_margin}] -hold_missed_only
assign_domains
detailed_placement

# Nets of new, resized or moved cells are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(RESULTS_DIR)/7_eco_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set_thread_count 4

# Fill and rails
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
assign_domains

write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing $::env(RESULTS_DIR)/7_eco_timing.rpt \
  "Timing at SS and FF, modes func and shift, on extracted wires after the ECO"
