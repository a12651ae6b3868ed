# Floorplan, SRAM row, pins, scan chains and routing layers of uist_tmc against the frozen plan: make plan-check|plan-self-test

BUILD_DIR ?= build/uist_tmc
PYTHON ?= python3
PLAN_FLOW ?= flow
PLAN_SCRATCH ?= $(BUILD_DIR)/plan_self_test
# A routed DEF, when given, is checked for layers and supply pins as well
PLAN_ROUTED_DEF ?=
# Each level is held to its own outline table: the block's (releases 1.0 to 1.3) or the compact derivative's,
# whose free-row density is read after the scan swap
PLAN_OUTLINE ?= block
# A derivative that keeps an earlier level's pins names that level's routed DEF
PLAN_REFERENCE_PINS ?=
PLAN_INPUTS = --floorplan $(BUILD_DIR)/floorplan/1_floorplan.def --pdn $(BUILD_DIR)/floorplan/2_pdn.def \
    --placed $(BUILD_DIR)/place/uist_tmc.def --stitch-list $(BUILD_DIR)/place/reports/scan_chains.txt --flow $(PLAN_FLOW) \
    $(if $(filter-out block,$(PLAN_OUTLINE)),--outline $(PLAN_OUTLINE) --swapped $(BUILD_DIR)/floorplan/3_scan_swap.def) \
    $(if $(PLAN_REFERENCE_PINS),--reference-pins $(PLAN_REFERENCE_PINS))

.PHONY: plan-check plan-self-test

# Reads the stage outputs as they are and builds nothing, so a missing DEF fails the check
plan-check:
	$(PYTHON) scripts/check_plan.py $(PLAN_INPUTS) $(if $(PLAN_ROUTED_DEF),--routed $(PLAN_ROUTED_DEF))

plan-self-test:
	$(PYTHON) scripts/damage_plan.py $(PLAN_INPUTS) --scratch $(PLAN_SCRATCH)
