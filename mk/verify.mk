.PHONY: model-check

MODEL_CASES ?= tests/cases
MODEL_MODE_CASES ?= tests/mode_cases

# reference model and the committed cases
model-check:
	python3 model/make_cases.py --check --out $(MODEL_CASES)
	python3 model/make_cases.py --mode-cases --check --out $(MODEL_MODE_CASES)
	python3 model/test_model.py

# Mutants that no output shows are proved so on their units, from the RTL of
# the checkout, and observable changes of the same units must be refuted by the
# same proofs.
SURVIVOR_PROOFS := held_row_reset background_reset depth_map_read held_row_without_reset background_without_reset \
	held_valid_without_reset entry_rows_without_reset class_valid_without_reset intake_col_take
SURVIVOR_CONTROLS := held_valid_reset background_reset_first depth_map_no_read held_valid_kept queue_tail_reset \
	input_count_reset intake_active_reset
SURVIVOR_PROOF_DIR := build/verify/survivor/proof

.PHONY: survivor-proof

survivor-proof:
	mkdir -p $(SURVIVOR_PROOF_DIR)
	status=0; \
	for name in $(SURVIVOR_PROOFS) $(SURVIVOR_CONTROLS); do \
		rm -rf $(SURVIVOR_PROOF_DIR)/$$name; \
		python3 scripts/survivor_proof.py $$name --work $(SURVIVOR_PROOF_DIR)/$$name || status=1; \
	done; \
	exit $$status

# spare cell clusters against their plan, on the final DEF unless told, with
# the spares that SPARE_PATCH connects counted as used; a layout on the 1.3
# base is held to that base's own plan (SPARE_PLAN=$(BASE_TREE)/flow/spares.cfg)
SPARE_DEF ?= $(FLOW_DIR)/final/$(DESIGN_TOP).def
SPARE_PATCH ?=
SPARE_PLAN ?= flow/spares.cfg

# clock leaves with a free sink near each cluster, written next to the DEF;
# left empty for a DEF placed before the clock tree
SPARE_LEAVES ?= $(SPARE_DEF:.def=.spare_leaves.tsv)

.PHONY: spare-check

spare-check:
	python3 scripts/check_spares.py --def $(SPARE_DEF) --plan $(SPARE_PLAN) --settings flow/config.mk \
		$(if $(SPARE_PATCH),--patch $(SPARE_PATCH)) $(if $(SPARE_LEAVES),--clock-leaves $(SPARE_LEAVES))
