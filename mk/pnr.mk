# Uist-TMC floorplan and placement: make floorplan|place|picture

PYTHON ?= python3
PICTURE_PYTHON ?= $(PYTHON_EXE)
PNR_THREADS ?= 8
# Global placement: at 0.56 (the least the placer accepts) setup came out
# 10 to 20 ps worse than at 0.60. Seeds 1 to 5 at 0.60 gave -2.7, 17.2,
# 23.2, -3.0 and 24.5 ps of setup slack at SS (make place, netlist of
# 28,254 cells); the lerp region stayed at 49 to 53% in every draw.
PLACE_DENSITY ?= 0.60
PLACE_SEED ?= 3

BUILD_DIR ?= build/uist_tmc
NETLIST ?= $(BUILD_DIR)/synth/uist_tmc.v
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PLACE_DIR := $(BUILD_DIR)/place
ASAP7 := $(FLOW_HOME)/platforms/asap7
KIT_FILES := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(ASAP7)/lef/$(or $(SRAM_MASTER),fakeram7_256x32).lef $(ASAP7)/openRoad/make_tracks.tcl $(ASAP7)/setRC.tcl
# A derivative's folder may name constraints of its own
CONSTRAINTS ?= constraints/common.tcl constraints/uist_tmc_func.sdc
# A revision's settings of every stage: the hook file of its timing and power aim (REVISION_HOOKS), a floorplan
# of its own (FLOORPLAN_PLAN, which flow/floorplan.tcl sources), and measures that a run for the record leaves
# out (LP_SKIP)
PNR_STAMP_FILES = $(REVISION_HOOKS) $(FLOORPLAN_PLAN) $(if $(FLOORPLAN_PLAN),flow/spares.tcl)
PNR_STAMP_TEXT = $(if $(LP_SKIP),--text "skip $(LP_SKIP)")
# A revision's folder may build from another netlist than the one its views read
LAYOUT_NETLIST ?= $(NETLIST)
PNR_ENV = BUILD_DIR=$(BUILD_DIR) NETLIST=$(LAYOUT_NETLIST) THREADS=$(PNR_THREADS) $(if $(REVISION_HOOKS),REVISION_HOOKS=$(REVISION_HOOKS)) \
    $(if $(FLOORPLAN_PLAN),FLOORPLAN_PLAN=$(FLOORPLAN_PLAN)) $(if $(LP_SKIP),LP_SKIP="$(LP_SKIP)")

# Runs one stage script and shows the end of its log on failure.
define run_stage
	$(PNR_ENV) $(2) $(PNR) $(1) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

.PHONY: floorplan place picture FORCE
.DELETE_ON_ERROR:

floorplan: $(FLOORPLAN_DIR)/3_scan_swap.odb
place: $(PLACE_DIR)/uist_tmc.odb

# Floorplan: die, SRAM row, taps and pins
$(FLOORPLAN_DIR)/floorplan.stamp: $(LAYOUT_NETLIST) FORCE
	$(PYTHON) scripts/stamp.py $@ $(LAYOUT_NETLIST) flow/common.tcl flow/floorplan.tcl $(KIT_FILES) \
	    $(PNR_HOOKS) $(PNR_STAMP_FILES) --text "$(PNR_VERSION)" $(PNR_STAMP_TEXT) --text "threads $(PNR_THREADS)"

$(FLOORPLAN_DIR)/1_floorplan.odb: $(FLOORPLAN_DIR)/floorplan.stamp
	$(call run_stage,flow/floorplan.tcl,,$(FLOORPLAN_DIR)/floorplan.log)
	grep '^FLOORPLAN' $(FLOORPLAN_DIR)/floorplan.log

# Power grid
$(FLOORPLAN_DIR)/pdn.stamp: $(FLOORPLAN_DIR)/1_floorplan.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(FLOORPLAN_DIR)/1_floorplan.odb flow/common.tcl flow/pdn.tcl \
	    $(PNR_HOOKS) $(PNR_STAMP_FILES) --text "$(PNR_VERSION)" $(PNR_STAMP_TEXT)

$(FLOORPLAN_DIR)/2_pdn.odb: $(FLOORPLAN_DIR)/pdn.stamp
	$(call run_stage,flow/pdn.tcl,,$(FLOORPLAN_DIR)/pdn.log)

# Scan swap
$(FLOORPLAN_DIR)/scan_swap.stamp: $(FLOORPLAN_DIR)/2_pdn.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(FLOORPLAN_DIR)/2_pdn.odb flow/common.tcl flow/scan_swap.tcl \
	    $(PNR_HOOKS) $(PNR_STAMP_FILES) --text "$(PNR_VERSION)" $(PNR_STAMP_TEXT)

$(FLOORPLAN_DIR)/3_scan_swap.odb: $(FLOORPLAN_DIR)/scan_swap.stamp
	$(call run_stage,flow/scan_swap.tcl,,$(FLOORPLAN_DIR)/scan_swap.log)
	cat $(FLOORPLAN_DIR)/reports/scan_swap.rpt

# Placement, scan stitch, repair and reports
$(PLACE_DIR)/place.stamp: $(FLOORPLAN_DIR)/3_scan_swap.odb FORCE
	$(PYTHON) scripts/stamp.py $@ $(FLOORPLAN_DIR)/3_scan_swap.odb flow/common.tcl flow/place.tcl flow/scan_stitch.tcl \
	    scripts/place_report.tcl $(CONSTRAINTS) \
	    $(PNR_HOOKS) $(PNR_STAMP_FILES) --text "$(PNR_VERSION)" $(PNR_STAMP_TEXT) --text "threads $(PNR_THREADS)" --text "density $(PLACE_DENSITY)" --text "seed $(PLACE_SEED)"

$(PLACE_DIR)/uist_tmc.odb: $(PLACE_DIR)/place.stamp
	$(call run_stage,flow/place.tcl,PLACE_DENSITY=$(PLACE_DENSITY) PLACE_SEED=$(PLACE_SEED),$(PLACE_DIR)/place.log)
	cat $(PLACE_DIR)/reports/place.rpt
	$(call pnr_congestion_summary,$(PLACE_DIR)/place.log)

$(PLACE_DIR)/uist_tmc.def $(PLACE_DIR)/uist_tmc.v: $(PLACE_DIR)/uist_tmc.odb

# Picture of the placed layout
picture: doc/img/placed.png

doc/img/placed.png: $(PLACE_DIR)/uist_tmc.odb scripts/layout_picture.py
	mkdir -p doc/img
	$(PICTURE_PYTHON) scripts/layout_picture.py $(PLACE_DIR)/uist_tmc.def $@
	test $$(stat -c %s $@) -lt 300000
