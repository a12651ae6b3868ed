# ECO 2 on the compact derivative, layout: synthesis of the patched RTL (sign-off's files.synth) and the metal-only
# ECO stage on the derivative's routed database: make eco2-synth|eco2-layout|eco2-picture

ECO2_SYNTH_DIR := $(ECO2_BUILD)/synth
ECO2_DIR := $(ECO2_BUILD)/eco2
ECO2_START := $(BUILD)/uist_tmc_compact/eco
ECO2_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_THREADS ?= 8
# Mapping of the new logic: clusters and hold term (scripts/eco2_edits.py); empty for the nearest clusters and pipe_en
ECO2_MAPPING ?=
ECO2_LAYOUT_ENV = BUILD_DIR=$(ECO2_BUILD) ECO2_DIR=$(ECO2_DIR) START_DEF=$(ECO2_START)/uist_tmc.def \
    NETLIST=$(ECO2_START)/uist_tmc.v REVISION_HOOKS=$(PNR_LP_HOOKS) THREADS=$(ECO2_THREADS)

.PHONY: eco2-synth eco2-layout eco2-picture

eco2-synth: $(ECO2_SYNTH_DIR)/uist_tmc.v
eco2-layout: $(ECO2_DIR)/uist_tmc.odb

# Synthesis of the patched RTL with release 1.0's script and constraints
$(ECO2_SYNTH_DIR)/inputs.stamp: $(ECO2_DESIGN) FORCE
	mkdir -p $(ECO2_SYNTH_DIR)
	$(PYTHON) scripts/stamp.py $@ $(ECO2_DESIGN) $(ECO2_RTL) $(SYNTH_CONSTRAINTS) $(SYNTH_SCRIPT) \
	    $(SYNTH_SIGNOFF_HELPER) $(SYNTH_KIT) --text "$(SYNTH_VERSION)" --text "threads $(SYNTH_THREADS)"

$(ECO2_SYNTH_DIR)/uist_tmc.v: $(ECO2_SYNTH_DIR)/inputs.stamp
	$(call synth_run,$(ECO2_SYNTH_DIR),$(SYNTH_THREADS),$(SYNTH_SIGNOFF_HELPER),$(ECO2_RTL))
	cat $(ECO2_SYNTH_DIR)/reports/cell_count.txt

# ECO stage
# The edit list maps the new logic onto spares; a routing session with every other net held as special wiring
# routes the changed nets; the splice puts their wire into the derivative's DEF; the last session times the result
# and writes the database and netlist. The DEF is the splice's, so that every untouched line stays as it was.
$(ECO2_DIR)/eco2.stamp: $(ECO2_START)/uist_tmc.def FORCE
	mkdir -p $(ECO2_DIR)
	$(PYTHON) scripts/stamp.py $@ $(ECO2_START)/uist_tmc.def $(ECO2_START)/uist_tmc.v scripts/eco2_edits.py \
	    scripts/eco2_splice.py scripts/own/netlist.py flow/common.tcl flow/eco2_route.tcl flow/eco2.tcl \
	    $(BACK_CONSTRAINTS) $(BACK_KIT) $(PNR_HOOKS) $(PNR_ECO_HOOKS) $(PNR_ECO2_HOOKS) $(PNR_LP_HOOKS) \
	    --text "$(PNR_VERSION)" --text "threads $(ECO2_THREADS)" --text "mapping $(ECO2_MAPPING)"

$(ECO2_DIR)/uist_tmc.odb: $(ECO2_DIR)/eco2.stamp
	$(PYTHON) scripts/eco2_edits.py $(ECO2_START)/uist_tmc.v $(ECO2_START)/uist_tmc.def --output $(ECO2_DIR)/edits.txt \
	    --report $(ECO2_DIR)/mapping.txt $(ECO2_MAPPING)
	$(ECO2_LAYOUT_ENV) $(PNR) flow/eco2_route.tcl > $(ECO2_DIR)/route.log 2>&1 || { tail -30 $(ECO2_DIR)/route.log; exit 1; }
	grep '^ECO2' $(ECO2_DIR)/route.log
	$(PYTHON) scripts/eco2_splice.py $(ECO2_START)/uist_tmc.def $(ECO2_DIR)/scratch.def $(ECO2_DIR)/edits.txt \
	    --output $(ECO2_DIR)/uist_tmc.def | tee $(ECO2_DIR)/splice.log
	$(ECO2_LAYOUT_ENV) $(PNR) flow/eco2.tcl > $(ECO2_DIR)/eco2.log 2>&1 || { tail -30 $(ECO2_DIR)/eco2.log; exit 1; }
	grep '^ECO2' $(ECO2_DIR)/eco2.log
	rm -f $(ECO2_DIR)/scratch.def
	ln -sfn eco2 $(ECO2_BUILD)/eco

$(ECO2_DIR)/uist_tmc.def $(ECO2_DIR)/uist_tmc.v: $(ECO2_DIR)/uist_tmc.odb

# Picture, with the spares that the ECO uses and its new nets marked
eco2-picture: $(ECO2_DIR)/uist_tmc.odb
	mkdir -p doc/img
	$(PICTURE_PYTHON) scripts/layout_picture.py $(ECO2_DIR)/uist_tmc.def doc/img/layout_compact_eco2.png --width 900 \
	    --mark-name '^spare_=spares' --mark-used-spares 'spares used by ECO 2' --mark-net '^eco2_=new wiring'
	test $$(stat -c %s doc/img/layout_compact_eco2.png) -lt 300000
