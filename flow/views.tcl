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
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name rba_$corner $::env(RESULTS_DIR)/rba_$corner.lib
