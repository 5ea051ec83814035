# Timing scenes of the stages from the clock tree on

# Setup is repaired at SS in mode func, hold at FF in modes func and shift.
# The shift mode leaves scan_en free, so the chains get hold repair too.
proc read_scene_libraries {} {
  global platform_dir rf_masters scene_libraries
  set lib_dir $platform_dir/lib/NLDM
  foreach corner {SS FF} {
    set files {}
    foreach vt {RVT LVT SLVT} {
      foreach part {AO INVBUF OA SEQ SIMPLE} {
        # FF has a second, later SIMPLE library; the first one matches SS
        set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${part}_${vt}_${corner}_nldm_*.lib*]] 0]
        read_liberty $file
        lappend files $file
      }
    }
    dict set scene_libraries $corner $files
  }

  # The register files have one typical view, which serves both corners
  foreach master $rf_masters {
    read_liberty $lib_dir/$master.lib
    foreach corner {SS FF} {
      dict lappend scene_libraries $corner $lib_dir/$master.lib
    }
  }
}

proc define_timing_scenes {} {
  global sdc_dir scene_libraries
  read_sdc -mode func $sdc_dir/rba_func.sdc
  read_sdc -mode shift $sdc_dir/rba_shift.sdc
  define_scene func_ss -mode func -liberty [dict get $scene_libraries SS]
  define_scene func_ff -mode func -liberty [dict get $scene_libraries FF]
  define_scene shift_ff -mode shift -liberty [dict get $scene_libraries FF]
}
