# Port slacks of rba at one corner, from its timing model or flat, for the hand-off check

source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {SIDE CORNER NETLIST TABLE_FILE SDC_FILE} {
  if {![info exists ::env($name)]} {
    puts "handoff lib: error: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set side $::env(SIDE)

# Periods and register-file derate of the functional mode
# They come from the mode's own SDC (SDC_FILE), run in a scratch interpreter
# where only create_clock and set_timing_derate on library cells are noted
# and every other command does nothing, so that its port budgets and
# exceptions stay out of the comparison.
proc mode_timing {sdc} {
  set reader [interp create]
  $reader eval {
    set timing {}
    proc unknown {args} {}
    proc get_lib_cells {patterns} {
      list lib_cells $patterns
    }
    proc option {words name} {
      set at [lsearch -exact $words $name]
      expr {$at < 0 ? "" : [lindex $words $at+1]}
    }
    proc create_clock {args} {
      dict set ::timing period,[option $args -name] [option $args -period]
    }
    proc set_timing_derate {args} {
      if {[lindex $args end 0] eq "lib_cells"} {
        dict set ::timing register_files,[lindex $args 0] [lindex $args end-1]
      }
    }
  }
  set status [catch {$reader eval [list source $sdc]} message]
  set timing [$reader eval {set timing}]
  interp delete $reader
  if {$status} {
    puts "handoff lib: error: $sdc can't be read for its periods: $message"
    exit 1
  }
  foreach key {period,clk_core period,pclk register_files,-early register_files,-late} {
    if {![dict exists $timing $key] || ![string is double -strict [dict get $timing $key]]} {
      puts "handoff lib: error: $sdc sets no [string map {, { }} $key]"
      exit 1
    }
  }
  return $timing
}
set mode [mode_timing $::env(SDC_FILE)]
puts "handoff lib: constraints of $::env(SDC_FILE): clk_core [dict get $mode period,clk_core] ps,\
  pclk [dict get $mode period,pclk] ps, register files derated to [dict get $mode register_files,-early]\
  and [dict get $mode register_files,-late]"

# Port declarations of the netlist, for the wrapper
source [file join [file dirname [info script]] handoff_ports.tcl]
set declarations [netlist_declarations $::env(NETLIST)]
if {![llength $declarations]} {
  puts "handoff lib: error: no port declarations in $::env(NETLIST)"
  exit 1
}

# The block's abstract stands in for its layout on the model side
read_lefs
if {$side eq "model"} {
  foreach name {LIB_FILE LEF_FILE} {
    if {![file readable $::env($name)]} {
      puts "handoff lib: error: $name is not readable"
      exit 1
    }
  }
  read_lef $::env(LEF_FILE)
  puts "handoff lib: read_liberty begin"
  read_liberty $::env(LIB_FILE)
  puts "handoff lib: read_liberty end"
  if {[get_lib_cells -quiet */rba] eq ""} {
    puts "handoff lib: FAIL cell: $::env(LIB_FILE) has no cell rba"
    exit 1
  }

  # The model under a wrapper that only passes every port through
  set wrapper $::env(WORK_DIR)/rba_wrapper.v
  set output [open $wrapper w]
  puts $output "module rba_wrapper ([join [lmap port $declarations {lindex $port 2}] {, }]);"
  foreach port $declarations {
    lassign $port direction range name
    puts $output "  $direction $range $name;"
  }
  puts $output "  rba u_rba ([join [lmap port $declarations {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design rba_wrapper
} else {
  # The same cell libraries as the model was written with, one a group
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${part}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach master $rf_masters {
    read_liberty $lib_dir/$master.lib
  }
  read_verilog $::env(NETLIST)
  link_design rba
  read_spef $::env(SPEF_FILE)
}

# Comparison constraints
# Both sides see the same ports: no driver, the project's 4 fF load, no
# uncertainty. Clocks are propagated on both sides, because with ideal
# clocks the timer takes the model's insertion delay back out of its arcs.
set_units -time ps -capacitance fF
create_clock -name clk_core -period [dict get $mode period,clk_core] [get_ports clk_core]
create_clock -name pclk -period [dict get $mode period,pclk] [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk_core -group pclk
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_load 4 [all_outputs]

# Ports against the clock of their registers; the last scan chain holds the
# pclk flops
set data_inputs [get_ports -filter "direction == input" {in_* out_* apb_* scan_in*}]
set data_outputs [get_ports -filter "direction == output" *]
set apb_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
foreach port [concat $data_inputs $data_outputs] {
  set name [get_full_name $port]
  set clock clk_core
  if {[string match apb_* $name] || $name in [list "scan_in\[$apb_chain\]" "scan_out\[$apb_chain\]"]} {
    set clock pclk
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock $clock 0 $port
  } else {
    set_output_delay -clock $clock 0 $port
  }
}

# On-chip variation as a top applies it to the block. The model's setup and
# hold arcs already hold it and its clock-to-output arcs do not, so these
# derates, which reach only delay arcs, give both sides the same timing.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$side eq "flat"} {
  set register_files [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
  set_timing_derate -early -cell_delay [dict get $mode register_files,-early] $register_files
  set_timing_derate -late -cell_delay [dict get $mode register_files,-late] $register_files
}

proc slack {object side} {
  set value [get_property $object slack_$side]
  if {$value eq "INF" || abs($value) > 1e20} {
    return INF
  }
  format %.3f $value
}

# Ports with a path to or from a register file, which has only a typical
# view. One search finds whether there are any, before a search a port.
proc register_file_paths {from to} {
  find_timing_paths -from $from -to $to -unconstrained -path_delay min_max
}
set register_file_ports {}
if {$side eq "flat"} {
  set register_files [get_cells -filter "ref_name =~ fakeregfile_*" *]
  if {[llength [register_file_paths $data_inputs $register_files]]} {
    foreach port $data_inputs {
      if {[llength [register_file_paths $port $register_files]]} {
        lappend register_file_ports [get_full_name $port]
      }
    }
  }
  if {[llength [register_file_paths $register_files $data_outputs]]} {
    foreach port $data_outputs {
      if {[llength [register_file_paths $register_files $port]]} {
        lappend register_file_ports [get_full_name $port]
      }
    }
  }
}

# A port that the netlist leaves open has no path, whatever slack the timer gives
proc is_open {port} {
  set net [get_nets -quiet [get_full_name $port]]
  expr {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0}
}

set table [open $::env(TABLE_FILE) w]
foreach port [concat $data_inputs $data_outputs] {
  set name [get_full_name $port]
  if {$side eq "flat" && [is_open $port]} {
    set slacks {open open}
  } else {
    set slacks [list [slack $port max] [slack $port min]]
  }
  puts $table [list $name [get_property $port direction] {*}$slacks \
    [expr {$name in $register_file_ports ? "rf" : "-"}]]
}
close $table
puts "handoff lib: wrote $::env(TABLE_FILE)"
