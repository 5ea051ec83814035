# Sign-off of rba, flat, one level
include = ["signoff/rba.limits.toml", "signoff/rba_common.toml", "signoff/rba_7200.toml"]
design = "design.json"
patience = 3.0

[files]
synth = "build/syn/rba.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"
