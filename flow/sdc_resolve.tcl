# Constraints of one mode, resolved on the routed block for the hand-off

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(SDC_MODE)
# The routed block is read from its DEF by the same timer as sign-off's, so
# that both choose the same reference register near the mean arrival.
read_libraries SS
read_lefs
read_def $::env(RESULTS_DIR)/6_final.def
read_spef $::env(RESULTS_DIR)/6_final.spef

# With the tree built, every port budget takes the register nearest the mean
# clock arrival as its reference pin, so the written file sources nothing.
set ::clock_tree_built 1
set sdc_file $sdc_dir/rba_$mode.sdc
read_sdc $sdc_file

set raw $::env(RESULTS_DIR)/rba_${mode}_written.sdc
write_sdc $raw

# Header and units
# The writer's own header names the session's tools and libraries, which
# mean nothing to the reader, so it is replaced.
set input [open $raw r]
set text [read $input]
close $input

set output [open $::env(RESULTS_DIR)/rba_$mode.sdc w]
puts $output "# rba, mode $mode: [string map [list $project_dir/ {}] $sdc_file] resolved on the routed block by flow/sdc_resolve.tcl"
puts $output "set_units -time ps -capacitance fF"
foreach line [split [string trimright $text] "\n"] {
  if {![string match "#*" $line]} {
    puts $output $line
  }
}
close $output
file delete $raw
