# The part's settings with signals and clocks held to M2 to M4
source [file join [file dirname [info script]] .. .. compact checks.tcl]
set max_signal_layer M4
set min_clock_layer M2
set max_clock_layer M4
