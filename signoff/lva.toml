include = ["signoff/lva.limits.toml", "signoff/lva.sources.toml", "signoff/lva.block.toml"]
design = "design.json"

# Release 1.3.1: LAYER_MODE, built from spare cells of release 1.3 by a
# metal-only change (flow/eco/layer_mode.eco) on the base that make base
# rebuilds from release 1.3's commit. The equivalence check compares the
# final netlist with the resynthesised 1.3.1 RTL.
[files]
synth = "build/flow/synth/lva.v"
def = "build/eco/final/lva.def"
gds = "build/eco/final/lva.gds"

# The change keeps every cell, place, pin and base layer of release 1.3, and
# the layers above Metal5. logic is left out of keep because the change
# alters the function: the equivalence and rtl checks judge the new logic.
[frozen]
start = "build/base/src/build/flow/final/lva.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change from spare cells rewires and reroutes signals on Metal1 to Metal5 and Via1 to Via4 alone"

# the copy's holding register bits 44:43 are spare flip-flops in the metal change
[[crossing]]
scheme = "qualified"
from = ["spare_c5_r0_12", "spare_c6_r0_1"]
reason = "LAYER_MODE bits of the copy's holding register (u_copy_sender.held_data[44:43] of the RTL), built from spare flip-flops on the holding register's gated clock; loaded and sampled as the other bits"
