# The low-power revision uist_tmc_lp: release 1.1's patched copy with the revision's own patches, its design file,
# synthesis and a new layout in the same outline: make lp-source|lp-design|lp-synth|lp-layout

LP := uist_tmc_lp
LP_BUILD := $(BUILD)/$(LP)
LP_SOURCE := $(LP_BUILD)/source
# Dated only when the copy is redone, for stages that read the copy
LP_SOURCE_STAMP := $(LP_BUILD)/source.applied
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch))
LP_DESIGN := $(LP_BUILD)/design.json
LP_CONFIG := signoff/$(LP).toml
LP_SYNTH_DIR := $(LP_BUILD)/synth
LP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_THREADS ?= 8
# Stage settings of the revision's folder, for every make call that reaches its stages (views and reports
# name the routed netlist as NETLIST). The revision's clock tree sizes leaf buffers to load and puts the scan
# chains in leaf order. Every stage repairs to the margin reading, the crosstalk term alone, which read setup
# about 19 ps below sign-off on the 1.2288 GHz grade, where the full aim read 65 to 90 ps below it, and prices
# power, so that placement lines registers up under their clock (tools/pnr_lp_hooks.tcl).
ifeq ($(BUILD_DIR),$(LP_BUILD))
LAYOUT_NETLIST := $(LP_SYNTH_DIR)/uist_tmc.v
CTS_SCRIPT := flow/lp_cts.tcl
CTS_SOURCES := flow/scan_stitch.tcl flow/scan_reorder.tcl
REVISION_HOOKS := $(PNR_LP_HOOKS)
PNR_THREADS := $(LP_THREADS)
BACK_THREADS := $(LP_THREADS)
endif

.PHONY: lp-source lp-design lp-synth lp-layout

lp-source: $(LP_SOURCE_STAMP)
lp-design: $(LP_DESIGN)
lp-synth: $(LP_SYNTH_DIR)/uist_tmc.v
lp-layout: $(LP_BUILD)/eco/uist_tmc.odb

# The copy is release 1.1's patched copy with the revision's patches on top. It is redone when that copy, a
# patch or this recipe changes in content.
$(LP_BUILD)/source.stamp: $(ECO1_SOURCE_STAMP) FORCE
	@mkdir -p $(LP_BUILD)
	@$(PYTHON) scripts/stamp.py $@ $$(cd $(ECO1_SOURCE) && find . -type f | sort | sed 's#^\.#$(ECO1_SOURCE)#') \
	    $(LP_PATCHES) mk/lp.mk

# As for ECO 1, the search for a repository stops at the copy's parent, and a skipped file fails the step.
$(LP_SOURCE_STAMP): $(LP_BUILD)/source.stamp
	$(if $(LP_PATCHES),,$(error no patches in eco/lp))
	rm -rf $@ $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -a $(ECO1_SOURCE)/. $(LP_SOURCE)
	ceiling=$$(cd $(LP_BUILD) && pwd -P); \
	for patch in $(LP_PATCHES); do \
	    (cd $(LP_SOURCE) && GIT_CEILING_DIRECTORIES=$$ceiling git apply --verbose $(CURDIR)/$$patch) \
	        > $(LP_BUILD)/apply.log 2>&1 || { cat $(LP_BUILD)/apply.log; echo "lp-source: $$patch does not apply"; exit 1; }; \
	    if grep -q '^Skipped' $(LP_BUILD)/apply.log; then cat $(LP_BUILD)/apply.log; echo "lp-source: $$patch skipped a file"; exit 1; fi; \
	    echo "lp-source: applied $$patch"; \
	done
	touch $@

# The copy's design file with its paths moved from release 1.1's copy to the revision's
$(LP_BUILD)/design.stamp: $(LP_SOURCE_STAMP) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_SOURCE)/design.json scripts/lp_design.py

$(LP_DESIGN): $(LP_BUILD)/design.stamp
	$(PYTHON) scripts/lp_design.py $(LP_SOURCE)/design.json $@ --from $(ECO1_SOURCE)/ --to $(LP_SOURCE)/

# Synthesis of the revision's RTL with release 1.0's script and constraints: sign-off's files.synth
$(LP_SYNTH_DIR)/inputs.stamp: $(LP_DESIGN) FORCE
	mkdir -p $(LP_SYNTH_DIR)
	$(PYTHON) scripts/stamp.py $@ $(LP_DESIGN) $(LP_RTL) $(SYNTH_CONSTRAINTS) $(SYNTH_SCRIPT) \
	    $(SYNTH_SIGNOFF_HELPER) $(SYNTH_KIT) --text "$(SYNTH_VERSION)" --text "threads $(SYNTH_THREADS)"

$(LP_SYNTH_DIR)/uist_tmc.v: $(LP_SYNTH_DIR)/inputs.stamp
	$(call synth_run,$(LP_SYNTH_DIR),$(SYNTH_THREADS),$(SYNTH_SIGNOFF_HELPER),$(LP_RTL))
	cat $(LP_SYNTH_DIR)/reports/cell_count.txt

# Floorplan, power grid and scan swap as the block's; the revision's placement and clock tree; routing, fill and
# the ECO stage as the block's. Each stage is redone when its inputs change in content.
# The sub-make reads the stage rules with the revision's folder; this rule stands only outside it.
ifneq ($(BUILD_DIR),$(LP_BUILD))
$(LP_BUILD)/eco/uist_tmc.odb: $(LP_SYNTH_DIR)/uist_tmc.v FORCE
	$(MAKE) --no-print-directory $@ BUILD_DIR=$(LP_BUILD)
endif

$(LP_BUILD)/eco/uist_tmc.def $(LP_BUILD)/eco/uist_tmc.v: $(LP_BUILD)/eco/uist_tmc.odb
