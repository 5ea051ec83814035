# Global route of a placed layout, as the route stage runs it

source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {DEF_FILE REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "route_overflow: error: $name is not set"
    exit 1
  }
}
if {![file readable $::env(DEF_FILE)]} {
  puts "route_overflow: error: $::env(DEF_FILE) is not readable"
  exit 1
}

read_lefs
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set_layers

# Register file pin edges, blocked on M5 as in the route stage
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {[is_rf $inst]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - [dbu 0.1]}] [$box yMin] \
      [expr {[$box xMin] + [dbu 0.1]}] [$box yMax]
  }
}

# Layer capacity as in the route stage
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set_global_routing_layer_adjustment M6 0.1

# Global route
# The router accepts a route that still overflows, so its output is kept and
# the Total row of its last congestion table is read back.
file mkdir $::env(REPORT_DIR)
set report $::env(REPORT_DIR)/[file rootname [file tail $::env(DEF_FILE)]]_congestion.rpt
file delete $report
utl::teeStringBegin
set failed [catch {
  global_route -congestion_iterations 100 -congestion_report_file $report -allow_congestion -verbose
} message]
set output [utl::teeStringEnd]
if {$failed} {
  puts "route_overflow: error: global route stopped: $message"
  exit 1
}

# Verdict
set total ""
foreach line [split $output \n] {
  regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total
}
if {$total eq ""} {
  puts "route_overflow: error: no congestion table in the router's output"
  exit 1
}
puts "route_overflow: [file tail $::env(DEF_FILE)], signals on $min_signal_layer to $max_signal_layer"
puts "route_overflow: total overflow $total, at most $horizontal on a horizontal and $vertical on a vertical gcell edge"
if {$total > 0} {
  puts "route_overflow: overflow: $total tracks short after global routing, see $report"
  puts "route_overflow: FAIL"
  exit 1
}
puts "route_overflow: PASS"
exit 0
