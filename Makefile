SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(CURDIR)
DESIGN_TOP := lva
NUM_CORES := 8

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

RTL_FILES ?= $(wildcard rtl/*.sv)
FLOW_SDC := constraints/flow.sdc

# Speed grades (specification, section Speed grades): one layout, closed at
# 144 MHz by constraints/flow.sdc and signed off at each grade with its own
# functional SDC, constraints/func-GRADE.sdc, and sign-off configuration.
# GRADE selects the grade of the reports, views and power runs; make signoff
# runs the configurations of every grade in SIGNOFF_GRADES.
GRADES := 144 120
GRADE ?= 144
SIGNOFF_GRADES ?= $(GRADES)

# build folders
FLOW_DIR ?= build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOW_VARIANT ?= base
RESULTS := $(ROOT)/$(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN_TOP)/$(FLOW_VARIANT)

# register of the depth-order loop, for the report at placement
LOOP_REGISTERS ?= u_assigner.loop_register*

# the strip's layer mode in the assigner, for the routed timing report
LAYER_MODE_REGISTERS ?= u_assigner.layer_mode_3*

include tools/tools.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(ROOT)/$(FLOW_DIR) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(PNR_EXE) \
	LVA_ROOT=$(ROOT) \
	LVA_NETLIST=$(ROOT)/$(SYNTH_NETLIST) \
	NUM_CORES=$(NUM_CORES) \
	PNR_CTS_OPTIONS='$(PNR_CTS_OPTIONS)' \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# settings of the report and view scripts
LAYOUT_ENV = LVA_ROOT=$(ROOT) LVA_GRADE=$(GRADE) RESULTS=$(RESULTS) FLOW_DIR=$(FLOW_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) LOOP_REGISTERS='$(LOOP_REGISTERS)' \
	LAYER_MODE_REGISTERS='$(LAYER_MODE_REGISTERS)'
LOGS := $(ROOT)/$(FLOW_DIR)/logs/ihp-sg13g2/$(DESIGN_TOP)/$(FLOW_VARIANT)
REPORTS := $(ROOT)/$(FLOW_DIR)/reports/ihp-sg13g2/$(DESIGN_TOP)/$(FLOW_VARIANT)
FINAL := $(FLOW_DIR)/final
HANDOFF := $(FLOW_DIR)/handoff

.PHONY: slew-count width-count unit-counts synth floorplan place pin-table pin-check check-floorplan cts grt route eco gds final-reports base base-check eco-patch eco-patch-check metal-eco metal-eco-steps eco-extent eco-rehearsal eco-drive loop-report port-report views views-check base-views views-compare density image unit-image power-sources power-report signoff ci clean-flow

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) constraints/lva.sdc $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# counts at another width (make width-count WIDTH=5), and by unit at W = 3
WIDTH ?= 3
PLANNED_CELLS := 31000
UNIT_MODULES := register_port strip_queue clusterer line_buffer read_scheduler luma_writer matcher \
	window_array window_loader interpolator sad_tree occlusion assigner east_queue

width-count: COUNT_DIR = build/counts/w$(WIDTH)
width-count: KEEP_UNITS =
width-count:
	mkdir -p $(COUNT_DIR)
	$(SYNTHESIZE_AT) > $(COUNT_DIR)/synth.log 2>&1
	grep -E '^(cells|registers|area) ' $(COUNT_DIR)/synth.log

unit-counts: COUNT_DIR = build/counts/units
unit-counts: KEEP_UNITS = $(UNIT_MODULES)
unit-counts:
	mkdir -p $(COUNT_DIR)
	$(SYNTHESIZE_AT) > $(COUNT_DIR)/synth.log 2>&1
	$(UNIT_TABLE) $(COUNT_DIR)/synth.log $(PLANNED_CELLS) | tee $(COUNT_DIR)/units.txt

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

# signal pins of the placed design against those of release 1.3
PIN_TABLE := flow/pins-1.3.tsv
PIN_DEF ?= $(FLOW_DIR)/placed.def

pin-table:
	python3 scripts/pin_table.py $(BASE_FINAL)/$(DESIGN_TOP).def -o $(PIN_TABLE) --source "the final DEF of release 1.3 (make base)"

pin-check:
	python3 scripts/pin_table.py $(PIN_DEF) -o $(FLOW_DIR)/pins.tsv --source $(PIN_DEF)
	diff <(tail -n +2 $(PIN_TABLE)) <(tail -n +2 $(FLOW_DIR)/pins.tsv) && echo "pin-check: every signal pin of $(PIN_DEF) is as in $(PIN_TABLE)"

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

# Extraction as sign-off does it: OpenROAD from a DEF, with slow and fast
# copies at 1.12 and 0.88 of the nominal capacitance.
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
EXTRACT = PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS='$(SRAM_LEFS)' openroad -exit -no_splash -threads $(NUM_CORES) flow/extract.tcl

# timing of a routed database, one corner a session
REPORT_ROUTED = for corner in slow fast; do \
	CORNERS=$$corner REPORT=$(FLOW_DIR)/$(1)_timing_$$corner.rpt $(LAYOUT_ENV) ODB=$(2) SPEF_DIR=$(3) \
	$(PNR_SCRIPT) flow/report_route.tcl > $(FLOW_DIR)/$(1)_timing_$$corner.log 2>&1 || exit 1; \
	grep -h 'worst slack' $(FLOW_DIR)/$(1)_timing_$$corner.rpt; done

# hold repair on the routed database, timed with sign-off's parasitics
ECO_HOLD_MARGIN ?= 0.08

eco:
	test -f $(RESULTS)/5_3_fillcell.odb
	rm -f $(RESULTS)/5_4_eco.odb
	mkdir -p $(FLOW_DIR)/parasitics/route $(FLOW_DIR)/parasitics/eco
	ODB=$(RESULTS)/5_3_fillcell.odb DEF=$(FLOW_DIR)/route.def $(PNR_SCRIPT) flow/write_def.tcl > $(FLOW_DIR)/route_def.log 2>&1
	DEF=$(FLOW_DIR)/route.def SPEF_DIR=$(FLOW_DIR)/parasitics/route $(EXTRACT) > $(FLOW_DIR)/route_extract.log 2>&1
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) SPEF_DIR=$(ROOT)/$(FLOW_DIR)/parasitics/route FLOW_DIR=$(FLOW_DIR) SRAM_DIR=$(SRAM_DIR) \
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	DEF=$(FLOW_DIR)/eco.def SPEF_DIR=$(FLOW_DIR)/parasitics/eco $(EXTRACT) > $(FLOW_DIR)/eco_extract.log 2>&1
	$(call REPORT_ROUTED,eco,$(RESULTS)/5_4_eco.odb,$(FLOW_DIR)/parasitics/eco) | tee -a $(FLOW_DIR)/eco.rpt
	cp -p $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb

# final DEF, netlist and the merged GDS, extraction and the routed timing report
gds:
	$(FLOW) clean_finish finish
	$(MAKE) --no-print-directory final-reports

final-reports:
	mkdir -p $(FINAL) $(FLOW_DIR)/parasitics/final
	cp -p $(RESULTS)/6_final.def $(FINAL)/$(DESIGN_TOP).def
	cp -p $(RESULTS)/6_final.gds $(FINAL)/$(DESIGN_TOP).gds
	cp -p $(RESULTS)/6_final.v $(FINAL)/$(DESIGN_TOP).v
	DEF=$(FINAL)/$(DESIGN_TOP).def SPEF_DIR=$(FLOW_DIR)/parasitics/final $(EXTRACT) > $(FLOW_DIR)/final_extract.log 2>&1
	$(call REPORT_ROUTED,route,$(RESULTS)/6_final.odb,$(FLOW_DIR)/parasitics/final) | tee $(FLOW_DIR)/report_route.log

# Release 1.3 base, rebuilt from the sources of its commit in a tree of its own,
# since the working tree's RTL moves on to the next release. The base's own
# Makefile pins 8 threads, the count at which two release builds gave the same
# DEF, so no variable of this make call is passed down to it.
BASE_COMMIT := ba811b663b162b199f4bd523855e5762e826de51
BASE_ROOT := build/base
BASE_TREE := $(BASE_ROOT)/src
BASE_FLOW_DIR := $(BASE_TREE)/build/flow
BASE_RESULTS := $(ROOT)/$(BASE_FLOW_DIR)/results/ihp-sg13g2/$(DESIGN_TOP)/base
BASE_FINAL := $(BASE_FLOW_DIR)/final
BASE_TARGETS := synth place cts grt route eco gds
BASE_OUTPUTS := $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(BASE_FINAL)/$(DESIGN_TOP).def \
	$(BASE_FINAL)/$(DESIGN_TOP).gds $(BASE_FINAL)/$(DESIGN_TOP).v $(BASE_FLOW_DIR)/parasitics/final/slow.spef

# digest of the released base's DEF and GDS, dates left out
BASE_DIGEST := flow/eco/base-1.3.digest
BASE_DEF ?= $(BASE_FINAL)/$(DESIGN_TOP).def
BASE_GDS ?= $(BASE_FINAL)/$(DESIGN_TOP).gds

BASE_CHECK = python3 scripts/base_digest.py check $(BASE_DIGEST) --def $(1) --gds $(2)

base-check:
	$(call BASE_CHECK,$(BASE_DEF),$(BASE_GDS))

# An existing base is kept when it was extracted from BASE_COMMIT, has every
# output that metal-eco reads, and its DEF and GDS match the digest. The
# base's make is called by name, not as a sub-make, so that its command line
# and flags stay its own and make -n runs nothing.
base:
	git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { echo "make base: this clone lacks commit $(BASE_COMMIT) of release 1.3; fetch it from the main repository first" >&2; exit 1; }
	if [ "$$(cat $(BASE_ROOT)/commit 2>/dev/null)" = "$(BASE_COMMIT)" ] && ls $(BASE_OUTPUTS) > /dev/null 2>&1 \
		&& $(call BASE_CHECK,$(BASE_FINAL)/$(DESIGN_TOP).def,$(BASE_FINAL)/$(DESIGN_TOP).gds) > $(BASE_ROOT)/check.log 2>&1; then \
		cat $(BASE_ROOT)/check.log; echo "make base: the base of $(BASE_COMMIT) in $(BASE_FLOW_DIR) matches its digest, kept"; \
	else \
		rm -rf $(BASE_ROOT) && mkdir -p $(BASE_TREE) \
		&& git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE) \
		&& env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL make -C $(BASE_TREE) $(BASE_TARGETS) 2>&1 | tee $(BASE_ROOT)/make.log \
		&& ls $(BASE_OUTPUTS) > /dev/null \
		&& echo $(BASE_COMMIT) > $(BASE_ROOT)/commit \
		&& $(call BASE_CHECK,$(BASE_FINAL)/$(DESIGN_TOP).def,$(BASE_FINAL)/$(DESIGN_TOP).gds); \
	fi

# Metal-only ECO in a build folder of its own, on the rebuilt release 1.3 base
# (make base, then make metal-eco ECO_PATCH=flow/eco/NAME.eco) or on another
# routed layout named by ECO_BASE_DIR, such as the full flow's build/flow. The
# digest holds only the 1.3 base. The patch connects spare cells by name, and
# the stage reroutes only the nets whose pins it changes.
ECO_DIR ?= build/eco
ECO_PATCH ?=
ECO_BASE_DIR ?= $(BASE_FLOW_DIR)
ECO_BASE_RESULTS = $(ROOT)/$(ECO_BASE_DIR)/results/ihp-sg13g2/$(DESIGN_TOP)/base
ECO_BASE_DEF = $(ECO_BASE_DIR)/final/$(DESIGN_TOP).def
ECO_BASE_OUTPUTS = $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_BASE_DEF) \
	$(ECO_BASE_DIR)/final/$(DESIGN_TOP).gds $(ECO_BASE_DIR)/final/$(DESIGN_TOP).v $(ECO_BASE_DIR)/parasitics/final/slow.spef

metal-eco:
	test -n "$(ECO_PATCH)" -a -f "$(ECO_PATCH)" || { echo "make metal-eco: ECO_PATCH must name a patch file, e.g. ECO_PATCH=flow/eco/rehearsal.eco" >&2; exit 1; }
	test "$(abspath $(ECO_DIR))" != "$(abspath $(ECO_BASE_DIR))" || { echo "make metal-eco: ECO_DIR must not be the base's build folder" >&2; exit 1; }
	for file in $(ECO_BASE_OUTPUTS); do \
		test -f $$file || { echo "make metal-eco: the base has no $$file; rebuild it with make base, or route the layout of ECO_BASE_DIR" >&2; exit 1; }; \
	done
	$(if $(filter $(abspath $(BASE_FLOW_DIR)),$(abspath $(ECO_BASE_DIR))),$(call BASE_CHECK,$(BASE_FINAL)/$(DESIGN_TOP).def,$(BASE_FINAL)/$(DESIGN_TOP).gds),@echo "make metal-eco: base $(ECO_BASE_DIR) is not the release 1.3 base, no digest check")
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) FLOW_VARIANT=eco BASE_DIR=$(ECO_BASE_DIR) BASE_RESULTS=$(ECO_BASE_RESULTS) \
		ECO_PATCH=$(ECO_PATCH) metal-eco-steps

# worst setup and hold paths through the design pins that the patch moves,
# on the base ($(1) = base) or the ECO's layout ($(1) = eco), one corner a session
ECO_PATHS = for corner in slow fast; do \
	CORNERS=$$corner REPORT=$(FLOW_DIR)/eco_paths_$(1)_$$corner.rpt $(LAYOUT_ENV) ODB=$(2) SPEF_DIR=$(3) ECO_PATCH=$(ECO_PATCH) \
	$(PNR_SCRIPT) flow/report_eco_paths.tcl > $(FLOW_DIR)/eco_paths_$(1)_$$corner.log 2>&1 || exit 1; \
	sed -n 's/^\(setup\|hold\) through /$(1) &/p' $(FLOW_DIR)/eco_paths_$(1)_$$corner.rpt; done

# wall time of one ECO step, kept in the ECO's folder
ECO_STEP = start=$$(date +%s) && { $(2); } && echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/eco_times.txt

metal-eco-steps:
	$(call ECO_STEP,stage,BASE_ODB=$(BASE_RESULTS)/6_final.odb BASE_SDC=$(BASE_RESULTS)/6_final.sdc \
		ECO_PATCH=$(ROOT)/$(ECO_PATCH) ECO_REPORT=$(ROOT)/$(FLOW_DIR)/eco_stage.rpt SRAM_DIR=$(SRAM_DIR) \
		ECO_ROUTE_OPTIONS='$(PNR_ECO_ROUTE_OPTIONS)' $(FLOW) run RUN_SCRIPT=$(ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=5_eco)
	cp -p $(BASE_RESULTS)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	$(call ECO_STEP,finish,$(FLOW) do-6_report do-gds)
	$(call ECO_STEP,extraction and timing,$(MAKE) --no-print-directory final-reports)
	$(call ECO_STEP,base timing,$(call REPORT_ROUTED,base,$(BASE_RESULTS)/6_final.odb,$(BASE_DIR)/parasitics/final) > $(FLOW_DIR)/report_base.log)
	$(call ECO_STEP,paths,{ $(call ECO_PATHS,base,$(BASE_RESULTS)/6_final.odb,$(BASE_DIR)/parasitics/final); \
		$(call ECO_PATHS,eco,$(RESULTS)/6_final.odb,$(FLOW_DIR)/parasitics/final); } > $(FLOW_DIR)/eco_paths.txt)
	$(call ECO_STEP,views,$(MAKE) --no-print-directory views > $(FLOW_DIR)/views.log)
	python3 scripts/eco_summary.py --base-def $(BASE_DIR)/final/$(DESIGN_TOP).def --eco-def $(FINAL)/$(DESIGN_TOP).def \
		--base-timing $(FLOW_DIR)/base_timing_slow.rpt $(FLOW_DIR)/base_timing_fast.rpt \
		--eco-timing $(FLOW_DIR)/route_timing_slow.rpt $(FLOW_DIR)/route_timing_fast.rpt \
		--stage $(FLOW_DIR)/eco_stage.rpt --times $(FLOW_DIR)/eco_times.txt | tee $(FLOW_DIR)/eco_summary.txt
	python3 scripts/eco_extent.py --base-def $(BASE_DIR)/final/$(DESIGN_TOP).def --eco-def $(FINAL)/$(DESIGN_TOP).def \
		--patch $(ECO_PATCH) --tech-lef $(TECH_LEF) | tee $(FLOW_DIR)/eco_extent.txt

# Function-neutral rehearsal of the ECO stage on the routed layout of the
# full flow (make synth place cts grt route eco gds), with its extent and
# spare checks. It is recorded, not released. The patch was written for the
# release 1.5 layout and runs at commit 9424c5e; release 1.6 needs no patch
# (flow/eco/README.rst).
REHEARSAL_PATCH := flow/eco/rehearsal-1.5.eco
REHEARSAL_DIR ?= build/eco-rehearsal
REHEARSAL = ECO_BASE_DIR=$(FLOW_DIR) ECO_DIR=$(REHEARSAL_DIR) ECO_PATCH=$(REHEARSAL_PATCH)

eco-rehearsal:
	$(MAKE) --no-print-directory $(REHEARSAL) metal-eco
	$(MAKE) --no-print-directory $(REHEARSAL) eco-extent | tee $(REHEARSAL_DIR)/extent_check.txt
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(REHEARSAL_DIR)/final/$(DESIGN_TOP).def SPARE_PATCH=$(REHEARSAL_PATCH) \
		| tee $(REHEARSAL_DIR)/spare_check.txt

# Drive measurement on the routed layout of the full flow: the same hop taken
# through one cluster's inv_1 and inv_4 in both orders, so that the last one
# drives about 575 um (flow/eco/drive-1.eco, drive-4.eco). Recorded, not
# released; written for the release 1.4 layout, it runs at commit 33b1888.
ECO_DRIVES := 1 4

eco-drive:
	for drive in $(ECO_DRIVES); do \
		$(MAKE) --no-print-directory ECO_BASE_DIR=$(FLOW_DIR) ECO_DIR=build/eco-drive-$$drive \
			ECO_PATCH=flow/eco/drive-$$drive.eco metal-eco > build/eco-drive-$$drive.log 2>&1 \
			|| { echo "make eco-drive: drive-$$drive.eco FAILED, see build/eco-drive-$$drive.log"; exit 1; }; \
		sed 's/^/drive-'$$drive' /' build/eco-drive-$$drive/eco_paths.txt; \
	done

# The layer mode patch of release 1.3.1, written by its script from the
# rebuilt base; eco-patch-check holds the committed patch to what the script
# writes.
LAYER_MODE_PATCH := flow/eco/layer_mode.eco
ECO_PATCH_DIR := build/eco-patch

eco-patch:
	python3 scripts/eco_layer_mode.py --netlist $(BASE_FINAL)/$(DESIGN_TOP).v --def $(BASE_FINAL)/$(DESIGN_TOP).def \
		-o $(LAYER_MODE_PATCH)

eco-patch-check:
	mkdir -p $(ECO_PATCH_DIR)
	python3 scripts/eco_layer_mode.py --netlist $(BASE_FINAL)/$(DESIGN_TOP).v --def $(BASE_FINAL)/$(DESIGN_TOP).def \
		-o $(ECO_PATCH_DIR)/layer_mode.eco
	diff $(LAYER_MODE_PATCH) $(ECO_PATCH_DIR)/layer_mode.eco && echo "eco-patch-check: $(LAYER_MODE_PATCH) is what the script writes from the base"

# extent of a metal-only ECO against its base and patch
EXTENT_BASE_DEF ?= $(ECO_BASE_DEF)
EXTENT_ECO_DEF ?= $(ECO_DIR)/final/$(DESIGN_TOP).def
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

eco-extent:
	test -n "$(ECO_PATCH)" || { echo "make eco-extent: ECO_PATCH must name the patch of the ECO, e.g. ECO_PATCH=flow/eco/rehearsal.eco" >&2; exit 1; }
	python3 scripts/eco_extent.py --base-def $(EXTENT_BASE_DEF) --eco-def $(EXTENT_ECO_DEF) \
		--patch $(ECO_PATCH) --tech-lef $(TECH_LEF)

# the depth-order loop as a single-cycle path, one session a mode, at GRADE
loop-report:
	rm -f $(FLOW_DIR)/loop_timing_$(GRADE).rpt
	for mode in func shift; do \
		LOOP_MODE=$$mode CORNERS=slow SPEF_DIR=$(FLOW_DIR)/parasitics/final $(LAYOUT_ENV) $(PNR_SCRIPT) flow/report_loop.tcl \
			> $(FLOW_DIR)/report_loop_$$mode.log 2>&1 || { tail -n 3 $(FLOW_DIR)/report_loop_$$mode.log; exit 1; }; \
	done
	cat $(FLOW_DIR)/loop_timing_func.rpt $(FLOW_DIR)/loop_timing_shift.rpt > $(FLOW_DIR)/loop_timing_$(GRADE).rpt

# every output port on the routed database, slow corner, against the
# specification's bars on the port transition and the driver's distance from
# its pin (section Floorplan, Port drivers)
PORT_ODB ?= $(RESULTS)/6_final.odb
PORT_SPEF_DIR ?= $(FLOW_DIR)/parasitics/final
PORT_TRANSITION_LIMIT ?= 0.15
PORT_DRIVER_REACH ?= 75.0

port-report:
	rm -f $(FLOW_DIR)/port_timing_$(GRADE).rpt
	CORNERS=slow ODB=$(PORT_ODB) SPEF_DIR=$(PORT_SPEF_DIR) REPORT=$(FLOW_DIR)/port_timing_$(GRADE).rpt \
		PORT_TRANSITION_LIMIT=$(PORT_TRANSITION_LIMIT) PORT_DRIVER_REACH=$(PORT_DRIVER_REACH) $(LAYOUT_ENV) \
		$(PNR_SCRIPT) flow/report_port_paths.tcl > $(FLOW_DIR)/report_port_paths.log 2>&1; status=$$?; \
	if [ -f $(FLOW_DIR)/port_timing_$(GRADE).rpt ]; then cat $(FLOW_DIR)/port_timing_$(GRADE).rpt; else tail -n 3 $(FLOW_DIR)/report_port_paths.log; fi; \
	exit $$status

# pins above a transition bar at the slow corner on the routed database,
# whatever limit the constraints set
SLEW_BAR ?= 0.6
SLEW_ODB ?= $(RESULTS)/6_final.odb

slew-count:
	CORNERS=slow SLEW_BAR=$(SLEW_BAR) REPORT=$(FLOW_DIR)/slews_slow.rpt ODB=$(SLEW_ODB) SPEF_DIR=$(FLOW_DIR)/parasitics/final \
		$(LAYOUT_ENV) $(PNR_SCRIPT) flow/report_slews.tcl > $(FLOW_DIR)/report_slews.log 2>&1 || { tail -n 3 $(FLOW_DIR)/report_slews.log; exit 1; }
	head -n 2 $(FLOW_DIR)/slews_slow.rpt

# picture of the placed design coloured by unit, for the specification
unit-image:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	DEF=$(FLOW_DIR)/placed.def UNIT_IMAGE=doc/units.png \
	openroad -exit -no_splash flow/unit_image.tcl > $(FLOW_DIR)/unit_image.log 2>&1

# picture of the routed design
image:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FLOW_DIR=$(FLOW_DIR) \
	DEF=$(FINAL)/$(DESIGN_TOP).def openroad -exit -no_splash flow/route_image.tcl > $(FLOW_DIR)/route_image.log 2>&1

# pictures of a metal-only ECO's nets over its base, whole die and zoomed
.PHONY: eco-image
ECO_IMAGE_PATCH = $(or $(ECO_PATCH),$(LAYER_MODE_PATCH))
ECO_IMAGE ?= doc/eco_$(basename $(notdir $(ECO_IMAGE_PATCH))).png

eco-image:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) ECO_PATCH=$(ECO_IMAGE_PATCH) \
	ECO_DEF=$(ECO_DIR)/final/$(DESIGN_TOP).def BASE_DEF=$(ECO_BASE_DEF) ECO_IMAGE=$(ECO_IMAGE) ECO_ZOOM_IMAGE=$(ECO_IMAGE:.png=_zoom.png) \
	openroad -exit -no_splash flow/eco_image.tcl > $(ECO_DIR)/eco_image.log 2>&1

# hand-off views, one timing view a session, written with the constraints of
# GRADE (the timing arcs do not depend on the period), and the functional
# constraints of each grade
views:
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
		CORNERS=$$corner HANDOFF=$(HANDOFF) ODB=$(RESULTS)/6_final.odb SPEF_DIR=$(FLOW_DIR)/parasitics/final $(LAYOUT_ENV) $(PNR_SCRIPT) flow/write_views.tcl \
			> $(FLOW_DIR)/write_views_$$corner.log 2>&1 || exit 1; \
	done
	for grade in $(GRADES); do \
		CORNERS=slow SDC_OUT=$(HANDOFF)/$(DESIGN_TOP)_$$grade.sdc ODB=$(RESULTS)/6_final.odb SPEF_DIR=$(FLOW_DIR)/parasitics/final \
			$(LAYOUT_ENV) LVA_GRADE=$$grade $(PNR_SCRIPT) flow/write_sdc.tcl > $(FLOW_DIR)/write_sdc_$$grade.log 2>&1 || exit 1; \
	done
	cp -p $(FINAL)/$(DESIGN_TOP).gds $(FINAL)/$(DESIGN_TOP).v $(HANDOFF)/
	cp -p $(FLOW_DIR)/parasitics/final/nominal.spef $(HANDOFF)/$(DESIGN_TOP).spef
	ls -l $(HANDOFF)

# read-back of the hand-off views against the final layout and the block's own
# timing, on the parasitics that the slow view is written from
VIEWS_CHECK := build/views-check
VIEWS_SPEF ?= $(FLOW_DIR)/parasitics/final/slow.spef

views-check:
	mkdir -p $(VIEWS_CHECK)
	CORNERS=slow NETLIST=$(HANDOFF)/$(DESIGN_TOP).v SPEF=$(VIEWS_SPEF) $(LAYOUT_ENV) \
		sta -no_splash -exit -threads $(NUM_CORES) flow/report_ports.tcl > $(VIEWS_CHECK)/ports.rpt 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_views.py --handoff $(HANDOFF) \
		--def $(FINAL)/$(DESIGN_TOP).def --ports $(VIEWS_CHECK)/ports.rpt \
		--pin-table $(VIEWS_CHECK)/pins.txt | tee $(VIEWS_CHECK)/check.log

# hand-off views of the 1.3 base, written by the base's own make in its tree
# and called as make base calls it. The views target only reads the routed
# database, so the DEF and GDS stay as the digest holds them, which is checked.
BASE_HANDOFF := $(BASE_FLOW_DIR)/handoff
BASE_VIEWS := $(foreach view,.lef _slow.lib _fast.lib,$(BASE_HANDOFF)/$(DESIGN_TOP)$(view))
VIEWS_COMPARE := build/views-compare

base-views:
	test "$$(cat $(BASE_ROOT)/commit 2>/dev/null)" = "$(BASE_COMMIT)" || { echo "make base-views: no base of $(BASE_COMMIT) in $(BASE_TREE); build it with make base" >&2; exit 1; }
	if ls $(BASE_VIEWS) > /dev/null 2>&1; then \
		echo "make base-views: the views in $(BASE_HANDOFF) kept"; \
	else \
		env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL make -C $(BASE_TREE) views 2>&1 | tee $(BASE_ROOT)/views.log; \
	fi
	$(call BASE_CHECK,$(BASE_FINAL)/$(DESIGN_TOP).def,$(BASE_FINAL)/$(DESIGN_TOP).gds)

# arcs, pin capacitances, pins, antenna values and obstructions of release
# 1.4's views against those of the 1.3 base
views-compare: base-views
	python3 scripts/compare_views.py --base $(BASE_HANDOFF) --new $(HANDOFF) -o $(VIEWS_COMPARE)/report.txt

# layer densities of the merged GDS as drawn, against the kit's density rules
PYTHON_EXE ?= python3

density:
	$(PYTHON_EXE) scripts/layer_density.py --windows $(FINAL)/$(DESIGN_TOP).gds | tee $(FLOW_DIR)/density.rpt

# feed points of the sign-off's static drop, from the routed DEF
power-sources:
	python3 scripts/power_sources.py $(FINAL)/$(DESIGN_TOP).def --pitch 200 -o signoff/lva.sources.toml

# power by class and unit, clock gating and ungated registers, from a sign-off
# power run and the final netlist
SIGNOFF_NAME_120 := $(DESIGN_TOP)
SIGNOFF_NAME_144 := $(DESIGN_TOP)-144
POWER_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME_$(GRADE))
POWER_NETLIST ?= $(FINAL)/$(DESIGN_TOP).v
POWER_REPORT ?= build/power/power_report_$(GRADE).txt
TYPICAL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

power-report:
	mkdir -p $(dir $(POWER_REPORT))
	python3 scripts/power_report.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) \
		--liberty $(TYPICAL_LIBS) -o $(POWER_REPORT)

# the whole block from a clean build folder, the sign-off command at each grade
# of SIGNOFF_GRADES and our own checks (SIGNOFF_FLAGS=--record renews
# runs/signoff.csv)
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG_120 := signoff/lva.toml
SIGNOFF_CONFIG_144 := signoff/lva-144.toml

# The grades' sign-offs run side by side, each in its own folder under
# build/signoff and with its log in build; with --record one after the other,
# since each rewrites runs/signoff.csv.
SIGNOFF_JOBS = $(if $(findstring --record,$(SIGNOFF_FLAGS)),1,$(words $(SIGNOFF_GRADES)))
.PHONY: signoff-grades $(addprefix signoff-grade-,$(GRADES))

signoff-grades: $(addprefix signoff-grade-,$(SIGNOFF_GRADES))

# a static pattern rule, since make looks up no implicit rule for a phony target
$(addprefix signoff-grade-,$(GRADES)): signoff-grade-%:
	test -n "$(SIGNOFF_CONFIG_$*)" || { echo "make signoff: no sign-off configuration for grade $*" >&2; exit 1; }
	signoff run $(SIGNOFF_CONFIG_$*) $(SIGNOFF_FLAGS) > build/signoff-$*.log 2>&1; status=$$?; \
		echo "== $(SIGNOFF_CONFIG_$*)"; tail -n 3 build/signoff-$*.log; exit $$status

# Release 1.6 is the whole flow on the RTL of this commit, closed at 144 MHz.
# The base that make base rebuilds from release 1.3's commit is the start of
# the frozen check, which holds the chip-facing abstract to it.
signoff:
	$(MAKE) clean-flow
	$(MAKE) synth place
	$(MAKE) pin-check
	$(MAKE) cts
	$(MAKE) grt
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) gds
	$(MAKE) views image
	$(MAKE) base
	$(MAKE) -j $(SIGNOFF_JOBS) --output-sync=target signoff-grades
	$(MAKE) check-floorplan spare-check equiv-place scan-shift xcheck handshake-check matcher-check survivor-check model-check
	$(MAKE) mode-cases copy-window block-gap copy-reset fault-check
	$(MAKE) views-check views-compare slew-count workload density idle-power
	for grade in $(SIGNOFF_GRADES); do $(MAKE) GRADE=$$grade loop-report port-report power-report || exit 1; done

# every landing: the bench, the flow through placement and the early sign-off
ci: model-check
	signoff run signoff/lva.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) synth place
	$(MAKE) check-floorplan pin-check
	$(MAKE) spare-check SPARE_DEF=$(FLOW_DIR)/placed.def SPARE_LEAVES=
	$(MAKE) equiv-place
	$(MAKE) xcheck
	$(MAKE) handshake-check
	$(MAKE) matcher-check
	$(MAKE) survivor-bench
	$(MAKE) block-gap
	$(MAKE) copy-reset
	$(MAKE) fault-check
	signoff run signoff/lva.toml --early $(FLOW_DIR)/placed.def --out build/signoff-early
	signoff run signoff/lva-144.toml --early $(FLOW_DIR)/placed.def --out build/signoff-early-144
	@echo "ci: 16 passed, 0 failed"

clean-flow:
	rm -rf $(FLOW_DIR)

# checks of our own outside the sign-off command
include tools/verify.mk
include mk/verify.mk
