# Ports, derates and crossings of rba, common to every mode

# Drivers and loads
# The block's timing model is written without them, because the cells of
# the top that reads it drive its pins there.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have only a typical view, so they get twice the margin
set register_files [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# Lane ports
set lane_inputs [get_ports -filter "direction == input" {in_* out_*}]
set lane_outputs [get_ports -filter "direction == output" {in_* out_*}]
set_input_delay {*}$core_clock -max 445 $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs
set_output_delay {*}$core_clock -max 500 $lane_outputs
set_output_delay {*}$core_clock -min 0 $lane_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan chains, half a period on each side
set apb_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
    if {$chain == $apb_chain} {
        set clock $apb_clock
        set budget [expr {$pclk_period / 2}]
    } else {
        set clock $core_clock
        set budget [expr {$clk_core_period / 2}]
    }
    set_input_delay {*}$clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan enable, wherever the mode leaves it free
set_input_delay {*}$core_clock -max [expr {$clk_core_period / 2}] [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$apb_clock -max [expr {$pclk_period / 2}] -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]

# Asynchronous inputs
set_input_delay -clock clk_core 0 [get_ports {rst_core_n col_iso}]
set_input_delay -clock pclk 0 [get_ports presetn]
# Each reset pin enters a two-flop synchronizer of its own domain, so one core
# period bounds it
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# The reset pins have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n presetn}]
# col_iso enters a two-flop synchronizer in each domain and closes the clamps
# towards the ports directly, so its paths end at those first stages and at
# output ports, all within one core period. The clamps of the merge flags and
# idle flags follow the synchronized iso_core. Releases up to 5.0 close those
# from the pin too, so there the pin reaches the merge's registers, whose
# capture this bound limits in delay but does not make consistent.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports col_iso]
# col_iso has no hold relation to either clock
set_false_path -hold -from [get_ports col_iso]

# Crossings between pclk and clk_core
# Into clk_core every signal enters a two-flop synchronizer, or is a setting
# held still while the synchronized request loads it
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# The two clocks are asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Into pclk every signal enters a two-flop synchronizer
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# The two clocks are asynchronous, so hold does not apply
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
