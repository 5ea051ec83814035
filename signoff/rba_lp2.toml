# Sign-off of release 5.2: release 5.1 with the level packer's close rule
# mended, ID at 0x7200_0502, laid out by 5.1's flow on release 1.0's outline,
# pins and grid with the tape-out base's spare cells. The limits are 5.0's
# locked file with its power goal; the shared settings are 1.0's.
include = ["signoff/rba_lp.limits.toml", "signoff/rba_common.toml", "signoff/rba_7200.toml"]
design = "build/lp2/design.json"
patience = 3.0

[files]
synth = "build/lp2/syn/rba.v"
def = "build/lp2/flow/6_final.def"
gds = "build/lp2/flow/6_final.gds"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["col_iso"]
reason = "The power manager's isolation request enters a two-flop synchronizer in each clock domain, iso_core in clk_core and the walker's in pclk. Its direct path closes only the clamps towards the ports, which feed no register; the clamps of the merge flags and idle flags follow iso_core, so the switched lanes leave the merge at one clk_core edge."

# Structure
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[26]", "apb_prdata[27]"]
reason = "bits 24, 26 and 27 read 0 in every register, ID included, as the Interface of rba states"
