# Equivalence of the placed netlist with the RTL (eqcheck): make eqcheck

PYTHON ?= python3
PLACE_DIR ?= build/uist_tmc/place
# The last netlist of the proof and the design whose RTL is the reference
EQUIV_NETLIST ?= $(PLACE_DIR)/uist_tmc.v
EQUIV_DESIGN ?= design.json
EQUIV_SYNTH_DIR ?= build/uist_tmc/synth
EQUIV_DIR ?= build/uist_tmc/equiv
EQUIV_THREADS ?= 4
# Wall budget of each of the two proofs, in seconds. Each took under 12 s on the 53% trial.
EQUIV_WALL_S ?= 300

EQUIV_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(EQUIV_DESIGN)"))["files"]))')
EQUIV_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# SRAM master of the level
EQUIV_SRAM ?= fakeram7_256x32
# Threshold flavours whose Liberty the proofs read; a speed grade with SLVT cells names all three
EQUIV_FLAVOURS ?= LVT RVT
EQUIV_LIBS := $(foreach vt,$(EQUIV_FLAVOURS),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(EQUIV_NLDM)/asap7sc7p5t_$(group))) \
    $(EQUIV_NLDM)/$(EQUIV_SRAM).lib
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

# Keys of both jobs
# A key that eqcheck marks with * (it lets something off) carries a note in the job file.
define EQUIV_JOB_KEYS
verilog_design1_top: 'uist_tmc'
verilog_design2_top: 'uist_tmc'
liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBS)))]
# * every power-up of the second design acts as some power-up of the first (registers free)
mode: replace
golden_x: free
clock: ['core_clk']
# * functional mode only. Shift is covered by the scan-chain and flush checks.
constants: {scan_en: 0}
# Stop rather than drop or guess anything (a cell that no Liberty file has, a default)
no_guess: true
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
endef
export EQUIV_JOB_KEYS

# Verdict, time and compare points of one proof, from its report
define EQUIV_SUMMARY
import json, sys
path, status, name = sys.argv[1], int(sys.argv[2]), sys.argv[3]
report = json.load(open(path))
points = report["designs"][0]["compare_points"]
resources = report["resources"]
print(f"eqcheck {name}: {report['verdict']} (exit {status}) in {resources['wall_s']:.1f} s on {resources['hardware_threads']} threads, "
      f"{points['common']} compare points ({points['top_outputs']} outputs, {points['sequential_inputs']} register inputs, {points['other']} box pins)")
print(f"  hints: {report['hints'] or 'none'}")
print(f"  {report['claim'] or report['why']}")
sys.exit(0 if status == 0 and report["exit_code"] == 0 and report["verdict"] == "EQUIVALENT" else 1)
endef
export EQUIV_SUMMARY

# $(call equiv_proof,NAME): runs the job NAME/job.yaml from the real folder (eqcheck refuses paths through
# links) and fails on any exit but 0. The outer time-out only catches a checker that overruns its own budget.
define equiv_proof
	status=0; (cd "$$(realpath $(EQUIV_DIR))" && exec timeout --kill-after=30 $$(($(EQUIV_WALL_S) + 120)) \
	    $(EQUIV) --config $(1)/job.yaml > $(1)/run.log 2>&1) || status=$$?; \
	grep -h 'Verdict' $(EQUIV_DIR)/$(1)/run.log || tail -5 $(EQUIV_DIR)/$(1)/run.log; \
	$(PYTHON) -c "$$EQUIV_SUMMARY" $(EQUIV_DIR)/$(1)/report.json $$status $(1) && test $$status -eq 0
endef

.PHONY: eqcheck equiv
equiv: eqcheck

# The proof is a chain of two jobs: the RTL against the synthesized netlist, guided by the synthesis stages,
# then the synthesized netlist against the placed one. A direct job has no stage for the logic that repair
# remaps. On the 53% trial it left the clock pins of u_ram_a00, a01, b00 and b01 undecided under the control
# rule, since repair had rebuilt their gate enables, and it had no answer after 21 minutes.
eqcheck: $(EQUIV_NETLIST) $(EQUIV_SYNTH_DIR)/uist_tmc.v $(EQUIV_SYNTH_DIR)/stages $(EQUIV_RTL) \
    tools/equiv.mk tools/strip_scan_ports.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth $(EQUIV_DIR)/place
	cp -r $(EQUIV_SYNTH_DIR)/stages $(EQUIV_DIR)/stages

# Reference and netlists without scan_out
# scan_in stays on both sides: the RTL leaves it unread, and with scan_en at 0 it reaches no flop. Taps and
# fillers have no Liberty entry and no logic.
	$(SYNTH) ref --top uist_tmc $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt $(EQUIV_RTL) > $(EQUIV_DIR)/in/reference.log 2>&1 \
	    || { cat $(EQUIV_DIR)/in/reference.log; exit 1; }
	$(PYTHON) tools/strip_scan_ports.py $(EQUIV_SYNTH_DIR)/uist_tmc.v $(EQUIV_DIR)/in/synth.v --top uist_tmc --port scan_out
	$(PYTHON) tools/strip_scan_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/placed.v --top uist_tmc --port scan_out \
	    --drop-cell 'TAPCELL_*' --drop-cell 'FILLER*' --drop-cell 'DECAP*'

# RTL against the synthesized netlist
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/reference.v.boxes']"; \
	  printf '%s\n' "$$EQUIV_JOB_KEYS"; \
	  echo "# * the reference holds word-level cells, so the form of its clock and reset logic is not judged"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['stages']"; \
	  echo "report_json: 'synth/report.json'"; \
	  echo "log_file: 'synth/eqcheck.log'"; } > $(EQUIV_DIR)/synth/job.yaml
	$(call equiv_proof,synth)

# Synthesized against the placed netlist
	{ echo "input_paths: [in/synth.v, in/placed.v]"; \
	  printf '%s\n' "$$EQUIV_JOB_KEYS"; \
	  echo "report_json: 'place/report.json'"; \
	  echo "log_file: 'place/eqcheck.log'"; } > $(EQUIV_DIR)/place/job.yaml
	$(call equiv_proof,place)
