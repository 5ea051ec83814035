# Compact part, functional mode with VDD_COL off and the clamps closed

set clk_core_period 1111
set pclk_period 10000
source [file join [file dirname [info script]] .. rba_clocks.sdc]

# The power manager holds col_iso high while VDD_COL is off
set_case_analysis 1 [get_ports col_iso]
# Scan is off in functional use
set_case_analysis 0 [get_ports scan_mode]
# Scan is off in functional use
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rba_ports.sdc]
