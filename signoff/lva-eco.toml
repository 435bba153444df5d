include = ["signoff/lva.limits.toml", "signoff/lva.sources.toml", "signoff/lva.block.toml"]
design = "design.json"

# The change is function-neutral, so the synthesized netlist of the base is
# still the reference of the equivalence check.
[files]
synth = "build/flow/synth/lva.v"
def = "build/eco/final/lva.def"
gds = "build/eco/final/lva.gds"

# the released base, which make rebuilds from the committed files
[frozen]
start = "build/flow/final/lva.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "logic"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change from spare cells may rewire and reroute signals on Metal1 to Metal5 alone"
