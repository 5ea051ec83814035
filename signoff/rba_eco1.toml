# Sign-off of ECO 1 on release 1.0: LANE_CFG reads 0 while CFG_VALID reads 0.
# The limits and the shared settings are 1.0's. The RTL and bench are the
# patched copy, and the layout is 1.0's routed database after the ECO stage.
include = ["signoff/rba.limits.toml", "signoff/rba_common.toml", "signoff/rba_iso_pin.toml", "signoff/rba_7200.toml"]
design = "build/eco1/design.json"
patience = 3.0

[files]
synth = "build/eco1/syn/rba.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

# Everything but the patched logic stays as 1.0 routed it
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds cells in free sites and reroutes the nets whose pins change, and nothing else"

# Targets from the patch (eco1_patch.rpt): 26 new cells on 24 changed
# registers, and the 54 nets whose pins the patch changes
[[goal]]
figure = "cells_added"
max = 26

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 54

# Structure
[[allow]]
what = "constant_output"
names = [
    "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]",
    "apb_prdata[30]"
]
reason = "bits 30 to 24 of every register read 0, as the Interface of rba states for this release"
