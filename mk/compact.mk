# The compact derivative uist_tmc_compact: release 1.3's synthesized netlist, unchanged, in the SoC's smaller slot,
# with a floorplan of its own and spare cells: make compact-floorplan|compact-place|compact-layout

COMPACT := uist_tmc_compact
COMPACT_BUILD := $(BUILD)/$(COMPACT)
COMPACT_CONFIG := signoff/$(COMPACT).toml
COMPACT_THREADS ?= 8
# Release 1.3's netlist and design file (lp.mk, read after this file: the names are spelled out)
COMPACT_NETLIST := $(BUILD)/uist_tmc_lp/synth/uist_tmc.v
COMPACT_DESIGN := $(BUILD)/uist_tmc_lp/design.json

# Stage settings of the derivative's folder, for every make call that reaches its stages. The outline, channels
# and spare cells come from flow/compact_plan.tcl; placement, tree, chains and repairs are release 1.3's (register
# clock gates in the netlist, the tree sized to load, chains in leaf order, power priced, repairs to the margin
# reading).
ifeq ($(BUILD_DIR),$(COMPACT_BUILD))
LAYOUT_NETLIST = $(COMPACT_NETLIST)
FLOORPLAN_PLAN := flow/compact_plan.tcl
CTS_SCRIPT := flow/lp_cts.tcl
CTS_SOURCES := flow/scan_stitch.tcl flow/scan_reorder.tcl
REVISION_HOOKS = $(PNR_LP_HOOKS)
PNR_THREADS := $(COMPACT_THREADS)
BACK_THREADS := $(COMPACT_THREADS)
endif

.PHONY: compact-floorplan compact-place compact-layout

compact-floorplan: $(COMPACT_BUILD)/floorplan/3_scan_swap.odb
compact-place: $(COMPACT_BUILD)/place/uist_tmc.odb
compact-layout: $(COMPACT_BUILD)/eco/uist_tmc.odb

# The sub-make reads the stage rules with the derivative's folder; these rules stand only outside it.
ifneq ($(BUILD_DIR),$(COMPACT_BUILD))
$(COMPACT_BUILD)/floorplan/3_scan_swap.odb $(COMPACT_BUILD)/place/uist_tmc.odb $(COMPACT_BUILD)/eco/uist_tmc.odb: \
    $(COMPACT_NETLIST) FORCE
	$(MAKE) --no-print-directory $@ BUILD_DIR=$(COMPACT_BUILD)
endif

$(COMPACT_BUILD)/eco/uist_tmc.def $(COMPACT_BUILD)/eco/uist_tmc.v: $(COMPACT_BUILD)/eco/uist_tmc.odb

# Checks before routing, for CI: the lock and design file, sign-off's early check of the placed database, and the
# plan check of the placed design
COMPACT_EARLY_THREADS ?= 4

.PHONY: compact-lock-design compact-early compact-plan-check-placed

compact-lock-design: lp-design
	signoff run $(COMPACT_CONFIG) --only lock,design --out $(BUILD)/signoff/$(COMPACT)_lock_design

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_BUILD)/place/uist_tmc.def --out $(BUILD)/signoff/$(COMPACT)_early \
	    -j $(COMPACT_EARLY_THREADS)

compact-plan-check-placed: compact-place
	$(MAKE) --no-print-directory plan-check BUILD_DIR=$(COMPACT_BUILD) PLAN_OUTLINE=compact

# Picture of the go or no-go placement, with the spare clusters marked
.PHONY: compact-place-picture

compact-place-picture: compact-place
	mkdir -p doc/img
	$(PICTURE_PYTHON) scripts/layout_picture.py $(COMPACT_BUILD)/place/uist_tmc.def doc/img/placed_compact.png --width 900 \
	    --mark-name '^spare_=spares'
	test $$(stat -c %s doc/img/placed_compact.png) -lt 300000
