# Ports, derates and crossings of speed grade 8800: those of release 1.0,
# with the grade's lane-port budgets and register-file derate

source [file join [file dirname [info script]] .. rba_ports.sdc]

# Lane ports: the abutting decoder and reader keep 40% and 45% of the
# 909 ps cycle, so 365 ps come before the lane inputs and 410 ps after the
# lane outputs. Each line replaces release 1.0's budget for the same clock.
set_input_delay {*}$core_clock -max 365 $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs
set_output_delay {*}$core_clock -max 410 $lane_outputs
set_output_delay {*}$core_clock -min 0 $lane_outputs

# The register files have only a typical view, and the kit's flops and
# buffers are 1.35 to 1.56 times slower at SS than at TT, so the register
# files' delays get 50% early and late
set_timing_derate -early -cell_delay 0.50 $register_files
set_timing_derate -late -cell_delay 1.50 $register_files
