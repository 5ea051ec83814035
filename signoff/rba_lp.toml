# Sign-off of release 5.0: release 4.1's function with ID at 0x7200_0500 and
# clock gates for power, laid out on release 1.0's outline, pins and grid
# with the tape-out base's spare cells. The limits are the part's own locked
# file with its power goal; the shared settings are 1.0's.
include = ["signoff/rba_lp.limits.toml", "signoff/rba_common.toml", "signoff/rba_iso_pin.toml", "signoff/rba_7200.toml"]
design = "build/lp/design.json"
patience = 3.0

[files]
synth = "build/lp/syn/rba.v"
def = "build/lp/flow/6_final.def"
gds = "build/lp/flow/6_final.gds"

# Structure
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[26]", "apb_prdata[27]"]
reason = "bits 24, 26 and 27 read 0 in every register, ID included, as the Interface of rba states"
