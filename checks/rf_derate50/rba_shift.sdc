# Release 1.0's mode shift with the speed grade's 50% register-file derate, to
# judge whether releases 1.0 and 1.1 still hold at 900 MHz under it

source [file join [file dirname [info script]] .. .. constraints rba_shift.sdc]

# The register files' delays get 50% early and late, as in speed grade 8800
set_timing_derate -early -cell_delay 0.50 $register_files
set_timing_derate -late -cell_delay 1.50 $register_files
