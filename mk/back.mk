# Uist-TMC back end with laypnr: make -f mk/back.mk cts|route|finish|eco|views

PYTHON ?= python3
PICTURE_PYTHON ?= $(PYTHON_EXE)
BACK_THREADS ?= 8
# Three sessions run side by side, one a corner.
VIEWS_THREADS ?= 2

BUILD_DIR ?= build/uist_tmc
NETLIST ?= $(BUILD_DIR)/synth/uist_tmc.v
SIGNOFF_DIR ?= build/signoff/uist_tmc
BACK_CORNERS := ss ff tt
BACK_ASAP7 := $(FLOW_HOME)/platforms/asap7
BACK_LIBS := $(foreach corner,SS FF TT,$(foreach flavour,LVT RVT SLVT, \
    $(foreach group,AO_$(flavour)_$(corner)_nldm_211120.lib.gz INVBUF_$(flavour)_$(corner)_nldm_220122.lib.gz \
        OA_$(flavour)_$(corner)_nldm_211120.lib.gz SEQ_$(flavour)_$(corner)_nldm_220123.lib SIMPLE_$(flavour)_$(corner)_nldm_211120.lib.gz, \
        $(BACK_ASAP7)/lib/NLDM/asap7sc7p5t_$(group))))
BACK_KIT := $(BACK_LIBS) $(BACK_ASAP7)/lib/NLDM/fakeram7_256x32.lib $(BACK_ASAP7)/setRC.tcl $(BACK_ASAP7)/rcx_patterns.rules
BACK_GDS_KIT := $(BACK_ASAP7)/KLayout/asap7.lyt $(foreach flavour,L R SL,$(BACK_ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# The SDC reads at_mean_arrival from the sdc.tcl beside the installed signoff command.
BACK_SIGNOFF_HELPER := $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
BACK_CONSTRAINTS := constraints/common.tcl constraints/uist_tmc_func.sdc constraints/uist_tmc_shift.sdc $(BACK_SIGNOFF_HELPER)
BACK_LAYPNR_VERSION = $(shell laypnr --version)
BACK_ENV := BUILD_DIR=$(BUILD_DIR) NETLIST=$(NETLIST)

CTS_DIR := $(BUILD_DIR)/cts
ROUTE_DIR := $(BUILD_DIR)/route
FINAL_DIR := $(BUILD_DIR)/final
ECO_DIR := $(BUILD_DIR)/eco
VIEWS_DIR := $(BUILD_DIR)/views

# Runs one stage script and shows the end of its log on failure.
define run_back_stage
	$(BACK_ENV) THREADS=$(BACK_THREADS) $(2) laypnr -exit $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

.PHONY: cts route finish eco views FORCE
.DELETE_ON_ERROR:

cts: $(CTS_DIR)/uist_tmc.odb
route: $(ROUTE_DIR)/uist_tmc.odb
finish: $(FINAL_DIR)/uist_tmc.odb doc/img/layout.png
eco: $(ECO_DIR)/uist_tmc.odb
views: $(VIEWS_DIR)/views.done

# Clock tree and repair
$(CTS_DIR)/cts.stamp: $(BUILD_DIR)/place/uist_tmc.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(BUILD_DIR)/place/uist_tmc.odb $(NETLIST) flow/common.tcl flow/cts.tcl \
	    $(BACK_CONSTRAINTS) $(BACK_KIT) --text "$(BACK_LAYPNR_VERSION)" --text "threads $(BACK_THREADS)"

$(CTS_DIR)/uist_tmc.odb: $(CTS_DIR)/cts.stamp
	$(call run_back_stage,flow/cts.tcl,,$(CTS_DIR)/cts.log)
	grep '^CTS' $(CTS_DIR)/cts.log

# Global and detailed route, repair, router checks
$(ROUTE_DIR)/route.stamp: $(CTS_DIR)/uist_tmc.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(CTS_DIR)/uist_tmc.odb $(NETLIST) flow/common.tcl flow/route.tcl \
	    $(BACK_CONSTRAINTS) $(BACK_KIT) --text "$(BACK_LAYPNR_VERSION)" --text "threads $(BACK_THREADS)"

$(ROUTE_DIR)/uist_tmc.odb: $(ROUTE_DIR)/route.stamp
	$(call run_back_stage,flow/route.tcl,,$(ROUTE_DIR)/route.log)
	grep -E '^(GLOBAL_ROUTE|ROUTE)|GRT-9038' $(ROUTE_DIR)/route.log

# Fill, final DEF, GDS and netlist
$(FINAL_DIR)/finish.stamp: $(ROUTE_DIR)/uist_tmc.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(ROUTE_DIR)/uist_tmc.odb $(NETLIST) flow/common.tcl flow/finish.tcl $(BACK_GDS_KIT) \
	    --text "$(BACK_LAYPNR_VERSION)"

$(FINAL_DIR)/uist_tmc.odb: $(FINAL_DIR)/finish.stamp
	$(call run_back_stage,flow/finish.tcl,,$(FINAL_DIR)/finish.log)
	grep '^FINAL' $(FINAL_DIR)/finish.log

$(FINAL_DIR)/uist_tmc.def $(FINAL_DIR)/uist_tmc.gds $(FINAL_DIR)/uist_tmc.v: $(FINAL_DIR)/uist_tmc.odb

doc/img/layout.png: $(FINAL_DIR)/uist_tmc.def scripts/layout_picture.py
	mkdir -p doc/img
	$(PICTURE_PYTHON) scripts/layout_picture.py $(FINAL_DIR)/uist_tmc.def $@ --width 900
	test $$(stat -c %s $@) -lt 300000

# ECO on the finished layout; signoff's parasitics count once a signoff run has written them.
$(ECO_DIR)/eco.stamp: $(FINAL_DIR)/uist_tmc.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(FINAL_DIR)/uist_tmc.odb $(NETLIST) flow/common.tcl flow/eco.tcl \
	    $(BACK_CONSTRAINTS) $(BACK_KIT) $(BACK_GDS_KIT) $(wildcard $(SIGNOFF_DIR)/parasitics/*.spef) \
	    --text "$(BACK_LAYPNR_VERSION)" --text "threads $(BACK_THREADS)"

$(ECO_DIR)/uist_tmc.odb: $(ECO_DIR)/eco.stamp
	$(call run_back_stage,flow/eco.tcl,SIGNOFF_DIR=$(SIGNOFF_DIR),$(ECO_DIR)/eco.log)
	grep '^ECO' $(ECO_DIR)/eco.log

# Hand-off views, one session a corner
$(VIEWS_DIR)/views.stamp: $(ECO_DIR)/uist_tmc.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(ECO_DIR)/uist_tmc.odb $(NETLIST) flow/common.tcl flow/views.tcl \
	    $(BACK_CONSTRAINTS) $(BACK_KIT) --text "$(BACK_LAYPNR_VERSION)"

$(VIEWS_DIR)/views.done: $(VIEWS_DIR)/views.stamp
	pids=""; \
	for corner in $(BACK_CORNERS); do \
	    $(BACK_ENV) THREADS=$(VIEWS_THREADS) CORNER=$$corner laypnr -exit flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in $(BACK_CORNERS); do grep '^VIEWS' $(VIEWS_DIR)/views_$$corner.log || { tail -30 $(VIEWS_DIR)/views_$$corner.log; failed=1; }; done; \
	test $$failed -eq 0
	for file in uist_tmc.lef uist_tmc.v uist_tmc.sdc $(foreach corner,$(BACK_CORNERS),uist_tmc_$(corner).lib uist_tmc_$(corner).spef); do \
	    test -s $(VIEWS_DIR)/$$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	touch $@

FORCE:
