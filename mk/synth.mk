# Uist-TMC synthesis and the early constraint check: make synth|early

PYTHON ?= python3
SYNTH_THREADS ?= 8
EARLY_THREADS ?= 4

SYNTH_DIR := build/uist_tmc/synth
SYNTH_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_ASAP7 := $(FLOW_HOME)/platforms/asap7
SYNTH_CELL_LIBS := $(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(SYNTH_ASAP7)/lib/NLDM/asap7sc7p5t_$(family)_LVT_SS_*))
SYNTH_MACRO_LIB := $(SYNTH_ASAP7)/lib/NLDM/fakeram7_256x32.lib
SYNTH_KIT := $(SYNTH_CELL_LIBS) $(wildcard $(SYNTH_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_*) $(SYNTH_MACRO_LIB) \
    $(SYNTH_ASAP7)/lef/asap7_tech_1x_201209.lef $(SYNTH_ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(SYNTH_ASAP7)/lef/fakeram7_256x32.lef $(SYNTH_ASAP7)/setRC.tcl
SYNTH_CONSTRAINTS := constraints/common.tcl constraints/uist_tmc_func.sdc constraints/uist_tmc_shift.sdc

# signoff's at_mean_arrival helper lies beside the installed command, two folders above its link target.
SYNTH_SIGNOFF_HELPER := $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

# The early check takes the placed design once placement has written it.
EARLY_PLACED := build/uist_tmc/place/uist_tmc.def
EARLY_INPUT ?= $(if $(wildcard $(EARLY_PLACED)),$(EARLY_PLACED),$(SYNTH_DIR)/uist_tmc.v)
EARLY_DIR := build/signoff/early

.PHONY: synth early FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/uist_tmc.v

# Stamp of every input of synthesis
$(SYNTH_DIR)/inputs.stamp: FORCE
	$(PYTHON) scripts/stamp.py $@ design.json $(SYNTH_RTL) $(SYNTH_CONSTRAINTS) $(SYNTH_SCRIPT) $(SYNTH_SIGNOFF_HELPER) $(SYNTH_KIT) \
	    --text "$(SYNTH_VERSION)" --text "threads $(SYNTH_THREADS)"

# Netlist
$(SYNTH_DIR)/uist_tmc.v: $(SYNTH_DIR)/inputs.stamp
	$(call synth_run,$(SYNTH_DIR),$(SYNTH_THREADS),$(SYNTH_SIGNOFF_HELPER),$(SYNTH_RTL))
	cat $(SYNTH_DIR)/reports/cell_count.txt

# Early constraint check: lock, sdc, constrained and exceptions in both modes
early: $(EARLY_INPUT)
	signoff run signoff/uist_tmc.toml --early $(EARLY_INPUT) --out $(EARLY_DIR) -j $(EARLY_THREADS)
