# Sign-off settings of rba that every release and grade shares: register
# files, scan, crossings, structure and the one-pair latency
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

# The locked latency goal reads the workload run's two-pair beats. The
# one-pair run (test=latency) gives the longer path, held to the same limit.
[[goal]]
figure = "bench_max_latency_cycles"
max = 9
