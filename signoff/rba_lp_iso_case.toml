# Release 5.0 judged with release 5.1's crossing of col_iso, which declares the
# pin as entering only its synchronizers. 5.0's pin also reaches the merge's
# registers through the clamps of the merge flags and idle flags, so its
# crossings check must fail on this configuration:
#   signoff run signoff/rba_lp_iso_case.toml --only crossings --out build/lp/signoff/iso_case
# It is not a level of make signoff.
include = ["signoff/rba_lp.limits.toml", "signoff/rba_common.toml", "signoff/rba_7200.toml"]
design = "build/lp/design.json"
patience = 3.0

[files]
synth = "build/lp/syn/rba.v"
def = "build/lp/flow/6_final.def"
gds = "build/lp/flow/6_final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["col_iso"]
reason = "release 5.1's entry, applied to release 5.0"

[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[26]", "apb_prdata[27]"]
reason = "bits 24, 26 and 27 read 0 in every register, ID included, as the Interface of rba states"
