# Ports, derates and crossings of the compact part: those of release 1.0,
# with the register-file derate of speed grade 8800

source [file join [file dirname [info script]] .. rba_ports.sdc]

# The register files have only a typical view, and the kit's flops and
# buffers are 1.35 to 1.56 times slower at SS than at TT, so the register
# files' delays get 50% early and late. Each line replaces release 1.0's 10%.
set_timing_derate -early -cell_delay 0.50 $register_files
set_timing_derate -late -cell_delay 1.50 $register_files
