# Timing of the routed rba under one SDC, as a table for the hand-off check

source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {DEF_FILE SPEF_FILE SDC_FILE TABLE_FILE} {
  if {![info exists ::env($name)] || ($name ne "TABLE_FILE" && ![file readable $::env($name)])} {
    puts "handoff sdc: error: $name is not set or not readable"
    exit 1
  }
}

read_libraries SS
read_lefs
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# The project's constraints resolve their port budgets from the built tree
# as in sign-off. The resolved file must need nothing of the kind.
if {[info exists ::env(PROJECT_SDC)]} {
  set ::clock_tree_built 1
}
puts "handoff sdc: read_sdc begin"
read_sdc $::env(SDC_FILE)
puts "handoff sdc: read_sdc end"

proc slack {object side} {
  set value [get_property $object slack_$side]
  if {$value eq "INF" || abs($value) > 1e20} {
    return INF
  }
  format %.3f $value
}

set table [open $::env(TABLE_FILE) w]

# Clocks
foreach clock [all_clocks] {
  set sources [lsort [lmap pin [$clock sources] {get_full_name $pin}]]
  puts $table [list clock [get_name $clock] [format %.3f [sta::time_sta_ui [$clock period]]] \
    [lmap edge [$clock waveform] {format %.3f [sta::time_sta_ui $edge]}] $sources [$clock is_propagated]]
}

# Endpoints and ports
# The timer's own endpoint list is kept from its first update, which the
# project's constraints run half way through, so the pins are listed here.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set endpoints [concat [all_registers -data_pins] \
  [get_pins -quiet -of_objects $gates -filter "direction == input"]]
foreach pin $endpoints {
  puts $table [list endpoint [get_full_name $pin] [slack $pin max] [slack $pin min]]
}
foreach port [get_ports *] {
  puts $table [list port [get_full_name $port] [slack $port max] [slack $port min]]
}

# Constraint checks
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
puts $table [list unconstrained [llength [regexp -all -inline -line {^\s+\S+\s*$} $unconstrained]]]
with_output_to_variable findings {check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks}
puts $table [list findings [llength [split [string trim $findings] "\n"]]]
close $table
puts "handoff sdc: wrote $::env(TABLE_FILE)"
