include = ["signoff/lva-144.limits.toml", "signoff/lva.sources.toml", "signoff/lva.block.toml"]
design = "design.json"

# the speed grade, which selects the functional SDC of signoff/lva.block.toml
[vars]
grade = "144"

# the workload's run at the grade's clock period; the bench takes the first
# +period_ns that it is given, and the sign-off adds design.json's 8.333 ns
# after this one
[power]
workload = "test=workload +period_ns=6.944"

# A metal-only change on release 1.5 at 144 MHz (run at commit 9424c5e;
# release 1.6 needs no patch), as the rehearsal (make
# eco-rehearsal) makes it in build/eco-rehearsal from the full flow's layout
# in build/flow; signoff/lva-eco.toml judges the same change at 120 MHz. The
# rehearsal is function-neutral, so the synthesized netlist stays the
# reference of the equivalence check; a functional patch takes logic out of
# keep and names its resynthesised RTL as files.synth.
[files]
synth = "build/flow/synth/lva.v"
def = "build/eco-rehearsal/final/lva.def"
gds = "build/eco-rehearsal/final/lva.gds"

[frozen]
start = "build/flow/final/lva.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "logic"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change from spare cells may rewire and reroute signals on Metal1 to Metal5 alone"
