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

# target of releases 1.5 and 1.6: the clock trees draw at most 7.2 mW at 144 MHz
[[goal]]
figure = "clock_power_mw"
max = 7.2

[files]
synth = "build/flow/synth/lva.v"
def = "build/flow/final/lva.def"
gds = "build/flow/final/lva.gds"

# Release 1.6 signs one layout off at 144 MHz with this file and at 120 MHz
# with signoff/lva.toml. The chip takes it in place of 1.3 to 1.5 with no
# change at its top level, so the outline, the pins and the top power layers
# are held to the base that make base rebuilds from release 1.3, as in
# signoff/lva.toml. Placement, the base layers and logic are left out: every
# cell is placed anew, every layer below TopMetal1 is drawn anew, and the
# layer mode and the mends of release 1.6 are new logic against 1.3, which
# the equivalence and rtl checks judge. The grid below TopMetal1 is drawn by the same script on the same
# outline, so TopVia1 is held too.
[frozen]
start = "build/base/src/build/flow/final/lva.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "one layout of the release 1.6 RTL at two speed grades, behind the chip-facing abstract of release 1.3"
