# The parity derivative uist_tmc_parity, synthesis and layout: the patched copy's RTL on eight 256x34 SRAMs in the
# compact derivative's slot, with spare cells, a power recovery after the ECO stage and the reset pipeline taken off
# the scan chains:
# make parity-synth|parity-floorplan|parity-place|parity-layout|parity-recover-self-test|parity-tree-reading

PARITY_BUILD ?= $(BUILD)/uist_tmc_parity
PARITY_DESIGN ?= $(PARITY_BUILD)/design.json
PARITY_SYNTH_DIR := $(PARITY_BUILD)/synth
# The power recovery on the ECO stage's database (flow/parity_recover.tcl), then the last stage, which takes the
# reset pipeline off the scan chains (flow/parity_scan_exit.tcl)
PARITY_RECOVER_DIR := $(PARITY_BUILD)/recover
PARITY_SCAN_EXIT_DIR := $(PARITY_BUILD)/scan_exit
PARITY_LAST_DIR := $(PARITY_SCAN_EXIT_DIR)
PARITY_THREADS ?= 8
PARITY_SRAM := fakeram7_256x34
PARITY_FUNC_SDC := constraints/uist_tmc_parity_func.sdc
PARITY_SHIFT_SDC := constraints/uist_tmc_parity_shift.sdc
PARITY_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PARITY_DESIGN)"))["files"]))')
PARITY_SYNTH_KIT = $(SYNTH_CELL_LIBS) $(wildcard $(SYNTH_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_*) \
    $(SYNTH_ASAP7)/lib/NLDM/$(PARITY_SRAM).lib $(SYNTH_ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(SYNTH_ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(SYNTH_ASAP7)/lef/$(PARITY_SRAM).lef $(SYNTH_ASAP7)/setRC.tcl

# Stage settings of the derivative's folder, for every make call that reaches its stages: the compact derivative's
# (release 1.3's measures, spare cells) with the 256x34 SRAM, the derivative's constraints and its own plan file.
ifeq ($(BUILD_DIR),$(PARITY_BUILD))
LAYOUT_NETLIST = $(PARITY_SYNTH_DIR)/uist_tmc.v
FLOORPLAN_PLAN := flow/parity_plan.tcl
CTS_SCRIPT := flow/lp_cts.tcl
CTS_SOURCES := flow/scan_stitch.tcl flow/scan_reorder.tcl
REVISION_HOOKS = $(PNR_LP_HOOKS)
PNR_THREADS := $(PARITY_THREADS)
BACK_THREADS := $(PARITY_THREADS)
SRAM_MASTER := $(PARITY_SRAM)
SDC_FILE := $(PARITY_FUNC_SDC)
SHIFT_SDC_FILE := $(PARITY_SHIFT_SDC)
export SRAM_MASTER SDC_FILE SHIFT_SDC_FILE
CONSTRAINTS := constraints/common.tcl $(PARITY_FUNC_SDC)
BACK_CONSTRAINTS := constraints/common.tcl $(PARITY_FUNC_SDC) $(PARITY_SHIFT_SDC) $(BACK_SIGNOFF_HELPER)
BACK_KIT := $(BACK_LIBS) $(BACK_ASAP7)/lib/NLDM/$(PARITY_SRAM).lib $(BACK_ASAP7)/setRC.tcl $(BACK_ASAP7)/rcx_patterns.rules

# Power recovery on the routed database after the ECO stage
$(PARITY_RECOVER_DIR)/recover.stamp: $(ECO_DIR)/uist_tmc.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(ECO_DIR)/uist_tmc.odb $(LAYOUT_NETLIST) flow/common.tcl flow/parity_recover.tcl \
	    $(BACK_CONSTRAINTS) $(BACK_KIT) $(PNR_HOOKS) $(PNR_RECOVER_HOOKS) $(PNR_STAMP_FILES) --text "$(PNR_VERSION)" \
	    $(PNR_STAMP_TEXT) --text "threads $(BACK_THREADS)"

$(PARITY_RECOVER_DIR)/uist_tmc.odb: $(PARITY_RECOVER_DIR)/recover.stamp
	$(call run_back_stage,flow/parity_recover.tcl,,$(PARITY_RECOVER_DIR)/recover.log)
	grep '^RECOVER' $(PARITY_RECOVER_DIR)/recover.log

# Reset pipeline off the chains on the recovered database
$(PARITY_SCAN_EXIT_DIR)/scan_exit.stamp: $(PARITY_RECOVER_DIR)/uist_tmc.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(PARITY_RECOVER_DIR)/uist_tmc.odb $(LAYOUT_NETLIST) flow/common.tcl flow/parity_scan_exit.tcl \
	    $(BACK_CONSTRAINTS) $(BACK_KIT) $(PNR_HOOKS) $(PNR_RECOVER_HOOKS) $(PNR_STAMP_FILES) --text "$(PNR_VERSION)" \
	    $(PNR_STAMP_TEXT) --text "threads $(BACK_THREADS)"

$(PARITY_SCAN_EXIT_DIR)/uist_tmc.odb: $(PARITY_SCAN_EXIT_DIR)/scan_exit.stamp
	$(call run_back_stage,flow/parity_scan_exit.tcl,,$(PARITY_SCAN_EXIT_DIR)/scan_exit.log)
	grep '^SCAN_EXIT' $(PARITY_SCAN_EXIT_DIR)/scan_exit.log
endif

.PHONY: parity-synth parity-floorplan parity-place parity-layout

parity-synth: $(PARITY_SYNTH_DIR)/uist_tmc.v
parity-floorplan: $(PARITY_BUILD)/floorplan/3_scan_swap.odb
parity-place: $(PARITY_BUILD)/place/uist_tmc.odb
parity-layout: $(PARITY_LAST_DIR)/uist_tmc.odb

# Synthesis of the patched RTL with the block's script, the 256x34 SRAM and the derivative's constraints:
# sign-off's files.synth
$(PARITY_SYNTH_DIR)/inputs.stamp: $(PARITY_DESIGN) FORCE
	mkdir -p $(PARITY_SYNTH_DIR)
	$(PYTHON) scripts/stamp.py $@ $(PARITY_DESIGN) $(PARITY_RTL) constraints/common.tcl $(PARITY_FUNC_SDC) \
	    $(PARITY_SHIFT_SDC) $(SYNTH_SCRIPT) $(SYNTH_SIGNOFF_HELPER) $(PARITY_SYNTH_KIT) \
	    --text "$(SYNTH_VERSION)" --text "threads $(SYNTH_THREADS)" --text "sram $(PARITY_SRAM)"

$(PARITY_SYNTH_DIR)/uist_tmc.v: export SRAM_MASTER := $(PARITY_SRAM)
$(PARITY_SYNTH_DIR)/uist_tmc.v: export SDC_PREFIX := uist_tmc_parity
$(PARITY_SYNTH_DIR)/uist_tmc.v: $(PARITY_SYNTH_DIR)/inputs.stamp
	$(call synth_run,$(PARITY_SYNTH_DIR),$(SYNTH_THREADS),$(SYNTH_SIGNOFF_HELPER),$(PARITY_RTL))
	cat $(PARITY_SYNTH_DIR)/reports/cell_count.txt

# The sub-make reads the stage rules with the derivative's folder; these rules stand only outside it.
ifneq ($(BUILD_DIR),$(PARITY_BUILD))
$(PARITY_BUILD)/floorplan/3_scan_swap.odb $(PARITY_BUILD)/place/uist_tmc.odb $(PARITY_LAST_DIR)/uist_tmc.odb: \
    $(PARITY_SYNTH_DIR)/uist_tmc.v FORCE
	$(MAKE) --no-print-directory $@ BUILD_DIR=$(PARITY_BUILD)
endif

$(PARITY_LAST_DIR)/uist_tmc.def $(PARITY_LAST_DIR)/uist_tmc.v: $(PARITY_LAST_DIR)/uist_tmc.odb

# Plan check against the derivative's outline table and release 1.4's pins: on the placed design for CI (release
# 1.4's placed DEF holds the same pins as its routed one), and with the routed DEF for sign-off
PARITY_PLAN_ARGS = BUILD_DIR=$(PARITY_BUILD) PLAN_OUTLINE=parity

.PHONY: parity-plan-check parity-plan-check-placed parity-plan-self-test parity-early parity-check-report

parity-plan-check:
	$(MAKE) --no-print-directory plan-check $(PARITY_PLAN_ARGS) PLAN_ROUTED_DEF=$(PARITY_LAST_DIR)/uist_tmc.def \
	    PLAN_REFERENCE_PINS=$(BUILD)/uist_tmc_compact/eco/uist_tmc.def

parity-plan-check-placed: parity-place compact-place
	$(MAKE) --no-print-directory plan-check $(PARITY_PLAN_ARGS) PLAN_REFERENCE_PINS=$(BUILD)/uist_tmc_compact/place/uist_tmc.def

parity-plan-self-test:
	$(MAKE) --no-print-directory plan-self-test $(PARITY_PLAN_ARGS) PLAN_REFERENCE_PINS=$(BUILD)/uist_tmc_compact/place/uist_tmc.def

# Self-test of the recovery's held-cell count: the stage with a buffer removal on an empty list and no dont_touch
# hold, on the ECO stage's database, must fail on the count of the tree, gate, port-buffer and spare cells
PARITY_RECOVER_TEST_DIR := $(PARITY_BUILD)/recover_self_test

.PHONY: parity-recover-self-test parity-tree-reading

parity-recover-self-test:
	test -s $(PARITY_BUILD)/eco/uist_tmc.odb || { echo "$@: no ECO stage database, see make parity-layout"; exit 1; }
	rm -rf $(PARITY_RECOVER_TEST_DIR)
	mkdir -p $(PARITY_RECOVER_TEST_DIR)
	ln -s ../eco $(PARITY_RECOVER_TEST_DIR)/eco
	if BUILD_DIR=$(PARITY_RECOVER_TEST_DIR) NETLIST=$(PARITY_SYNTH_DIR)/uist_tmc.v REVISION_HOOKS=$(PNR_LP_HOOKS) \
	    THREADS=$(PARITY_THREADS) $(PARITY_TOOL_ARGS) RECOVER_DAMAGE=empty_list $(PNR) flow/parity_recover.tcl \
	    > $(PARITY_RECOVER_TEST_DIR)/recover.log 2>&1; then \
	    echo "$@: the stage passed a buffer removal on an empty list"; exit 1; \
	fi
	grep '^RECOVER held_pass' $(PARITY_RECOVER_TEST_DIR)/recover.log
	grep 'ERROR: the pass changed [1-9][0-9]* clock-tree, clock-gate, port-buffer or spare cells' \
	    $(PARITY_RECOVER_TEST_DIR)/recover.log
	@echo "$@: passed (the count check failed the damaged stage)"

# Tree-stage reading: the tree stage of this level and of release 1.4 (the compact derivative), each on a copy of
# its placed database, stopped at its repair, with the path that starts the derivative's repair
PARITY_TREE_FROM := u_lane.s7_h[0][3]$$_DFF_P_
PARITY_TREE_TO := u_lane.s8_hx_hi[2][23]$$_DFF_P_
PARITY_TREE_DIR := $(PARITY_BUILD)/tree_reading

define parity_tree_reading
	rm -rf $(PARITY_TREE_DIR)/$(1)
	mkdir -p $(PARITY_TREE_DIR)/$(1)/place $(PARITY_BUILD)/reports
	cp $(2)/place/uist_tmc.odb $(PARITY_TREE_DIR)/$(1)/place/
	BUILD_DIR=$(PARITY_TREE_DIR)/$(1) NETLIST=$(3) REVISION_HOOKS=$(PNR_LP_HOOKS) THREADS=$(PARITY_THREADS) $(4) \
	    READ_FROM='$(PARITY_TREE_FROM)' READ_TO='$(PARITY_TREE_TO)' REPORT=$(PARITY_BUILD)/reports/tree_reading_$(1).txt \
	    $(PNR) scripts/tree_reading.tcl > $(PARITY_TREE_DIR)/$(1)/reading.log 2>&1 || { tail -20 $(PARITY_TREE_DIR)/$(1)/reading.log; exit 1; }
	grep '^TREE' $(PARITY_BUILD)/reports/tree_reading_$(1).txt
endef

parity-tree-reading:
	test -s $(PARITY_BUILD)/place/uist_tmc.odb || { echo "$@: no placed database, see make parity-place"; exit 1; }
	test -s $(COMPACT_BUILD)/place/uist_tmc.odb || { echo "$@: no placed release 1.4 database, see make compact-place"; exit 1; }
	$(call parity_tree_reading,parity,$(PARITY_BUILD),$(PARITY_SYNTH_DIR)/uist_tmc.v,$(PARITY_TOOL_ARGS))
	$(call parity_tree_reading,compact,$(COMPACT_BUILD),$(COMPACT_NETLIST),)

# Sign-off's early check of the placed database, for CI
PARITY_EARLY_THREADS ?= 4

parity-early: parity-place
	signoff run $(PARITY_CONFIG) --early $(PARITY_BUILD)/place/uist_tmc.def --out $(BUILD)/signoff/uist_tmc_parity_early \
	    -j $(PARITY_EARLY_THREADS)

# Worst setup path at SS and hold path at FF through the parity check, with sign-off's parasitics, a session each
parity-check-report:
	mkdir -p $(PARITY_BUILD)/reports
	for corner in ss ff; do \
	    rm -f $(PARITY_BUILD)/reports/parity_check_$$corner.txt; \
	    CORNER=$$corner BUILD_DIR=$(PARITY_BUILD) LAST_DIR=$(PARITY_LAST_DIR) SIGNOFF_DIR=$(BUILD)/signoff/$(PARITY) THREADS=$(REPORTS_THREADS) \
	        SRAM_MASTER=$(PARITY_SRAM) SDC_FILE=$(PARITY_FUNC_SDC) openroad -no_splash -exit scripts/report_parity_check.tcl \
	        > $(PARITY_BUILD)/reports/parity_check_$$corner.log 2>&1 || { tail -20 $(PARITY_BUILD)/reports/parity_check_$$corner.log; exit 1; }; \
	    grep '^PARITY' $(PARITY_BUILD)/reports/parity_check_$$corner.txt; \
	done

# Placed netlist against the patched RTL, by release 1.0's two proofs, for CI
.PHONY: parity-equiv-placed

parity-equiv-placed: parity-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PARITY_BUILD)/place/uist_tmc.v EQUIV_SYNTH_DIR=$(PARITY_SYNTH_DIR) \
	    EQUIV_DIR=$(PARITY_BUILD)/equiv_placed EQUIV_DESIGN=$(PARITY_DESIGN) EQUIV_FLAVOURS=LVT EQUIV_SRAM=$(PARITY_SRAM)

# Picture of the go or no-go placement, with the spare clusters marked
.PHONY: parity-place-picture

parity-place-picture: parity-place
	mkdir -p doc/img
	$(PICTURE_PYTHON) scripts/layout_picture.py $(PARITY_BUILD)/place/uist_tmc.def doc/img/placed_parity.png --width 900 \
	    --sram-master $(PARITY_SRAM) --mark-name '^spare_=spares'
	test $$(stat -c %s doc/img/placed_parity.png) -lt 300000
