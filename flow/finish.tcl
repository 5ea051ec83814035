# Final database, DEF, netlist, parasitics and timing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report_timing.tcl
source $flow_dir/scenes.tcl

read_scene_libraries
read_db $::env(RESULTS_DIR)/7_eco.odb

# Layout and netlist
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(RESULTS_DIR)/6_final.v
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/6_final.lef

# Parasitics
# The kit's extraction rules hold one model, so one file serves SS and FF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef

# Timing on the extracted wires
# The port budgets count from the mean clock arrival that the SDC finds when
# it is read, so the parasitics go in first, as in sign-off. Read after the
# SDC, they left the func hold 3 ps better than sign-off's.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
define_timing_scenes
read_spef $::env(RESULTS_DIR)/6_final.spef
set report_file $::env(RESULTS_DIR)/6_final_timing.rpt
report_stage_timing $report_file \
  "Timing at SS and FF, modes func and shift, on the extracted final layout"

set report [open $report_file a]
puts $report "\nWorst slack by scene\n"
foreach scene {func_ss func_ff shift_ff} {
  puts $report [format "%-10s setup %9.1f ps   hold %9.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $report
report_checks -path_delay min -scene func_ff -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scene shift_ff -group_path_count 5 -format end >> $report_file
