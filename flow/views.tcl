# Timing model of the routed block at one corner

source [file join [file dirname [info script]] setup.tcl]

# One corner a session, or the fast model takes the slow corner's delays
set corner $::env(VIEW_CORNER)
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach part {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${part}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach master $rf_masters {
  read_liberty $lib_dir/$master.lib
}

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::timing_model 1
read_sdc $sdc_dir/rba_func.sdc

# scan_mode is left free. The router gives a net that case analysis holds
# constant no transition, while OpenSTA, at the top as in the read-back,
# still counts the slow edge of the inverted scan_mode net where it enters
# the clamp enables. Held at 0, that made the model up to 2.3 ps optimistic
# on the clamped outputs. scan_mode reaches only the clamp enables, so no
# register path is added.
unset_case_analysis [get_ports scan_mode]

read_spef $::env(RESULTS_DIR)/6_final.spef

# The router's own settings for the models, where a level asks for them
if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
  source $::env(VIEW_HOOK)
}

write_timing_model -library_name rba_$corner $::env(RESULTS_DIR)/rba_$corner.lib
