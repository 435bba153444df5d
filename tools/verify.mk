# command lines of the simulator and the equivalence checker

POPPY ?= poppy
EQCHECK ?= eqcheck

VERIFY_DIR := build/verify
SCAN_CHAINS := 8
STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# kit models of the macros and cells, for RTL and netlists alike
SIM_MODELS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v
SIMULATE = $(POPPY) sim -nospecify --threads $(NUM_CORES) --seed 1

.PHONY: equiv-place xcheck handshake-check matcher-check scan-shift

# placed netlist against the RTL, in functional mode
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real path of the build folder with its inputs
# copied one folder below.
EQUIV_NETLIST ?= $(FLOW_DIR)/placed.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR := $(VERIFY_DIR)/equiv-place

equiv-place:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib
	cp $(STDCELL_LIB) $(SRAM_LIBS) $(EQUIV_DIR)/in/lib/
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(STDCELL_LIB) $(SRAM_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) 2>&1 | tee $(EQUIV_DIR)/ref.log
	python3 scripts/drop_output.py $(EQUIV_NETLIST) --top $(DESIGN_TOP) --port scan_out -o $(EQUIV_DIR)/in/net.v
	cp tools/equiv_place.yaml $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep 'Verdict:' eqcheck.out || tail -n 5 eqcheck.out; \
		echo "equiv-place: $(EQUIV_NETLIST) against the RTL, exit $$status"; exit $$status

# no control output unknown after reset, four-state RTL
XCHECK_DIR := $(VERIFY_DIR)/xcheck

xcheck:
	mkdir -p $(XCHECK_DIR)
	$(SIMULATE) --top lva_xcheck_tb $(RTL_FILES) $(SIM_MODELS) tb/lva_xcheck_tb.sv 2>&1 | tee $(XCHECK_DIR)/sim.log
	grep -qx 'BENCH PASS' $(XCHECK_DIR)/sim.log
	! grep -q 'BENCH FAIL' $(XCHECK_DIR)/sim.log

# register port handshakes under short resets of either domain, four-state RTL
HANDSHAKE_DIR ?= $(VERIFY_DIR)/handshake
HANDSHAKE_RTL ?= rtl/register_port.sv rtl/handshake_sender.sv rtl/handshake_receiver.sv \
	rtl/synchronizer.sv rtl/reset_synchronizer.sv rtl/clock_gate.sv
HANDSHAKE_ARGS ?=

handshake-check:
	mkdir -p $(HANDSHAKE_DIR)
	$(SIMULATE) --top handshake_tb $(HANDSHAKE_ARGS) $(HANDSHAKE_RTL) \
		-v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v tb/handshake_tb.sv 2>&1 | tee $(HANDSHAKE_DIR)/sim.log
	grep -qx 'BENCH PASS' $(HANDSHAKE_DIR)/sim.log
	! grep -q 'BENCH FAIL' $(HANDSHAKE_DIR)/sim.log

# matcher alone at width MATCHER_WIDTH, with late band moves, four-state RTL
MATCHER_WIDTH ?= 3
MATCHER_DIR = $(VERIFY_DIR)/matcher/w$(MATCHER_WIDTH)
MATCHER_RTL ?= rtl/matcher.sv rtl/window_loader.sv rtl/window_array.sv rtl/interpolator.sv rtl/sad_tree.sv \
	rtl/clock_gate.sv
MATCHER_ARGS ?=

matcher-check:
	mkdir -p $(MATCHER_DIR)
	$(SIMULATE) --top matcher_tb -G W=$(MATCHER_WIDTH) $(MATCHER_ARGS) $(MATCHER_RTL) \
		-v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v tb/matcher_tb.sv 2>&1 | tee $(MATCHER_DIR)/sim.log
	grep -qx 'BENCH PASS' $(MATCHER_DIR)/sim.log
	! grep -q 'BENCH FAIL' $(MATCHER_DIR)/sim.log

# scan shift through every chain of the newer of the final and placed netlists,
# with the spare flops that SCAN_PATCH stitches in their chains
# Poppy loses no bit behind the clock tree with the zero-delay cell models, so
# the flops' outputs are given no delay.
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final/$(DESIGN_TOP).v) $(FLOW_DIR)/placed.v)
SCAN_DIR := $(VERIFY_DIR)/scan-shift
SCAN_PATCH ?=

SPARE_PREFIX := $(word 2,$(shell grep '^prefix ' flow/spares.cfg))

scan-shift:
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --top $(DESIGN_TOP) --chains $(SCAN_CHAINS) \
		--liberty $(STDCELL_LIB) --plusargs $(SCAN_DIR)/lengths.f --spare-prefix $(SPARE_PREFIX) \
		$(if $(SCAN_PATCH),--patch $(SCAN_PATCH)) 2>&1 | tee $(SCAN_DIR)/chains.txt
	$(SIMULATE) --top scan_shift_tb -f $(SCAN_DIR)/lengths.f $(SCAN_NETLIST) $(SIM_MODELS) tb/scan_shift_tb.sv \
		2>&1 | tee $(SCAN_DIR)/sim.log
	grep -qx 'SHIFT PASS' $(SCAN_DIR)/sim.log

# alternating-layer workload: layer changes of its records, then the bench on
# the RTL and on the final netlist
WORKLOAD_DIR := $(VERIFY_DIR)/workload
WORKLOAD_CASE := tests/cases/workload
WORKLOAD_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN_TOP).v

.PHONY: workload

workload:
	mkdir -p $(WORKLOAD_DIR)/rtl $(WORKLOAD_DIR)/final
	python3 scripts/layer_changes.py $(WORKLOAD_CASE)/expect.hex --counts $(WORKLOAD_CASE)/counts.hex --min 70 \
		| tee $(WORKLOAD_DIR)/layer_changes.txt
	$(SIMULATE) --top lva_tb $(RTL_FILES) $(SIM_MODELS) tb/lva_tb.sv +test=workload 2>&1 | tee $(WORKLOAD_DIR)/rtl/sim.log
	grep -qx 'BENCH PASS' $(WORKLOAD_DIR)/rtl/sim.log
	! grep -q 'BENCH FAIL' $(WORKLOAD_DIR)/rtl/sim.log
	$(SIMULATE) --top lva_tb $(WORKLOAD_NETLIST) $(SIM_MODELS) tb/lva_tb.sv +test=workload 2>&1 | tee $(WORKLOAD_DIR)/final/sim.log
	grep -qx 'BENCH PASS' $(WORKLOAD_DIR)/final/sim.log
	! grep -q 'BENCH FAIL' $(WORKLOAD_DIR)/final/sim.log

# power of the final netlist at the typical corner, idle and on the workload,
# whose figure calibrates the script against the sign-off
POWER_DEF ?= $(FINAL)/$(DESIGN_TOP).def
POWER_SPEF ?= $(FLOW_DIR)/parasitics/final/nominal.spef
IDLE_DIR ?= $(VERIFY_DIR)/idle-power
IDLE_ARGS ?=
WORKLOAD_POWER_DIR ?= $(VERIFY_DIR)/workload-power

# On the same workload dump laypnr 0.25.0 gave the flip-flops 9.5 mW less internal
# power than OpenROAD, which agrees with the sign-off, so the power runs in
# OpenROAD. The dump is about a gigabyte and is removed once it has been read.
REPORT_POWER = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) DEF=$(POWER_DEF) SPEF=$(POWER_SPEF) LVA_GRADE=$(GRADE) \
	VCD=$(1)/activity.vcd VCD_SCOPE=$(2) REPORT=$(1)/power.rpt INSTANCES=$(1)/instances.tsv \
	FIGURES=$(1)/power.json PINS=$(1)/pins.tsv \
	openroad -exit -no_splash -threads $(NUM_CORES) flow/report_power.tcl > $(1)/power.log 2>&1 || { tail -n 5 $(1)/power.log; exit 1; }; \
	rm -f $(1)/activity.vcd; \
	sed -n '/^Group/,/^Total/p' $(1)/power.rpt; \
	python3 scripts/power_report.py --figures $(1)/power.json --instances $(1)/instances.tsv --activity $(1)/pins.tsv \
		--netlist $(WORKLOAD_NETLIST) --liberty $(TYPICAL_LIBS) -o $(1)/units.txt

.PHONY: idle-power workload-power

# Both benches run the core clock at their default 8.333 ns, the 120 MHz
# grade's period, so their power is timed with that grade's constraints.
idle-power workload-power: GRADE = 120

idle-power:
	mkdir -p $(IDLE_DIR)
	$(SIMULATE) --top idle_tb $(WORKLOAD_NETLIST) $(SIM_MODELS) tb/idle_tb.sv +vcd=$(IDLE_DIR)/activity.vcd $(IDLE_ARGS) \
		2>&1 | tee $(IDLE_DIR)/sim.log
	grep -qx 'BENCH PASS' $(IDLE_DIR)/sim.log
	$(call REPORT_POWER,$(IDLE_DIR),idle_tb/dut)

workload-power:
	mkdir -p $(WORKLOAD_POWER_DIR)
	$(SIMULATE) --top lva_tb $(WORKLOAD_NETLIST) $(SIM_MODELS) tb/lva_tb.sv +test=workload \
		-vcd $(WORKLOAD_POWER_DIR)/activity.vcd 2>&1 | tee $(WORKLOAD_POWER_DIR)/sim.log
	grep -qx 'BENCH PASS' $(WORKLOAD_POWER_DIR)/sim.log
	$(call REPORT_POWER,$(WORKLOAD_POWER_DIR),lva_tb/dut)

# the survivor bench on the RTL, and on copies of the RTL with the changes that
# it must catch, where every one must fail; then the proofs of the changes that
# no output shows
SURVIVOR_DIR := $(VERIFY_DIR)/survivor
SURVIVOR_TESTS := last_line long_strip held_reset
SURVIVOR_MUTANTS := reach_odd_foreground_previous reach_odd_foreground_next reach_odd_background_previous \
	reach_odd_background_next previous_reach_half previous_reach_short intake_row_bit5 held_valid_kept

.PHONY: survivor-bench survivor-check

survivor-bench:
	mkdir -p $(SURVIVOR_DIR)/rtl
	for test in $(SURVIVOR_TESTS); do \
		$(SIMULATE) --top survivor_tb $(RTL_FILES) $(SIM_MODELS) tb/survivor_tb.sv +test=$$test \
			> $(SURVIVOR_DIR)/rtl/$$test.log 2>&1; \
		if grep -qx 'BENCH PASS' $(SURVIVOR_DIR)/rtl/$$test.log && ! grep -q 'BENCH FAIL' $(SURVIVOR_DIR)/rtl/$$test.log; then \
			echo "survivor-bench: +test=$$test passed on the RTL"; \
		else \
			echo "survivor-bench: +test=$$test FAILED on the RTL, see $(SURVIVOR_DIR)/rtl/$$test.log"; exit 1; \
		fi; \
	done

survivor-check: survivor-bench
	status=0; \
	for mutant in $(SURVIVOR_MUTANTS); do \
		rm -rf $(SURVIVOR_DIR)/$$mutant; \
		python3 scripts/mutate_rtl.py $$mutant --out $(SURVIVOR_DIR)/$$mutant/rtl || { status=1; continue; }; \
		caught=""; \
		for test in $(SURVIVOR_TESTS); do \
			log=$(SURVIVOR_DIR)/$$mutant/$$test.log; \
			$(SIMULATE) --top survivor_tb $(SURVIVOR_DIR)/$$mutant/rtl/*.sv $(SIM_MODELS) tb/survivor_tb.sv +test=$$test > $$log 2>&1; \
			if ! grep -q "^test $$test," $$log; then \
				echo "$$mutant: +test=$$test did not start, see $$log"; status=1; \
			elif ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
				caught="$$caught +test=$$test: $$(grep -m1 -i -o 'error: .*' $$log | cut -c8-150)"; \
			fi; \
		done; \
		if [ -n "$$caught" ]; then echo "$$mutant: caught by$$caught"; else echo "$$mutant: NOT caught"; status=1; fi; \
	done; \
	$(MAKE) --no-print-directory survivor-proof || status=1; \
	exit $$status

# every mode case in a run of its own, on the RTL and on MODE_NETLIST, with
# each run's verdict; a run counts as passed only if its case was loaded
MODE_CASES_DIR := $(VERIFY_DIR)/mode-cases
MODE_CASE_NAMES = $(notdir $(wildcard tests/mode_cases/*))
MODE_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN_TOP).v

# bench runs that end without BENCH PASS, or with an error of the simulator or
# an assertion, fail; $(1) is the log and $(2) the line that shows the run started
BENCH_VERDICT = if grep -q "$(2)" $(1) && [ "$$(tail -n 1 $(1))" = "BENCH PASS" ] \
	&& ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '^FATAL' $(1); then echo passed; else echo FAILED; fi

.PHONY: mode-cases copy-window block-gap copy-reset fault-check

# a block's records without a gap inside it (interface, Valid/ready
# transfers): a strip of one block row whose next strip's vectors come late,
# released over a range of offsets, and random traffic, at both widths and
# both grades' clock periods, on the RTL or on BLOCK_GAP_RTL; the other width
# runs on a copy of those files whose top takes it as its default
BLOCK_GAP_DIR ?= $(VERIFY_DIR)/block-gap
BLOCK_GAP_RTL ?= $(RTL_FILES)
BLOCK_GAP_WIDTHS := 3 7
BLOCK_GAP_PERIODS := 6.944 8.333
BLOCK_GAP_RUNS := named:+offsets=-40:20 random:+seed=1 random:+seed=2

block-gap:
	rm -rf $(BLOCK_GAP_DIR)
	mkdir -p $(BLOCK_GAP_DIR)
	status=0; runs=0; passed=0; \
	for width in $(BLOCK_GAP_WIDTHS); do \
		mkdir -p $(BLOCK_GAP_DIR)/rtl-w$$width && cp $(BLOCK_GAP_RTL) $(BLOCK_GAP_DIR)/rtl-w$$width/ \
		&& sed -i "s/^\(  parameter int W = \)[0-9]*\$$/\1$$width/" $(BLOCK_GAP_DIR)/rtl-w$$width/$(DESIGN_TOP).sv \
		&& grep -q "^  parameter int W = $$width\$$" $(BLOCK_GAP_DIR)/rtl-w$$width/$(DESIGN_TOP).sv \
		|| { echo "block-gap: no copy of the RTL at width $$width, FAILED"; status=1; continue; }; \
	for period in $(BLOCK_GAP_PERIODS); do for run in $(BLOCK_GAP_RUNS); do \
		name=$${run%%:*}; args=$${run#*:}; \
		log=$(BLOCK_GAP_DIR)/w$$width-$$period-$$name$${args##*=}.log; \
		$(SIMULATE) --top block_gap_tb $(BLOCK_GAP_DIR)/rtl-w$$width/*.sv $(SIM_MODELS) tb/block_gap_tb.sv \
			+case=$$name $$args +period_ns=$$period > $$log 2>&1; \
		verdict=$$($(call BENCH_VERDICT,$$log,^block_gap_tb: case $$name,)); \
		runs=$$((runs + 1)); \
		if [ $$verdict = passed ]; then passed=$$((passed + 1)); else status=1; fi; \
		printf 'block-gap: W %s, %s ns, %-6s %-14s %s, %s\n' $$width $$period $$name "$$args" $$verdict \
			"$$(grep -m1 '^checks:' $$log || echo 'no count of checks')"; \
	done; done; done; \
	echo "block-gap: $$passed of $$runs runs passed"; \
	exit $$status

# the register copy and status handshakes under short resets of either side,
# at both grades' clock periods, on the RTL or on COPY_RESET_RTL
COPY_RESET_DIR ?= $(VERIFY_DIR)/copy-reset
COPY_RESET_RTL ?= $(HANDSHAKE_RTL)
COPY_RESET_PERIODS := 6.944 8.333
COPY_RESET_SEEDS := 1 2 3

copy-reset:
	rm -rf $(COPY_RESET_DIR)
	mkdir -p $(COPY_RESET_DIR)
	status=0; runs=0; passed=0; \
	for period in $(COPY_RESET_PERIODS); do for seed in $(COPY_RESET_SEEDS); do \
		log=$(COPY_RESET_DIR)/$$period-$$seed.log; \
		$(SIMULATE) --top copy_reset_tb $(COPY_RESET_RTL) -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v \
			tb/copy_reset_tb.sv +period_ns=$$period +seed=$$seed > $$log 2>&1; \
		verdict=$$($(call BENCH_VERDICT,$$log,^copy_reset_tb: clk)); \
		runs=$$((runs + 1)); \
		if [ $$verdict = passed ]; then passed=$$((passed + 1)); else status=1; fi; \
		printf 'copy-reset: %s ns, seed %s, %s\n' $$period $$seed $$verdict; \
	done; done; \
	echo "copy-reset: $$passed of $$runs runs passed"; \
	exit $$status

# each of the two benches above on a copy of the RTL with the fault of release
# 1.5 that it was written for (scripts/mutate_rtl.py); every run must fail.
# $(1) is the fault, $(2) the target and $(3) its variables.
FAULT_DIR := $(VERIFY_DIR)/faults
FAULT_RUN = python3 scripts/mutate_rtl.py $(1) --out $(FAULT_DIR)/$(1)/rtl \
	&& { $(MAKE) --no-print-directory $(2) $(3) > $(FAULT_DIR)/$(1).txt 2>&1; \
	grep '^$(2):' $(FAULT_DIR)/$(1).txt; grep -q '^$(2): 0 of [1-9][0-9]* runs passed' $(FAULT_DIR)/$(1).txt; }

fault-check:
	rm -rf $(FAULT_DIR)
	$(call FAULT_RUN,stages_wait_for_entries,block-gap,BLOCK_GAP_DIR=$(FAULT_DIR)/stages_wait_for_entries/runs \
		BLOCK_GAP_RTL="$(FAULT_DIR)/stages_wait_for_entries/rtl/*.sv")
	$(call FAULT_RUN,copy_settle_short,copy-reset,COPY_RESET_DIR=$(FAULT_DIR)/copy_settle_short/runs COPY_RESET_PERIODS=6.944 \
		COPY_RESET_RTL="$(addprefix $(FAULT_DIR)/copy_settle_short/rtl/,$(notdir $(HANDSHAKE_RTL)))")
	@echo "fault-check: the block gap and copy reset benches fail on every run on the RTL with the faults of release 1.5"

mode-cases:
	rm -rf $(MODE_CASES_DIR)
	mkdir -p $(MODE_CASES_DIR)/rtl $(MODE_CASES_DIR)/netlist
	@test -n "$(MODE_CASE_NAMES)" || { echo "mode-cases: no case in tests/mode_cases"; exit 1; }
	status=0; runs=0; passed=0; \
	for design in rtl netlist; do \
		if [ $$design = rtl ]; then sources="$(RTL_FILES)"; else sources="$(MODE_NETLIST)"; fi; \
		if [ $$design = netlist ] && [ ! -f "$(MODE_NETLIST)" ]; then \
			echo "mode-cases: netlist $(MODE_NETLIST) not found, its runs FAILED"; status=1; continue; fi; \
		for name in $(MODE_CASE_NAMES); do \
			log=$(MODE_CASES_DIR)/$$design/$$name.log; \
			$(SIMULATE) --top lva_tb $$sources $(SIM_MODELS) tb/lva_tb.sv +test=$$name +cases=tests/mode_cases > $$log 2>&1; \
			verdict=$$($(call BENCH_VERDICT,$$log,^case $$name:)); \
			runs=$$((runs + 1)); \
			if [ $$verdict = passed ]; then passed=$$((passed + 1)); else status=1; fi; \
			printf 'mode-cases: %-8s %-22s %s\n' $$design $$name $$verdict; \
		done; \
	done; \
	echo "mode-cases: $$passed of $$runs runs passed, netlist $(MODE_NETLIST)"; \
	exit $$status

# LAYER_MODE written around the copy window of each strip, on the RTL and on
# COPY_WINDOW_NETLIST; the cases and offsets are read from the sign-off's
# extra bench in COPY_WINDOW_CONFIG, one CASE:OFFSETS word a run
COPY_WINDOW_DIR := $(VERIFY_DIR)/copy-window
COPY_WINDOW_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN_TOP).v
COPY_WINDOW_CONFIG ?= signoff/lva.block.toml
COPY_WINDOW_RUNS = $(shell python3 -c 'import sys, tomllib; \
	benches = [b for b in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []) if b["top"] == "copy_window_tb"]; \
	runs = [dict(word[1:].split("=", 1) for word in line.split()) for bench in benches for line in bench["plusargs"]]; \
	print(" ".join(run["case"] + ":" + run["offsets"] for run in runs))' $(COPY_WINDOW_CONFIG))

copy-window: runs = $(COPY_WINDOW_RUNS)
copy-window:
	@test -n "$(runs)" || { echo "copy-window: no copy_window_tb run read from $(COPY_WINDOW_CONFIG), FAILED"; exit 1; }
	rm -rf $(COPY_WINDOW_DIR)
	mkdir -p $(COPY_WINDOW_DIR)/rtl $(COPY_WINDOW_DIR)/netlist
	status=0; runs=0; passed=0; \
	for design in rtl netlist; do \
		if [ $$design = rtl ]; then sources="$(RTL_FILES)"; else sources="$(COPY_WINDOW_NETLIST)"; fi; \
		if [ $$design = netlist ] && [ ! -f "$(COPY_WINDOW_NETLIST)" ]; then \
			echo "copy-window: netlist $(COPY_WINDOW_NETLIST) not found, its runs FAILED"; status=1; continue; fi; \
		$(foreach run,$(runs),$(foreach name,$(firstword $(subst :, ,$(run))),\
		log=$(COPY_WINDOW_DIR)/$$design/$(name).log; \
		$(SIMULATE) --top copy_window_tb $$sources $(SIM_MODELS) tb/copy_window_tb.sv \
			+case=$(name) +offsets=$(lastword $(subst :, ,$(run))) > $$log 2>&1; \
		verdict=$$($(call BENCH_VERDICT,$$log,^case $(name):)); \
		runs=$$((runs + 1)); \
		if [ $$verdict = passed ]; then passed=$$((passed + 1)); else status=1; fi; \
		printf 'copy-window: %-8s %-15s %s, %s\n' $$design $(name) $$verdict \
			"$$(grep -m1 '^writes by place' $$log || echo 'no summary')"; \
		)) \
	done; \
	echo "copy-window: $$passed of $$runs runs passed, netlist $(COPY_WINDOW_NETLIST)"; \
	exit $$status
