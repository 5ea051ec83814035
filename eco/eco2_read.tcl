# Database of ECO 2 from the spliced DEF, with a check of the whole layout's wiring and rules

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

read_lefs
read_def $::env(RESULTS_DIR)/7_eco.def
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# dont_touch of the patched database, which DEF does not carry
set file [open $results/eco2_dont_touch.txt]
set kept 0
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} {
    continue
  }
  set name [string range $line [expr {[string first " " $line] + 1}] end]
  switch [lindex [split $line] 0] {
    inst { set object [$block findInst $name] }
    net { set object [$block findNet $name] }
    default { error "eco2_read: unread line $line" }
  }
  if {$object eq "NULL"} {
    error "eco2_read: [lindex [split $line] 0] $name is not in the spliced DEF"
  }
  $object setDoNotTouch 1
  incr kept
}
close $file
puts "eco2_read: dont_touch on $kept cells and nets"
write_db $results/7_eco.odb

set_layers
set faults [check_wiring]
detailed_route -check_only -output_drc $results/7_eco_check_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
set file [open $results/7_eco_check_drc.rpt]
set drc_text [read $file]
close $file
set drc_count [regexp -all -line {^violation type:} $drc_text]
if {$drc_count == 0 && [string trim $drc_text] ne ""} {
  error "eco2_read: no violations read from a router DRC report that is not empty"
}

set report [open $results/eco2_report.txt a]
puts $report "Wiring faults in the spliced layout (opens, dead ends, rings): $faults"
puts $report "Router DRC violations in the spliced layout: $drc_count"
close $report
puts "eco2_read: $faults wiring faults, $drc_count router DRC violations in the spliced layout"
