include = ["signoff/ixr.limits.toml", "signoff/ixr_top.toml"]
design = "designs/ixr.json"

[files]
synth = "build/ixr/ixr.v"
def = "build/ixr/final.def"
gds = "build/ixr/final.gds"
