# Equivalence of two RTL designs (eqcheck): make rtl-equiv RTL_EQUIV_GOLDEN=FILES RTL_EQUIV_CANDIDATE=FILES

RTL_EQUIV_DIR ?= build/rtl_equiv
RTL_EQUIV_GOLDEN ?=
RTL_EQUIV_CANDIDATE ?=
RTL_EQUIV_THREADS ?= 4
# Wall budget of the proof, in seconds
RTL_EQUIV_WALL_S ?= 2400
# equal: pass on a proof alone. different: pass on a difference alone, for a damaged copy.
RTL_EQUIV_EXPECT ?= equal
RTL_EQUIV_LIBS := $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
    SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz,$(EQUIV_NLDM)/asap7sc7p5t_$(group)) $(EQUIV_NLDM)/fakeram7_256x32.lib

# Keys of the job
# A key that eqcheck marks with * (it lets something off) carries a note.
define RTL_EQUIV_JOB_KEYS
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.gates.v', 'in/golden.v.boxes']
verilog_design1_top: 'uist_tmc'
verilog_design2_top: 'uist_tmc'
liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(RTL_EQUIV_LIBS)))]
# * both designs start from a reset of 3 cycles, the specification's shortest, and registers are free
mode: reset
reset: {core_rst_n: 0}
reset_cycles: 3
golden_x: free
clock: ['core_clk']
# * functional mode only. The clock gates' test pins open every gate in shift.
constants: {scan_en: 0}
# * the golden holds word-level cells, so the form of its clock and reset logic is not judged
coarse_cells: true
# The candidate is written in Yosys's one-bit cells.
fine_cells: both
# * a library clock gate may stand for the enable of the flip-flops that it clocks
clock_gates: as_enables
no_guess: true
threads: $(RTL_EQUIV_THREADS)
budget_wall_s: $(RTL_EQUIV_WALL_S)
report_json: 'rtl/report.json'
log_file: 'rtl/eqcheck.log'
trace_vcd: 'rtl/difference.vcd'
endef
export RTL_EQUIV_JOB_KEYS

# Verdict, time and compare points, and whether they are the ones expected
define RTL_EQUIV_SUMMARY
import json, os, sys
path, status, expect = sys.argv[1], int(sys.argv[2]), sys.argv[3]
if not os.path.isfile(path):
    print(f"eqcheck rtl: no report (exit {status})")
    sys.exit(1)
report = json.load(open(path))
points = report["designs"][0]["compare_points"]
comparison = report["comparison"]
print(f"eqcheck rtl: {report['verdict']} (exit {status}) in {report['resources']['wall_s']:.1f} s on "
      f"{report['resources']['hardware_threads']} threads, {points['common']} compare points ({points['top_outputs']} outputs, "
      f"{points['sequential_inputs']} register inputs, {points['other']} box pins)")
for difference in comparison["differences"][:1]:
    print(f"  first difference: {difference['candidate']} in frame {difference['frames']}")
print(f"  {report['claim'] or report['why']}")
if expect == "equal":
    passed = status == 0 and report["exit_code"] == 0 and report["verdict"] == "EQUIVALENT"
else:
    passed = status == 1 and report["exit_code"] == 1 and report["verdict"] == "NOT-EQUIVALENT" and comparison["differences_found"] > 0
sys.exit(0 if passed else 1)
endef
export RTL_EQUIV_SUMMARY

.PHONY: rtl-equiv

# The golden is a reference of word-level cells. eqcheck reads no such cells in a candidate, so the candidate's RTL
# goes in as generic gates from synthesis' first bit stage.
rtl-equiv: $(RTL_EQUIV_GOLDEN) $(RTL_EQUIV_CANDIDATE) tools/rtl_gates.tcl
	$(if $(strip $(RTL_EQUIV_GOLDEN)),,$(error rtl-equiv: RTL_EQUIV_GOLDEN names no file))
	$(if $(strip $(RTL_EQUIV_CANDIDATE)),,$(error rtl-equiv: RTL_EQUIV_CANDIDATE names no file))
	rm -rf $(RTL_EQUIV_DIR)
	mkdir -p $(RTL_EQUIV_DIR)/in $(RTL_EQUIV_DIR)/rtl

# Golden reference and candidate gates
	$(SYNTH) ref --top uist_tmc $(addprefix --lib ,$(RTL_EQUIV_LIBS)) -o $(RTL_EQUIV_DIR)/in/golden.v \
	    --findings $(RTL_EQUIV_DIR)/in/findings.txt $(RTL_EQUIV_GOLDEN) > $(RTL_EQUIV_DIR)/in/golden.log 2>&1 \
	    || { cat $(RTL_EQUIV_DIR)/in/golden.log; exit 1; }
	$(SYNTH) tools/rtl_gates.tcl $(RTL_EQUIV_DIR)/in/candidate.gates.v $(RTL_EQUIV_THREADS) $(RTL_EQUIV_CANDIDATE) \
	    > $(RTL_EQUIV_DIR)/in/candidate.log 2>&1 || { cat $(RTL_EQUIV_DIR)/in/candidate.log; exit 1; }

# The proof, run from the real folder
	printf '%s\n' "$$RTL_EQUIV_JOB_KEYS" > $(RTL_EQUIV_DIR)/rtl/job.yaml
	status=0; (cd "$$(realpath $(RTL_EQUIV_DIR))" && exec timeout --kill-after=30 $$(($(RTL_EQUIV_WALL_S) + 120)) \
	    $(EQUIV) --config rtl/job.yaml > rtl/run.log 2>&1) || status=$$?; \
	grep -h 'Verdict' $(RTL_EQUIV_DIR)/rtl/run.log || tail -5 $(RTL_EQUIV_DIR)/rtl/run.log; \
	$(PYTHON) -c "$$RTL_EQUIV_SUMMARY" $(RTL_EQUIV_DIR)/rtl/report.json $$status $(RTL_EQUIV_EXPECT)
