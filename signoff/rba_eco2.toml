# Sign-off of ECO 2 on the tape-out base: the ID register at 0x010, made by
# metal only from spare cells. The limits and shared settings are 1.0's, the
# RTL and bench the patched copy, and the layout the tape-out base's routed
# database after the ECO stage.
include = ["signoff/rba.limits.toml", "signoff/rba_common.toml", "signoff/rba_iso_pin.toml", "signoff/rba_7200.toml"]
design = "build/eco2/design.json"
patience = 3.0

[files]
synth = "build/eco2/syn/rba.v"
def = "build/eco2/flow/6_final.def"
gds = "build/eco2/flow/6_final.gds"

# Structure
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[26]", "apb_prdata[27]"]
reason = "bits 24, 26 and 27 read 0 in every register, ID included, as the Interface of rba states from release 4.1"

# Everything stays as the tape-out base routed it but the wiring of the
# nets that the ECO changes. The spare cells that the ECO connects keep
# their masters and places, and no kept item compares connections, so they
# need no exception (an exception that matches no change fails).
[frozen]
start = "build/spare/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "the ECO connects spare cells that the tape-out base placed, tied and left open for it, and reroutes only the nets whose pins it changes"

# Targets of the ECO (eco2_report.txt): no cell added, removed, moved or
# resized, and at most the 26 nets whose pins the network changes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26
