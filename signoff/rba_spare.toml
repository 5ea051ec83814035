# Sign-off of the tape-out base: release 1.1's function at 900 MHz, laid out
# again on release 1.0's outline, pins and grid with spare cells. The limits
# and shared settings are 1.0's; the RTL and bench are release 1.1's.
include = ["signoff/rba.limits.toml", "signoff/rba_common.toml", "signoff/rba_iso_pin.toml", "signoff/rba_7200.toml"]
design = "build/eco1/design.json"
patience = 3.0

[files]
synth = "build/eco1/syn/rba.v"
def = "build/spare/flow/6_final.def"
gds = "build/spare/flow/6_final.gds"

# Structure
[[allow]]
what = "constant_output"
names = [
    "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]",
    "apb_prdata[30]"
]
reason = "bits 30 to 24 of every register read 0 in release 4.0, as the Interface of rba states"
