include = ["signoff/lva.limits.toml", "signoff/lva.sources.toml", "signoff/lva.block.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/lva.v"
def = "build/flow/final/lva.def"
gds = "build/flow/final/lva.gds"
