include = ["signoff/lva.limits.toml", "signoff/lva.sources.toml", "signoff/lva.block.toml"]
design = "design.json"

# the speed grade, which selects the functional SDC of signoff/lva.block.toml
[vars]
grade = "120"

# the workload's run, at the bench's default clock period of 8.333 ns
[power]
workload = "test=workload"

# targets of releases 1.5 and 1.6 for this layout at 120 MHz, tighter than
# the locked limits: setup slack of at least 0.55 ns and at most 46.8 mW on the workload
[[goal]]
figure = "setup_slack_ns"
min = 0.55

[[goal]]
figure = "power_mw"
max = 46.8

[files]
synth = "build/flow/synth/lva.v"
def = "build/flow/final/lva.def"
gds = "build/flow/final/lva.gds"

# Release 1.6 is a new layout of its own RTL that the chip takes in place of
# 1.3 to 1.5 with no change at its top level, so the outline, the pins and the
# top power layers are held to the base that make base rebuilds from release
# 1.3. Placement, the base layers and logic are left out: every cell is placed
# anew, every layer below TopMetal1 is drawn anew, and the layer mode and the
# mends of release 1.6 are new logic against 1.3, which the equivalence and
# rtl checks judge. The grid
# below TopMetal1 is drawn by the same script on the same outline, so TopVia1
# is held too.
[frozen]
start = "build/base/src/build/flow/final/lva.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a new layout of the release 1.6 RTL behind the chip-facing abstract of release 1.3"
