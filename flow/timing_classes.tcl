# Worst setup and hold slack by path class of the routed rba, one mode and one corner

source [file join [file dirname [info script]] setup.tcl]

set class_names {scan rf_input rf_output crossing port_input port_output reg_to_reg}
set endpoint_rows 10

proc fail {message} {
  puts "timing_classes: error: $message"
  exit 1
}

foreach name {DEF_FILE SPEF_FILE SDC_FILE TIMING_MODE TIMING_CORNER TABLE_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DEF_FILE SPEF_FILE SDC_FILE} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) is not readable"
  }
}
set start_time [clock milliseconds]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}

# Liberty of one corner, chosen as the clock tree and routing stages choose it
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach part {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${part}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach master $rf_masters {
  read_liberty $lib_dir/$master.lib
}
# The routed block is read from its DEF by the same timer as sign-off's. The
# router's own timer, on the database, put the port budgets of the outputs
# behind u_iso_sync 48 ps tighter.
read_lefs
read_def $::env(DEF_FILE)

# Constraints on the extracted layout
# The SDC sets port loads, which are timed wrongly when they come after the
# parasitics, so the SPEF is read once before the SDC and again after it.
# The first read gives the port budgets their reference register.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "constraints $::env(SDC_FILE): $message"
}
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

foreach clock {clk_core pclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "the constraints define no clock $clock"
  }
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation count: $annotation"
}

# Path ends of each class
proc names {objects} {
  lmap object $objects {string map {\\ {}} [get_full_name $object]}
}

proc name_set {objects} {
  set result {}
  foreach name [names $objects] {
    dict set result $name 1
  }
  return $result
}

proc require {what objects} {
  if {[llength $objects] == 0} {
    fail "no $what found"
  }
  return $objects
}

set scan_flops [require "scan flops" [get_cells -quiet -filter "ref_name =~ SDF*" *]]
set scan_pins [concat [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"] \
                      [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]]
set scan_ends [require "scan endpoints" [concat $scan_pins [get_ports {scan_out[*]}]]]
set scan_starts [require "scan inputs" [get_ports {scan_in[*] scan_en}]]

set rf_cells [require "register files" [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]]
set rf_clocks [get_pins -of_objects $rf_cells -filter "lib_pin_name =~ *clk"]
set rf_outputs [get_pins -of_objects $rf_cells -filter "direction == output"]
set rf_inputs {}
foreach pin [get_pins -of_objects $rf_cells -filter "direction == input"] {
  if {![string match *clk [get_property $pin lib_pin_name]]} {
    lappend rf_inputs $pin
  }
}
require "register file clock pins" $rf_clocks
require "register file inputs" $rf_inputs
require "register file outputs" $rf_outputs

# A synchronizer's first stage is its meta flop
set sync_ends {}
foreach cell [get_cells *] {
  if {[regexp {(^|\.)u_\w*sync\.meta\$} [string map {\\ {}} [get_full_name $cell]]]} {
    lappend sync_ends [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
}
require "synchronizer first stages" $sync_ends

set input_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk_core pclk scan_en} && ![string match scan_in* $name]} {
    lappend input_ports $port
  }
}
set output_ports {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend output_ports $port
  }
}
require "input ports" $input_ports
require "output ports" $output_ports

set scan_end_set [name_set $scan_ends]
set scan_start_set [name_set $scan_starts]
set rf_input_set [name_set $rf_inputs]
set rf_clock_set [name_set $rf_clocks]
set rf_output_set [name_set $rf_outputs]
set sync_end_set [name_set $sync_ends]

# The first class that a path matches, in the order of class_names. A path
# from a register starts at its output pin, not at its clock pin.
proc path_class {path} {
  global scan_end_set scan_start_set rf_input_set rf_output_set sync_end_set
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [lindex [names $start] 0]
  set end_name [lindex [names $end] 0]
  if {[dict exists $scan_end_set $end_name] || [dict exists $scan_start_set $start_name]} {
    return scan
  }
  if {[dict exists $rf_input_set $end_name]} {
    return rf_input
  }
  if {[dict exists $rf_output_set $start_name]} {
    return rf_output
  }
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch ni {"" NULL} && $capture ni {"" NULL} && [get_name $launch] ne [get_name $capture]} {
    return crossing
  }
  if {[dict exists $sync_end_set $end_name]} {
    return crossing
  }
  if {[get_property $start is_port]} {
    return port_input
  }
  if {[get_property $end is_port]} {
    return port_output
  }
  return reg_to_reg
}

# Each class gets a query of its own, so that a path of one class is not
# hidden behind a worse path of another at the same endpoint.
set queries [list \
  {} \
  [list -to $scan_ends] \
  [list -from $scan_starts] \
  [list -to $rf_inputs] \
  [list -from $rf_clocks] \
  [list -from [get_clocks pclk] -to [get_clocks clk_core]] \
  [list -from [get_clocks clk_core] -to [get_clocks pclk]] \
  [list -to $sync_ends] \
  [list -from $input_ports] \
  [list -to $output_ports]]
foreach clock {clk_core pclk} {
  set starts {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $rf_clock_set [lindex [names $pin] 0]]} {
      lappend starts $pin
    }
  }
  set ends {}
  foreach pin [all_registers -clock $clock -data_pins] {
    set name [lindex [names $pin] 0]
    if {![dict exists $scan_end_set $name] && ![dict exists $rf_input_set $name]
        && ![dict exists $sync_end_set $name]} {
      lappend ends $pin
    }
  }
  lappend queries [list -from [require "$clock registers" $starts] -to [require "$clock register inputs" $ends]]
}

# Worst path of each endpoint and of each class, with the endpoints of each class
proc collect {delay} {
  global queries
  set worst_end {}
  set worst_class {}
  set class_ends {}
  foreach query $queries {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 {*}$query]
    foreach path $paths {
      set seconds [$path slack]
      if {![string is double -strict $seconds]} {
        fail "path slack $seconds is not a number"
      }
      set slack [expr {$seconds * 1e12}]
      set class [path_class $path]
      set start [lindex [names [get_property $path startpoint]] 0]
      set end [lindex [names [get_property $path endpoint]] 0]
      set row [list $slack $class $start $end]
      if {![dict exists $worst_end $end] || $slack < [lindex [dict get $worst_end $end] 0]} {
        dict set worst_end $end $row
      }
      if {![dict exists $worst_class $class] || $slack < [lindex [dict get $worst_class $class] 0]} {
        dict set worst_class $class $row
      }
      dict set class_ends $class $end 1
    }
  }
  list $worst_end $worst_class $class_ends
}

# Table
set table_file $::env(TABLE_FILE)
file mkdir [file dirname $table_file]
set out [open $table_file.partial w]
puts $out "# Worst slack by path class, mode $mode, corner $corner, in ps"
puts $out "# Written by flow/timing_classes.tcl"
puts $out "# layout $::env(DEF_FILE)"
puts $out "# parasitics $::env(SPEF_FILE), $unannotated drivers unannotated"
puts $out "# constraints $::env(SDC_FILE)"
puts $out "mode $mode"
puts $out "corner $corner"

foreach {check delay} {setup max hold min} {
  lassign [collect $delay] worst_end worst_class class_ends

  # Every timed path must fall in some class
  set worst_all [lindex [lsort -real -index 0 [dict values $worst_class]] 0 0]
  set worst_timer [worst_slack -$delay]
  if {$worst_all eq "" || abs($worst_all - $worst_timer) > 0.1} {
    fail [format "worst $check slack of the classes is %s ps, of the timer %.1f ps" $worst_all $worst_timer]
  }

  puts $out ""
  puts $out "section $check classes"
  puts $out [format "%-12s %10s %9s  %s  %s" class slack endpoints startpoint endpoint]
  foreach class $class_names {
    if {[dict exists $worst_class $class]} {
      lassign [dict get $worst_class $class] slack - start end
      set count [dict size [dict get $class_ends $class]]
      puts $out [format "%-12s %10.1f %9d  %s  %s" $class $slack $count $start $end]
    } else {
      puts $out [format "%-12s %10s %9d  %s  %s" $class none 0 - -]
    }
  }

  puts $out ""
  puts $out "section $check endpoints"
  puts $out [format "%-4s %10s %-6s %-6s %-12s %s  %s" rank slack mode corner class startpoint endpoint]
  set rows [lsort -real -index 0 [dict values $worst_end]]
  set rank 0
  foreach row [lrange $rows 0 [expr {$endpoint_rows - 1}]] {
    lassign $row slack class start end
    puts $out [format "%-4d %10.1f %-6s %-6s %-12s %s  %s" [incr rank] $slack $mode $corner $class $start $end]
  }
  if {$rank == 0} {
    puts $out "none"
  }
}
puts $out ""
puts $out "end"
close $out
file rename -force $table_file.partial $table_file
puts [format "timing_classes: %s %s written to %s in %.1f s" $mode $corner $table_file \
  [expr {([clock milliseconds] - $start_time) / 1000.0}]]
