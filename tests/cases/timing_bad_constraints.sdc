# Functional mode with the clock definitions left out

set clk_core_period 1111
set pclk_period 10000

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. .. constraints rba_ports.sdc]
