SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(CURDIR)
DESIGN_TOP := lva
NUM_CORES := 8

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

RTL_FILES ?= $(wildcard rtl/*.sv)
FLOW_SDC := constraints/flow.sdc

# build folders
FLOW_DIR ?= build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
RESULTS := $(ROOT)/$(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN_TOP)/base

# register of the depth-order loop, for the report at placement
LOOP_REGISTERS ?= u_assigner.loop_register*

include tools/tools.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(ROOT)/$(FLOW_DIR) \
	OPENROAD_EXE=$(PNR_EXE) \
	LVA_ROOT=$(ROOT) \
	LVA_NETLIST=$(ROOT)/$(SYNTH_NETLIST) \
	NUM_CORES=$(NUM_CORES) \
	PNR_CTS_OPTIONS='$(PNR_CTS_OPTIONS)' \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# settings of the report and view scripts
LAYOUT_ENV = LVA_ROOT=$(ROOT) RESULTS=$(RESULTS) FLOW_DIR=$(FLOW_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) LOOP_REGISTERS='$(LOOP_REGISTERS)'
LOGS := $(ROOT)/$(FLOW_DIR)/logs/ihp-sg13g2/$(DESIGN_TOP)/base
REPORTS := $(ROOT)/$(FLOW_DIR)/reports/ihp-sg13g2/$(DESIGN_TOP)/base
FINAL := $(FLOW_DIR)/final
HANDOFF := $(FLOW_DIR)/handoff

.PHONY: synth floorplan place check-floorplan cts grt route gds views image signoff ci clean-flow

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) constraints/lva.sdc $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# the frozen outline, and the starting utilization of this netlist in it
include flow/outline.mk

floorplan: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) DESIGN_TOP=$(DESIGN_TOP) \
	$(PNR_SCRIPT) flow/start_utilization.tcl 2>&1 | tee $(FLOW_DIR)/start_utilization.log
	rm -f $(RESULTS)/1_*
	cp -p $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp -p $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) clean_floorplan floorplan

# placement, the placed DEF for the early sign-off and the timing report
place: floorplan
	$(FLOW) place
	LOOP_REGISTERS='$(LOOP_REGISTERS)' RESULTS=$(RESULTS) FLOW_DIR=$(FLOW_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	$(PNR_SCRIPT) flow/report_place.tcl 2>&1 | tee $(FLOW_DIR)/report_place.log
	RESULTS=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	$(PNR_SCRIPT) flow/check_place.tcl 2>&1 | tee $(FLOW_DIR)/check_place.log
	RESULTS=$(RESULTS) FLOW_DIR=$(FLOW_DIR) $(PNR_SCRIPT) flow/write_floorplan_def.tcl > $(FLOW_DIR)/write_floorplan_def.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FLOW_DIR=$(FLOW_DIR) \
	openroad -exit -no_splash flow/place_image.tcl > $(FLOW_DIR)/place_image.log 2>&1

# floorplan and scan targets on the placed design
check-floorplan:
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/placed.def \
		--start-log $(FLOW_DIR)/start_utilization.log --settings flow/config.mk flow/outline.mk

# Each stage below starts from the database of the one before it and first
# removes its own results, so a changed setting reruns from that stage on.

# clock tree and its timing repair
cts:
	$(FLOW) clean_cts cts
	CORNERS='slow fast' $(LAYOUT_ENV) $(PNR_SCRIPT) flow/report_cts.tcl 2>&1 | tee $(FLOW_DIR)/report_cts.log

# global route, timing repair on its wires and antenna repair
grt:
	$(FLOW) clean_route grt
	python3 flow/route_summary.py --stage grt --logs $(LOGS) --reports $(REPORTS) | tee $(FLOW_DIR)/grt_summary.txt

# detailed route and fill cells, once the global route has no overflow and
# nearly meets setup
route:
	test $(RESULTS)/5_1_grt.odb -nt $(RESULTS)/4_cts.odb || { echo "make route: the global route is older than the clock tree, run make grt" >&2; exit 1; }
	python3 flow/route_summary.py --stage grt --logs $(LOGS) --reports $(REPORTS) > /dev/null
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(FLOW) route
	python3 flow/route_summary.py --stage route --logs $(LOGS) --reports $(REPORTS) | tee $(FLOW_DIR)/route_summary.txt

# extraction, final DEF, netlist and the merged GDS
gds:
	$(FLOW) clean_finish finish
	mkdir -p $(FINAL)
	cp -p $(RESULTS)/6_final.def $(FINAL)/$(DESIGN_TOP).def
	cp -p $(RESULTS)/6_final.gds $(FINAL)/$(DESIGN_TOP).gds
	cp -p $(RESULTS)/6_final.v $(FINAL)/$(DESIGN_TOP).v
	CORNERS='slow fast' $(LAYOUT_ENV) $(PNR_SCRIPT) flow/report_route.tcl 2>&1 | tee $(FLOW_DIR)/report_route.log

# picture of the routed design
image:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FLOW_DIR=$(FLOW_DIR) \
	DEF=$(FINAL)/$(DESIGN_TOP).def openroad -exit -no_splash flow/route_image.tcl > $(FLOW_DIR)/route_image.log 2>&1

# hand-off views, one timing view a session
views:
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
		CORNERS=$$corner HANDOFF=$(HANDOFF) $(LAYOUT_ENV) $(PNR_SCRIPT) flow/write_views.tcl \
			> $(FLOW_DIR)/write_views_$$corner.log 2>&1 || exit 1; \
	done
	cp -p $(FINAL)/$(DESIGN_TOP).gds $(FINAL)/$(DESIGN_TOP).v $(HANDOFF)/
	cp -p $(RESULTS)/6_final.spef $(HANDOFF)/$(DESIGN_TOP).spef
	cp -p $(FLOW_DIR)/lva_func.sdc $(HANDOFF)/$(DESIGN_TOP).sdc
	ls -l $(HANDOFF)

# the whole block from a clean build folder, the sign-off command and our own checks
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) clean-flow
	$(MAKE) synth place
	$(MAKE) cts
	$(MAKE) grt
	$(MAKE) route
	$(MAKE) gds
	$(MAKE) views image
	signoff run signoff/lva.toml $(SIGNOFF_FLAGS)
	$(MAKE) check-floorplan equiv-place scan-shift xcheck handshake-check model-check

# every landing: the bench, the flow through placement and the early sign-off
ci: model-check
	signoff run signoff/lva.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) synth place
	$(MAKE) check-floorplan
	$(MAKE) equiv-place
	$(MAKE) xcheck
	$(MAKE) handshake-check
	signoff run signoff/lva.toml --early $(FLOW_DIR)/placed.def --out build/signoff-early
	@echo "ci: 8 passed, 0 failed"

clean-flow:
	rm -rf $(FLOW_DIR)

# checks of our own outside the sign-off command
include tools/verify.mk
include mk/verify.mk
