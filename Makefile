# Uist-TMC build and checks
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
DESIGN := uist_tmc
CONFIG := signoff/$(DESIGN).toml

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: test signoff signoff-run power-sources lock help

# What CI runs on every landing
TEST_STEPS ?= lock model-test cases-check function synth place early plan-check plan-self-test equiv \
    eco1-model-test eco1-cases-check eco1-function eco1-clear-mutants grade-lock-design \
    lp-copy-check lp-model-test lp-function \
    compact-lock-design compact-place compact-early compact-plan-check-placed compact-plan-self-test \
    eco2-model-test eco2-cases-check eco2-function eco2-mutants \
    parity-model-test parity-cases-check parity-function parity-mutants parity-place parity-early \
    parity-plan-check-placed parity-plan-self-test parity-equiv-placed

test:
	$(PYTHON) scripts/test_suite.py $(TEST_STEPS)

lock:
	signoff lock

help:
	@echo "make test       CI steps: $(TEST_STEPS)"
	@echo "make signoff    every stage to GDS and the views, then the whole signoff run and the project's own checks,"
	@echo "                for release 1.0, then ECO 1 on its routed database, then the 1.2288 GHz grade on ECO 1's,"
	@echo "                then the low-power revision's new layout, then the compact derivative's layout in the smaller slot,"
	@echo "                then ECO 2 in metal only on the derivative's spare cells, then the parity derivative's new layout"
	@echo "                on 256x34 SRAMs in the derivative's slot"

# Every stage to GDS, the whole signoff run, then the project's own checks; release 1.0 first, then ECO 1, then
# the 1.2288 GHz grade, then the low-power revision, then the compact derivative, then ECO 2 on the derivative, then
# the parity derivative
SIGNOFF_CORES ?= 8
# --record after a change that moves the figures, --release for the release bars
SIGNOFF_ARGS ?=

signoff: eco gds views
	$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory own
	$(MAKE) --no-print-directory views-check plan-check PLAN_ROUTED_DEF=$(BUILD)/$(DESIGN)/eco/$(DESIGN).def
	$(MAKE) --no-print-directory stall-report port-hold-report
	$(MAKE) --no-print-directory eco1-signoff
	$(MAKE) --no-print-directory grade-signoff
	$(MAKE) --no-print-directory lp-signoff
	$(MAKE) --no-print-directory compact-signoff
	$(MAKE) --no-print-directory eco2-signoff
	$(MAKE) --no-print-directory parity-signoff

signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff.log

# Feed points for signoff's IR check, from the last stage's M7 supply pins (committed output)
power-sources: $(BUILD)/uist_tmc/eco/uist_tmc.def
	$(PYTHON) scripts/own/ir_feed_points.py $< --output $(BUILD)/power_sources.toml > /dev/null
	{ head -n 2 $(BUILD)/power_sources.toml; echo "[power]"; tail -n +3 $(BUILD)/power_sources.toml; } > signoff/uist_tmc.power.toml
