# Tools of the flow: commands, options and the checks of their logs. The make files under mk/ name the steps,
# and reach the tools only through these variables and macros.

# Synthesis
SYNTH := gatesyn
SYNTH_VERSION := $(shell gatesyn --version)
SYNTH_SCRIPT := tools/synth.tcl

# $(call synth_run,OUT_DIR,THREADS,SIGNOFF_HELPER,RTL_FILES): the netlist OUT_DIR/uist_tmc.v and its stages folder.
# gatesyn only warns of a constraint that it could not apply (SDC-002); here that fails the stage. FLOW-040 to
# FLOW-042 report the clock it met or relaxed, and must be in the log.
define synth_run
	rm -rf $(1)/stages
	$(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	! grep 'SDC-0' $(1)/synth.log
	grep -E 'FLOW-04[012]' $(1)/synth.log
endef

# Place and route
# Each stage is one Tcl script; the flow reaches laypnr's own commands through the hooks.
PNR := laypnr -exit
PNR_VERSION := $(shell laypnr --version)
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS
# An ECO on a routed database times without the flow's aim at sign-off
PNR_ECO_HOOKS := tools/pnr_eco_hooks.tcl
export PNR_ECO_HOOKS
# The margin reading of the 1.2288 GHz grade
PNR_GRADE_HOOKS := tools/pnr_grade_hooks.tcl
export PNR_GRADE_HOOKS
# The low-power revision's aim
PNR_LP_HOOKS := tools/pnr_lp_hooks.tcl
# ECO 2: layers of the changed nets
PNR_ECO2_HOOKS := tools/pnr_eco2_hooks.tcl
export PNR_ECO2_HOOKS
# The parity derivative's power recovery on the routed database
PNR_RECOVER_HOOKS := tools/pnr_recover_hooks.tcl
export PNR_RECOVER_HOOKS

# Global-route summaries of a stage's log: the congestion table (GRT-0096), the tightest area (GRT-9011) and the
# overflow left after each pass (GRT-9038)
define pnr_congestion_summary
	grep -A12 'GRT-0096' $(1)
	grep 'GRT-9011' $(1)
endef

define pnr_route_summary
	grep 'GRT-9038' $(1)
endef

# Simulation
SIM := poppy sim
SIM_VERSION := $(shell poppy --version)

# $(call sim_bench,FILE_LIST,TOP,THREADS,CACHE): a four-state run of the bench; the run's plusargs follow.
sim_bench = $(SIM) -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 --threads $(3) --build-threads $(3) --cache $(4)

# Equivalence
EQUIV := eqcheck
EQUIV_VERSION := $(shell eqcheck --version)
include tools/equiv.mk
include tools/rtl_equiv.mk

# Every tool that the flow runs, and the versions that the stamps record
.PHONY: tools-check
tools-check:
	for tool in gatesyn laypnr poppy eqcheck signoff verilator klayout openroad; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "$(SYNTH_VERSION)"; echo "$(PNR_VERSION)"; echo "$(SIM_VERSION)"; echo "$(EQUIV_VERSION)"
