# command lines of the synthesis and layout tools

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

# place and route, also as the stock flow's OPENROAD_EXE
PNR_EXE := $(LAYPNR)
PNR_SCRIPT = $(LAYPNR) -exit -no_splash -threads $(NUM_CORES)

# laypnr's tree builder spends skew on setup slack unless -max_skew bounds it,
# and the bound is an option of its own.
PNR_CTS_OPTIONS := -max_skew 0.15

# synthesis at the slow corner, with its stages kept for the equivalence check
SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NUM_CORES=$(NUM_CORES) \
	DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(RTL_FILES)" SDC_FLOW=$(FLOW_SDC) \
	SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_NETLIST=$(SYNTH_NETLIST) \
	$(GATESYN) tools/synth.tcl
