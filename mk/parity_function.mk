# The parity derivative (uist_tmc_parity), function: the patched copy of release 1.5's sources, its design file,
# model, cases, bench runs, function sign-off, own mutants of the parity logic and the new cases on a netlist

PARITY := uist_tmc_parity
PARITY_BUILD := $(BUILD)/uist_tmc_parity
PARITY_SOURCE := $(PARITY_BUILD)/source
# Dated only when the copy is redone, for stages that read the copy
PARITY_SOURCE_STAMP := $(PARITY_BUILD)/source.applied
PARITY_PATCHES := $(sort $(wildcard eco/parity/*.patch))
PARITY_DESIGN := $(PARITY_BUILD)/design.json
PARITY_CONFIG := signoff/$(PARITY).toml
PARITY_BENCH_DIR := $(BUILD)/bench_parity
PARITY_FUNCTION_DIR := $(BUILD)/signoff/function_parity
PARITY_FUNCTION_CORES ?= 3
PARITY_MUTANT_JOBS ?= 2
# Release 1.5's copy, which this file is read ahead of, so its names are spelled out here
PARITY_BASE := $(BUILD)/uist_tmc_compact_eco2
PARITY_BASE_SOURCE := $(PARITY_BASE)/source
# The copy's design file names release 1.1's copy, as release 1.5's does
PARITY_DESIGN_FROM := $(BUILD)/uist_tmc_eco1/source
# Cases that the derivative adds; every case of release 1.5's copy must come out of the new generator unchanged
PARITY_NEW_CASES := parity parity_swap parity_reset parity_held parity_swaps
PARITY_MODELS := tb/fakeram7_256x34.sv tb/models/ICGx2_ASAP7_75t_L.sv
# The new cases on a netlist: NETLIST=... on the command line, else the synthesized netlist of the patched RTL.
# NETLIST alone is not enough, because the layout stages give it a default of their own.
PARITY_GATE_NETLIST ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(PARITY_BUILD)/synth/uist_tmc.v)
PARITY_GATE_RUN = $(PYTHON) tests/parity/gate_cases.py --design $(PARITY_DESIGN) --cases $(PARITY_NEW_CASES) \
    $(foreach model,$(PARITY_MODELS),--model $(PARITY_SOURCE)/$(model)) --cache $(PARITY_BENCH_DIR)/liberty

.PHONY: parity-source parity-design parity-model-test parity-cases-check parity-bench parity-lock-design \
    parity-function parity-mutants parity-mutants-self-test parity-gate-cases parity-gate-cases-self-test

parity-source: $(PARITY_SOURCE_STAMP)
parity-design: $(PARITY_DESIGN)

# The copy is release 1.5's copy with the derivative's patches on top. It is redone when that copy, a patch or
# this recipe changes in content.
$(PARITY_BUILD)/source.stamp: $(BUILD)/uist_tmc_compact_eco2/source.applied FORCE
	@mkdir -p $(PARITY_BUILD)
	@$(PYTHON) scripts/stamp.py $@ $$(cd $(PARITY_BASE_SOURCE) && find . -type f ! -path '*/__pycache__/*' | sort | \
	    sed 's#^\.#$(PARITY_BASE_SOURCE)#') $(PARITY_PATCHES) mk/parity_function.mk

# As for ECO 1, the search for a repository stops at the copy's parent, and a skipped file fails the step.
$(PARITY_SOURCE_STAMP): $(PARITY_BUILD)/source.stamp
	$(if $(PARITY_PATCHES),,$(error no patches in eco/parity))
	rm -rf $@ $(PARITY_SOURCE)
	mkdir -p $(PARITY_SOURCE)
	cp -a $(PARITY_BASE_SOURCE)/. $(PARITY_SOURCE)
	find $(PARITY_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	ceiling=$$(cd $(PARITY_BUILD) && pwd -P); \
	for patch in $(PARITY_PATCHES); do \
	    (cd $(PARITY_SOURCE) && GIT_CEILING_DIRECTORIES=$$ceiling git apply --verbose $(CURDIR)/$$patch) \
	        > $(PARITY_BUILD)/apply.log 2>&1 || { cat $(PARITY_BUILD)/apply.log; echo "parity-source: $$patch does not apply"; exit 1; }; \
	    if grep -q '^Skipped' $(PARITY_BUILD)/apply.log; then cat $(PARITY_BUILD)/apply.log; echo "parity-source: $$patch skipped a file"; exit 1; fi; \
	    echo "parity-source: applied $$patch"; \
	done
	touch $@

# The copy's design file with its paths moved from release 1.1's copy, which it names as release 1.5's does
$(PARITY_BUILD)/design.stamp: $(PARITY_SOURCE_STAMP) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(PARITY_SOURCE)/design.json scripts/lp_design.py

$(PARITY_DESIGN): $(PARITY_BUILD)/design.stamp
	$(PYTHON) scripts/lp_design.py $(PARITY_SOURCE)/design.json $@ --from $(PARITY_DESIGN_FROM)/ --to $(PARITY_SOURCE)/

parity-model-test: parity-source
	cd $(PARITY_SOURCE) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest discover -s model -v

# The copy's generator must rewrite the copy's cases exactly, every case of release 1.5's copy as it is there,
# and nothing beyond those and the new ones
parity-cases-check: parity-source
	@fresh=$$(mktemp -d); status=0; \
	if ! PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(PARITY_SOURCE)/model/gen_cases.py --out $$fresh/cases; then \
	    status=1; echo "parity-cases-check: FAIL, the copy's generator failed"; \
	elif ! diff -r $(PARITY_SOURCE)/tests/cases $$fresh/cases > $$fresh/diff.txt; then \
	    status=1; head -n 20 $$fresh/diff.txt; echo "parity-cases-check: FAIL, $(PARITY_SOURCE)/tests/cases differs from its generator"; \
	else \
	    released=$$(cd $(PARITY_BASE_SOURCE)/tests/cases && ls); \
	    for file in $$released; do \
	        cmp $(PARITY_BASE_SOURCE)/tests/cases/$$file $$fresh/cases/$$file || status=1; \
	    done; \
	    expected=$$( { echo "$$released"; for name in $(PARITY_NEW_CASES); do echo $$name.exp; echo $$name.stim; done; } | sort); \
	    if [ "$$(cd $$fresh/cases && ls | sort)" != "$$expected" ]; then \
	        status=1; echo "parity-cases-check: FAIL, the generator writes other cases than release 1.5's and $(PARITY_NEW_CASES)"; \
	    fi; \
	    if [ $$status -eq 0 ]; then \
	        echo "parity-cases-check: $(PARITY_SOURCE)/tests/cases matches its generator; its $$(echo $$released | wc -w) files of" \
	            "release 1.5's cases equal $(PARITY_BASE_SOURCE)/tests/cases; new: $(PARITY_NEW_CASES)"; \
	    else \
	        echo "parity-cases-check: FAIL, a case of release 1.5 differs or the case list is wrong"; \
	    fi; \
	fi; \
	rm -rf $$fresh; exit $$status

# Every run of the copy's design file, then every run of release 1.5's that the file does not hold as it
# stands, on the copy's file list with the pass rule of make bench
parity-bench: parity-design
	rm -rf $(PARITY_BENCH_DIR)/runs
	mkdir -p $(PARITY_BENCH_DIR)/runs
	sed -e 's#^\(rtl\|tb\)/#$(PARITY_SOURCE)/\1/#' $(PARITY_SOURCE)/tb/uist_tmc_tb.f > $(PARITY_BENCH_DIR)/uist_tmc_tb.f
	! grep -v -e '^//' -e '^$(PARITY_SOURCE)/' $(PARITY_BENCH_DIR)/uist_tmc_tb.f
	$(PYTHON) -c 'import json, sys; runs = [json.load(open(path))["bench"]["plusargs"] for path in sys.argv[1:]]; \
	    print("\n".join(runs[0] + [run for run in runs[1] if run not in runs[0]]))' \
	    $(PARITY_DESIGN) $(PARITY_BASE)/design.json > $(PARITY_BENCH_DIR)/runs.txt
	@period=$$($(PYTHON) -c 'import json; print(json.load(open("$(PARITY_DESIGN)"))["clocks"][0]["period_ns"])'); \
	failed=0; count=0; \
	while IFS= read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    log=$(PARITY_BENCH_DIR)/runs/$$name.log; \
	    timeout $(BENCH_RUN_SECONDS) $(call sim_bench,$(PARITY_BENCH_DIR)/uist_tmc_tb.f,uist_tmc_tb,$(BENCH_THREADS),$(PARITY_BENCH_DIR)/cache) \
	        $$plusargs +period_ns=$$period > $$log 2>&1 < /dev/null; \
	    status=$$?; \
	    last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	    count=$$((count + 1)); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS $$name"; \
	    else \
	        echo "FAIL $$name (exit $$status): $$last"; \
	        grep -m 1 'BENCH ERROR' $$log; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(PARITY_BENCH_DIR)/runs.txt; \
	echo "parity-bench: $$((count - failed)) of $$count runs pass"; \
	[ $$failed -eq 0 ]

parity-lock-design: parity-design
	signoff run $(PARITY_CONFIG) --only lock,design --out $(BUILD)/signoff/$(PARITY)_lock_design

# signoff's function checks on the copy; a run limited by --only ends in SIGNOFF PARTIAL when all it ran passed
parity-function: parity-design
	rm -rf $(PARITY_FUNCTION_DIR)
	mkdir -p $(dir $(PARITY_FUNCTION_DIR))
	signoff run $(PARITY_CONFIG) --only lock,design,bench,coverage,mutants -j $(PARITY_FUNCTION_CORES) \
	    --out $(PARITY_FUNCTION_DIR) > $(PARITY_FUNCTION_DIR).log 2>&1 || { cat $(PARITY_FUNCTION_DIR).log; exit 1; }
	cat $(PARITY_FUNCTION_DIR).log
	tail -n 1 $(PARITY_FUNCTION_DIR).log | grep -q '^SIGNOFF PARTIAL'

# Mutants of the parity lines of tmc_lut.sv and uist_tmc.sv on the copy's parity runs
parity-mutants: parity-design
	$(PYTHON) scripts/own/parity_mutants.py --source $(PARITY_SOURCE) --design $(PARITY_DESIGN) \
	    --work $(PARITY_BENCH_DIR)/parity_mutants --jobs $(PARITY_MUTANT_JOBS)

# A mutant list with an edit that changes nothing must fail the script
parity-mutants-self-test: parity-design
	$(PYTHON) scripts/own/parity_mutants.py --source $(PARITY_SOURCE) --design $(PARITY_DESIGN) \
	    --work $(PARITY_BENCH_DIR)/parity_mutants_self_test --jobs $(PARITY_MUTANT_JOBS) --self-test

# The netlist is read as it stands and never rebuilt from here
parity-gate-cases: parity-design
	$(PARITY_GATE_RUN) --netlist $(PARITY_GATE_NETLIST) --work $(PARITY_BENCH_DIR)/gate

parity-gate-cases-self-test: parity-design
	$(PARITY_GATE_RUN) --netlist $(PARITY_GATE_NETLIST) --work $(PARITY_BENCH_DIR)/gate_self_test --self-test
