# Compact part, scan shift at 100 MHz on both clocks

set clk_core_period 10000
set pclk_period 10000
source [file join [file dirname [info script]] .. rba_clocks.sdc]

# Test mode holds the clamps open, so the switched lanes' chains reach their ports
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free here, so that the shift and the capture cycles between
# shifts are both timed at 100 MHz.

source [file join [file dirname [info script]] rba_ports.sdc]
