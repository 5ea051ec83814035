# Compact part, functional mode

set clk_core_period 1111
set pclk_period 10000
source [file join [file dirname [info script]] .. rba_clocks.sdc]

# Scan is off in functional use
set_case_analysis 0 [get_ports scan_mode]
# Scan is off in functional use
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rba_ports.sdc]
