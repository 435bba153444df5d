# command lines of the synthesis and layout tools

GATESYN ?= gatesyn
# found on PATH, so that no path of the build machine is written here
LAYPNR ?= $(or $(shell command -v laypnr),laypnr)

# place and route, also as the stock flow's OPENROAD_EXE
PNR_EXE := $(LAYPNR)
PNR_SCRIPT = $(LAYPNR) -exit -no_splash -threads $(NUM_CORES)

# laypnr's tree builder spends skew on setup slack unless -max_skew bounds it,
# and the bound is an option of its own. Left to itself it sizes the leaves
# for a slew of 84 ps at the registers, and whether a placement lets it reach
# that with buf_4 or needs buf_8 and buf_16 moved the tree's power by up to
# 1.2 mW between layouts of one netlist (run 088); -max_slew 0.15 set the aim
# of release 1.4. At 144 MHz that tree, built of buffers alone, drew 7.97 mW
# against the grade's 7.2 mW (run 113); -max_slew 0.2 at the slow corner cut
# its estimate by 15%, with 177 ps at the slowest register there, which the
# sign-off's 150 ps at the typical corner still leaves room for (run 113).
PNR_CTS_OPTIONS := -max_skew 0.15 -max_slew 0.2

# laypnr's detailed route cures antennas with cells unless told to use metal
# bridges alone, which a metal-only ECO must do.
PNR_ECO_ROUTE_OPTIONS := -bridge_antennas

# synthesis at the slow corner, with its stages kept for the equivalence check
SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NUM_CORES=$(NUM_CORES) \
	DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(RTL_FILES)" SDC_FLOW=$(FLOW_SDC) \
	SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_NETLIST=$(SYNTH_NETLIST) \
	$(GATESYN) tools/synth.tcl

# the same synthesis at another width, or with the units kept apart for a count by unit
SYNTHESIZE_AT = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NUM_CORES=$(NUM_CORES) \
	DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(RTL_FILES)" SDC_FLOW=$(FLOW_SDC) \
	WIDTH=$(WIDTH) KEEP_UNITS="$(KEEP_UNITS)" \
	SYNTH_STAGES=$(COUNT_DIR)/stages SYNTH_NETLIST=$(COUNT_DIR)/$(DESIGN_TOP).v \
	$(GATESYN) tools/synth.tcl

# cells, registers and area by unit from the synthesis report
UNIT_TABLE = python3 tools/unit_counts.py
