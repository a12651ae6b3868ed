# Uist-TMC synthesis, early constraint check and netlist equivalence: make -f mk/synth.mk synth|early|eqcheck

PYTHON ?= python3
SYNTH_THREADS ?= 8
EARLY_THREADS ?= 4
EQCHECK_THREADS ?= 8
EQCHECK_WALL_S ?= 5400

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

.PHONY: synth early eqcheck FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/uist_tmc.v

# Stamp of every input of synthesis
$(SYNTH_DIR)/inputs.stamp: FORCE
	$(PYTHON) scripts/stamp.py $@ design.json $(SYNTH_RTL) $(SYNTH_CONSTRAINTS) flow/synth.tcl $(SYNTH_SIGNOFF_HELPER) $(SYNTH_KIT) \
	    --text "$$(gatesyn --version)" --text "threads $(SYNTH_THREADS)"

# Netlist
# gatesyn only warns of a constraint that it could not apply (SDC-002); here that fails the stage.
$(SYNTH_DIR)/uist_tmc.v: $(SYNTH_DIR)/inputs.stamp
	rm -rf $(SYNTH_DIR)/stages
	gatesyn --run-record $(SYNTH_DIR)/run.json flow/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_SIGNOFF_HELPER) $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	! grep 'SDC-0' $(SYNTH_DIR)/synth.log
	grep -E 'FLOW-04[012]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/reports/cell_count.txt

# Early constraint check: lock, sdc, constrained and exceptions in both modes
early: $(EARLY_INPUT)
	signoff run signoff/uist_tmc.toml --early $(EARLY_INPUT) --out $(EARLY_DIR) -j $(EARLY_THREADS)

# Equivalence of the netlist with the RTL
# eqcheck refuses paths through links and inputs in its working folder: it runs in the real synthesis
# folder, with the reference and a copy of the netlist one folder below.
EQCHECK_DIR := $(SYNTH_DIR)/eqcheck
EQCHECK_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIB)
eqcheck_comma := ,

eqcheck: $(EQCHECK_DIR)/passed

$(EQCHECK_DIR)/passed: $(SYNTH_DIR)/uist_tmc.v
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)
	gatesyn ref --top uist_tmc $(addprefix --lib ,$(EQCHECK_LIBS)) -o $(EQCHECK_DIR)/reference.v \
	    --findings $(EQCHECK_DIR)/findings.txt $(SYNTH_RTL)
	cp $(SYNTH_DIR)/uist_tmc.v $(EQCHECK_DIR)/uist_tmc.v
	{ echo "input_paths:"; \
	  echo "  - ['eqcheck/reference.v', 'eqcheck/reference.v.boxes']"; \
	  echo "  - ['eqcheck/uist_tmc.v', 'eqcheck/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'uist_tmc'"; \
	  echo "verilog_design2_top: 'uist_tmc'"; \
	  echo "liberty_files: [$(subst $() ,$(eqcheck_comma) ,$(EQCHECK_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'eqcheck/report.json'"; \
	  echo "log_file: 'eqcheck/eqcheck.log'"; } > $(EQCHECK_DIR)/job.yaml
	cd $(realpath $(SYNTH_DIR)) && eqcheck --config eqcheck/job.yaml
	touch $@
