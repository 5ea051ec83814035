# Sign-off of speed grade 8800: release 1.1's function with clk_core at
# 1.1 GHz, laid out again on release 1.0's outline and pins
include = ["signoff/rba8800.limits.toml", "signoff/rba_common.toml", "signoff/rba_iso_pin.toml"]
design = "build/g8800/design.json"
patience = 3.0

[files]
synth = "build/g8800/syn/rba.v"
def = "build/g8800/flow/6_final.def"
gds = "build/g8800/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rba8800/rba_func.sdc"]

[[mode]]
name = "coloff"
sdc = ["constraints/rba8800/rba_coloff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rba8800/rba_shift.sdc"]

# Port budgets in scan shift. The grade's lane and APB budgets hold in every
# mode, so they are applied to shift as written; the scan ports get half the
# 10 ns shift period on each side.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The scan ports stay constrained in the functional modes, at half a
# clk_core period (the pclk chain's ports at half a pclk period)
[[timing.port]]
name = "scan_*"
modes = ["func", "coloff"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]

# Bump feeds: the straps under each bump's 20 um pad, for the die and bump
# offset of this floorplan, as written by make ir-estimate. The workload runs
# clk_core at the grade's period.
[power]
workload = "test=workload +period_ns=0.909"
sources.VDD = [["M9", 20.160, 42.500], ["M9", 20.160, 50.000], ["M9", 20.160, 57.500], ["M9", 9.360, 42.500], ["M9", 9.360, 50.000], ["M9", 9.360, 57.500], ["M9", 16.560, 42.500], ["M9", 16.560, 50.000], ["M9", 16.560, 57.500], ["M9", 5.760, 42.500], ["M9", 5.760, 50.000], ["M9", 5.760, 57.500], ["M9", 16.560, 142.500], ["M9", 5.760, 142.500], ["M9", 74.160, 7.500], ["M9", 63.360, 7.500], ["M9", 70.560, 7.500], ["M9", 59.760, 7.500]]
sources.VDD_COL = [["M9", 20.160, 92.500], ["M9", 20.160, 100.000], ["M9", 20.160, 107.500], ["M9", 9.360, 92.500], ["M9", 9.360, 100.000], ["M9", 9.360, 107.500], ["M9", 74.160, 92.500], ["M9", 74.160, 100.000], ["M9", 74.160, 107.500], ["M9", 63.360, 92.500], ["M9", 63.360, 100.000], ["M9", 63.360, 107.500]]
sources.VSS = [["M9", 23.760, 7.500], ["M9", 12.960, 7.500], ["M9", 66.960, 42.500], ["M9", 66.960, 50.000], ["M9", 66.960, 57.500], ["M9", 56.160, 42.500], ["M9", 56.160, 50.000], ["M9", 56.160, 57.500], ["M9", 66.960, 142.500], ["M9", 56.160, 142.500]]


# Structure
[[allow]]
what = "constant_output"
names = [
    "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]",
    "apb_prdata[30]"
]
reason = "bits 30 to 24 of every register read 0, as the Interface of rba states for this release"
