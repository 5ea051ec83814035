# Sign-off settings of rba that every release shares: modes, register
# files, scan, crossings, structure, port budgets and bump feeds
# Modes
[[mode]]
name = "func"
sdc = ["constraints/rba_func.sdc"]

[[mode]]
name = "coloff"
sdc = ["constraints/rba_coloff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rba_shift.sdc"]

# Register files, with the project's own models; the power groups of their
# typical views are removed in run-time copies so that only macro_mw counts
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/views/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
reason = "reset pins, each synchronized in its own domain"

[[crossing]]
scheme = "other"
from = ["col_iso"]
reason = "The power manager's isolation request closes the clamps at once, so that they act with clk_core stopped or in reset, and passes a synchronizer in each clock domain. It may change only while the core is disabled and idle with no switched lane active, when the clamped flags are masked out of the merge and the clamped idle flags already read 1, so its direct path changes no register; the isolation runs of the testbench and the isolation simulation of the netlist test this."

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_cfg_xfer.req", "u_config.u_cfg_xfer.ack", "u_config.u_cfg_xfer.en_req", "u_config.u_cfg_xfer.core_busy", "u_config.u_cfg_xfer.cfg_valid", "u_config.u_cfg_xfer.active", "u_config.u_cfg_xfer.iso_err"]
reason = "the configuration handshake, ENABLE and the core's status flags, each a single register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_walker.lane_rmax", "u_config.u_walker.lane_dmax", "u_config.u_walker.lane_thr", "u_config.u_walker.lane_leaf"]
to = ["u_config.u_cfg_xfer.cfg_rmax", "u_config.u_cfg_xfer.cfg_dmax", "u_config.u_cfg_xfer.cfg_thr", "u_config.u_cfg_xfer.active"]
reason = "the walker's settings are held while the synchronized request loads the clk_core shadows"

# Structure
[[allow]]
what = "unread_input"
names = [
    "apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
    "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
    "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
    "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "APB byte-address bits, protection and the write-data bits above every register's fields are ignored, as the Interface of rba states"

[[allow]]
what = "constant_output"
names = [
    "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]",
    "apb_prdata[30]"
]
reason = "bits 30 to 24 of every register read 0, as the Interface of rba states"

# Port budgets in scan shift. The specification's lane and APB budgets hold in
# every mode, so they are applied to shift as written; the scan ports get half
# the 10 ns shift period on each side.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]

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
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Bump feeds: the straps under each bump's 20 um pad, for the die and bump
# offset of this floorplan, as written by make ir-estimate
[power]
sources.VDD = [["M9", 20.160, 42.500], ["M9", 20.160, 50.000], ["M9", 20.160, 57.500], ["M9", 9.360, 42.500], ["M9", 9.360, 50.000], ["M9", 9.360, 57.500], ["M9", 16.560, 42.500], ["M9", 16.560, 50.000], ["M9", 16.560, 57.500], ["M9", 5.760, 42.500], ["M9", 5.760, 50.000], ["M9", 5.760, 57.500], ["M9", 16.560, 142.500], ["M9", 5.760, 142.500], ["M9", 74.160, 7.500], ["M9", 63.360, 7.500], ["M9", 70.560, 7.500], ["M9", 59.760, 7.500]]
sources.VDD_COL = [["M9", 20.160, 92.500], ["M9", 20.160, 100.000], ["M9", 20.160, 107.500], ["M9", 9.360, 92.500], ["M9", 9.360, 100.000], ["M9", 9.360, 107.500], ["M9", 74.160, 92.500], ["M9", 74.160, 100.000], ["M9", 74.160, 107.500], ["M9", 63.360, 92.500], ["M9", 63.360, 100.000], ["M9", 63.360, 107.500]]
sources.VSS = [["M9", 23.760, 7.500], ["M9", 12.960, 7.500], ["M9", 66.960, 42.500], ["M9", 66.960, 50.000], ["M9", 66.960, 57.500], ["M9", 56.160, 42.500], ["M9", 56.160, 50.000], ["M9", 56.160, 57.500], ["M9", 66.960, 142.500], ["M9", 56.160, 142.500]]

# The locked latency goal reads the workload run's two-pair beats. The
# one-pair run (test=latency) gives the longer path, held to the same limit.
[[goal]]
figure = "bench_max_latency_cycles"
max = 9
