# Uist-TMC back end: make cts|route|finish|eco

PYTHON ?= python3
PICTURE_PYTHON ?= $(PYTHON_EXE)
BACK_THREADS ?= 8
# Stage script of the clock tree; a revision may name its own
CTS_SCRIPT ?= flow/cts.tcl
CTS_SOURCES ?=

BUILD_DIR ?= build/uist_tmc
NETLIST ?= $(BUILD_DIR)/synth/uist_tmc.v
BACK_ASAP7 := $(FLOW_HOME)/platforms/asap7
BACK_LIBS := $(foreach corner,SS FF TT,$(foreach flavour,LVT RVT SLVT, \
    $(foreach group,AO_$(flavour)_$(corner)_nldm_211120.lib.gz INVBUF_$(flavour)_$(corner)_nldm_220122.lib.gz \
        OA_$(flavour)_$(corner)_nldm_211120.lib.gz SEQ_$(flavour)_$(corner)_nldm_220123.lib SIMPLE_$(flavour)_$(corner)_nldm_211120.lib.gz, \
        $(BACK_ASAP7)/lib/NLDM/asap7sc7p5t_$(group))))
BACK_KIT := $(BACK_LIBS) $(BACK_ASAP7)/lib/NLDM/fakeram7_256x32.lib $(BACK_ASAP7)/setRC.tcl $(BACK_ASAP7)/rcx_patterns.rules
# The SDC reads at_mean_arrival from the sdc.tcl beside the installed signoff command.
BACK_SIGNOFF_HELPER := $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
BACK_CONSTRAINTS := constraints/common.tcl constraints/uist_tmc_func.sdc constraints/uist_tmc_shift.sdc $(BACK_SIGNOFF_HELPER)
BACK_ENV = BUILD_DIR=$(BUILD_DIR) NETLIST=$(LAYOUT_NETLIST) $(if $(REVISION_HOOKS),REVISION_HOOKS=$(REVISION_HOOKS)) \
    $(if $(LP_SKIP),LP_SKIP="$(LP_SKIP)")

CTS_DIR := $(BUILD_DIR)/cts
ROUTE_DIR := $(BUILD_DIR)/route
FINAL_DIR := $(BUILD_DIR)/final
ECO_DIR := $(BUILD_DIR)/eco

# Runs one stage script and shows the end of its log on failure.
define run_back_stage
	$(BACK_ENV) THREADS=$(BACK_THREADS) $(2) $(PNR) $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

.PHONY: cts route finish eco FORCE
.DELETE_ON_ERROR:

cts: $(CTS_DIR)/uist_tmc.odb
route: $(ROUTE_DIR)/uist_tmc.odb
finish: $(FINAL_DIR)/uist_tmc.odb
eco: $(ECO_DIR)/uist_tmc.odb doc/img/layout.png

# Clock tree and repair
$(CTS_DIR)/cts.stamp: $(BUILD_DIR)/place/uist_tmc.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(BUILD_DIR)/place/uist_tmc.odb $(LAYOUT_NETLIST) flow/common.tcl $(CTS_SCRIPT) $(CTS_SOURCES) \
	    $(BACK_CONSTRAINTS) $(BACK_KIT) $(PNR_HOOKS) $(PNR_STAMP_FILES) --text "$(PNR_VERSION)" $(PNR_STAMP_TEXT) --text "threads $(BACK_THREADS)"

$(CTS_DIR)/uist_tmc.odb: $(CTS_DIR)/cts.stamp
	$(call run_back_stage,$(CTS_SCRIPT),,$(CTS_DIR)/cts.log)
	grep '^CTS' $(CTS_DIR)/cts.log

# Global and detailed route, repair, router checks
$(ROUTE_DIR)/route.stamp: $(CTS_DIR)/uist_tmc.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(CTS_DIR)/uist_tmc.odb $(LAYOUT_NETLIST) flow/common.tcl flow/route.tcl \
	    $(BACK_CONSTRAINTS) $(BACK_KIT) $(PNR_HOOKS) $(PNR_STAMP_FILES) --text "$(PNR_VERSION)" $(PNR_STAMP_TEXT) --text "threads $(BACK_THREADS)"

$(ROUTE_DIR)/uist_tmc.odb: $(ROUTE_DIR)/route.stamp
	$(call run_back_stage,flow/route.tcl,,$(ROUTE_DIR)/route.log)
	grep -E '^(GLOBAL_ROUTE|ROUTE)' $(ROUTE_DIR)/route.log
	$(call pnr_route_summary,$(ROUTE_DIR)/route.log)

# Fill, final DEF and netlist
$(FINAL_DIR)/finish.stamp: $(ROUTE_DIR)/uist_tmc.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(ROUTE_DIR)/uist_tmc.odb $(LAYOUT_NETLIST) flow/common.tcl flow/finish.tcl \
	    $(PNR_HOOKS) $(PNR_STAMP_FILES) --text "$(PNR_VERSION)" $(PNR_STAMP_TEXT)

$(FINAL_DIR)/uist_tmc.odb: $(FINAL_DIR)/finish.stamp
	$(call run_back_stage,flow/finish.tcl,,$(FINAL_DIR)/finish.log)
	grep '^FINAL' $(FINAL_DIR)/finish.log

$(FINAL_DIR)/uist_tmc.def $(FINAL_DIR)/uist_tmc.v: $(FINAL_DIR)/uist_tmc.odb

doc/img/layout.png: $(ECO_DIR)/uist_tmc.def scripts/layout_picture.py
	mkdir -p doc/img
	$(PICTURE_PYTHON) scripts/layout_picture.py $(ECO_DIR)/uist_tmc.def $@ --width 900
	test $$(stat -c %s $@) -lt 300000

# ECO on the finished layout, timed on its own extraction
$(ECO_DIR)/eco.stamp: $(FINAL_DIR)/uist_tmc.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(FINAL_DIR)/uist_tmc.odb $(LAYOUT_NETLIST) flow/common.tcl flow/eco.tcl \
	    $(BACK_CONSTRAINTS) $(BACK_KIT) \
	    $(PNR_HOOKS) $(PNR_STAMP_FILES) --text "$(PNR_VERSION)" $(PNR_STAMP_TEXT) --text "threads $(BACK_THREADS)"

$(ECO_DIR)/uist_tmc.odb: $(ECO_DIR)/eco.stamp
	$(call run_back_stage,flow/eco.tcl,,$(ECO_DIR)/eco.log)
	grep '^ECO' $(ECO_DIR)/eco.log

FORCE:

$(ECO_DIR)/uist_tmc.def $(ECO_DIR)/uist_tmc.v: $(ECO_DIR)/uist_tmc.odb
