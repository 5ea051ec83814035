# Speed grade 8800, functional mode: clk_core at 1.1 GHz

set clk_core_period 909
set pclk_period 10000
source [file join [file dirname [info script]] .. rba_clocks.sdc]

# Scan is off in functional use
set_case_analysis 0 [get_ports scan_mode]
# Scan is off in functional use
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rba_ports.sdc]
