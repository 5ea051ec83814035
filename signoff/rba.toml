# Sign-off of rba, flat, one level
include = ["signoff/rba.limits.toml", "signoff/rba_common.toml", "signoff/rba_iso_pin.toml", "signoff/rba_7200.toml"]
design = "design.json"
patience = 3.0

[files]
synth = "build/syn/rba.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Structure
[[allow]]
what = "constant_output"
names = [
    "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]",
    "apb_prdata[30]"
]
reason = "bits 30 to 24 of every register read 0, as the Interface of rba states for this release"
