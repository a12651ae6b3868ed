# ECO 2 on the compact derivative (SWAP_SLOT), function: the patched copy of release 1.3's sources, its design
# file, model, cases, bench runs, function sign-off, own mutants of the new logic and the new cases on a netlist

ECO2 := uist_tmc_compact_eco2
ECO2_BUILD := $(BUILD)/uist_tmc_compact_eco2
ECO2_SOURCE := $(ECO2_BUILD)/source
# Dated only when the copy is redone, for stages that read the copy
ECO2_SOURCE_STAMP := $(ECO2_BUILD)/source.applied
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN := $(ECO2_BUILD)/design.json
ECO2_CONFIG := signoff/$(ECO2).toml
ECO2_BENCH_DIR := $(BUILD)/bench_eco2
ECO2_FUNCTION_DIR := $(BUILD)/signoff/function_compact_eco2
ECO2_FUNCTION_CORES ?= 3
ECO2_MUTANT_JOBS ?= 4
# Cases that the ECO adds; every case of release 1.3's copy must come out of the new generator unchanged
ECO2_NEW_CASES := slot slot_reset slot_traffic
# The new cases on a netlist: NETLIST=... on the command line, else the synthesized netlist of the patched RTL.
# NETLIST alone is not enough, because the layout stages give it a default of their own.
ECO2_GATE_NETLIST ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(ECO2_BUILD)/synth/uist_tmc.v)
ECO2_GATE_RUN = $(PYTHON) tests/eco2/gate_cases.py --design $(ECO2_DESIGN) --cases $(ECO2_NEW_CASES) \
    $(foreach model,$(OWN_MODELS),--model $(ECO2_SOURCE)/$(model)) --cache $(ECO2_BENCH_DIR)/liberty

.PHONY: eco2-source eco2-design eco2-model-test eco2-cases-check eco2-bench eco2-lock-design eco2-function \
    eco2-mutants eco2-mutants-self-test eco2-gate-cases eco2-gate-cases-self-test

eco2-source: $(ECO2_SOURCE_STAMP)
eco2-design: $(ECO2_DESIGN)

# The copy is release 1.3's copy with the ECO's patches on top. It is redone when that copy, a patch or this
# recipe changes in content.
$(ECO2_BUILD)/source.stamp: $(LP_SOURCE_STAMP) FORCE
	@mkdir -p $(ECO2_BUILD)
	@$(PYTHON) scripts/stamp.py $@ $$(cd $(LP_SOURCE) && find . -type f ! -path '*/__pycache__/*' | sort | \
	    sed 's#^\.#$(LP_SOURCE)#') $(ECO2_PATCHES) mk/slot_function.mk

# As for ECO 1, the search for a repository stops at the copy's parent, and a skipped file fails the step.
$(ECO2_SOURCE_STAMP): $(ECO2_BUILD)/source.stamp
	$(if $(ECO2_PATCHES),,$(error no patches in eco/eco2))
	rm -rf $@ $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -a $(LP_SOURCE)/. $(ECO2_SOURCE)
	find $(ECO2_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	ceiling=$$(cd $(ECO2_BUILD) && pwd -P); \
	for patch in $(ECO2_PATCHES); do \
	    (cd $(ECO2_SOURCE) && GIT_CEILING_DIRECTORIES=$$ceiling git apply --verbose $(CURDIR)/$$patch) \
	        > $(ECO2_BUILD)/apply.log 2>&1 || { cat $(ECO2_BUILD)/apply.log; echo "eco2-source: $$patch does not apply"; exit 1; }; \
	    if grep -q '^Skipped' $(ECO2_BUILD)/apply.log; then cat $(ECO2_BUILD)/apply.log; echo "eco2-source: $$patch skipped a file"; exit 1; fi; \
	    echo "eco2-source: applied $$patch"; \
	done
	touch $@

# The copy's design file with its paths moved from release 1.1's copy, which it names as release 1.3's does
$(ECO2_BUILD)/design.stamp: $(ECO2_SOURCE_STAMP) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_SOURCE)/design.json scripts/lp_design.py

$(ECO2_DESIGN): $(ECO2_BUILD)/design.stamp
	$(PYTHON) scripts/lp_design.py $(ECO2_SOURCE)/design.json $@ --from $(ECO1_SOURCE)/ --to $(ECO2_SOURCE)/

eco2-model-test: eco2-source
	cd $(ECO2_SOURCE) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest discover -s model -v

# The copy's generator must rewrite the copy's cases exactly, every case of release 1.3's copy as it is there,
# and nothing beyond those and the new ones
eco2-cases-check: eco2-source
	@fresh=$$(mktemp -d); status=0; \
	if ! PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(ECO2_SOURCE)/model/gen_cases.py --out $$fresh/cases; then \
	    status=1; echo "eco2-cases-check: FAIL, the copy's generator failed"; \
	elif ! diff -r $(ECO2_SOURCE)/tests/cases $$fresh/cases > $$fresh/diff.txt; then \
	    status=1; head -n 20 $$fresh/diff.txt; echo "eco2-cases-check: FAIL, $(ECO2_SOURCE)/tests/cases differs from its generator"; \
	else \
	    released=$$(cd $(LP_SOURCE)/tests/cases && ls); \
	    for file in $$released; do \
	        cmp $(LP_SOURCE)/tests/cases/$$file $$fresh/cases/$$file || status=1; \
	    done; \
	    expected=$$( { echo "$$released"; for name in $(ECO2_NEW_CASES); do echo $$name.exp; echo $$name.stim; done; } | sort); \
	    if [ "$$(cd $$fresh/cases && ls | sort)" != "$$expected" ]; then \
	        status=1; echo "eco2-cases-check: FAIL, the generator writes other cases than release 1.3's and $(ECO2_NEW_CASES)"; \
	    fi; \
	    if [ $$status -eq 0 ]; then \
	        echo "eco2-cases-check: $(ECO2_SOURCE)/tests/cases matches its generator; its $$(echo $$released | wc -w) files of" \
	            "release 1.3's cases equal $(LP_SOURCE)/tests/cases; new: $(ECO2_NEW_CASES)"; \
	    else \
	        echo "eco2-cases-check: FAIL, a case of release 1.3 differs or the case list is wrong"; \
	    fi; \
	fi; \
	rm -rf $$fresh; exit $$status

# Every run of the copy's design file, then every run of release 1.3's that the file does not hold as it
# stands, on the copy's file list with the pass rule of make bench
eco2-bench: eco2-design
	rm -rf $(ECO2_BENCH_DIR)/runs
	mkdir -p $(ECO2_BENCH_DIR)/runs
	sed -e 's#^\(rtl\|tb\)/#$(ECO2_SOURCE)/\1/#' $(ECO2_SOURCE)/tb/uist_tmc_tb.f > $(ECO2_BENCH_DIR)/uist_tmc_tb.f
	! grep -v -e '^//' -e '^$(ECO2_SOURCE)/' $(ECO2_BENCH_DIR)/uist_tmc_tb.f
	$(PYTHON) -c 'import json, sys; runs = [json.load(open(path))["bench"]["plusargs"] for path in sys.argv[1:]]; \
	    print("\n".join(runs[0] + [run for run in runs[1] if run not in runs[0]]))' \
	    $(ECO2_DESIGN) $(LP_SOURCE)/design.json > $(ECO2_BENCH_DIR)/runs.txt
	@period=$$($(PYTHON) -c 'import json; print(json.load(open("$(ECO2_DESIGN)"))["clocks"][0]["period_ns"])'); \
	failed=0; count=0; \
	while IFS= read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    log=$(ECO2_BENCH_DIR)/runs/$$name.log; \
	    timeout $(BENCH_RUN_SECONDS) $(call sim_bench,$(ECO2_BENCH_DIR)/uist_tmc_tb.f,uist_tmc_tb,$(BENCH_THREADS),$(ECO2_BENCH_DIR)/cache) \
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
	done < $(ECO2_BENCH_DIR)/runs.txt; \
	echo "eco2-bench: $$((count - failed)) of $$count runs pass"; \
	[ $$failed -eq 0 ]

eco2-lock-design: eco2-design
	signoff run $(ECO2_CONFIG) --only lock,design --out $(BUILD)/signoff/$(ECO2)_lock_design

# signoff's function checks on the copy; a run limited by --only ends in SIGNOFF PARTIAL when all it ran passed
eco2-function: eco2-design
	rm -rf $(ECO2_FUNCTION_DIR)
	mkdir -p $(dir $(ECO2_FUNCTION_DIR))
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(ECO2_FUNCTION_CORES) \
	    --out $(ECO2_FUNCTION_DIR) > $(ECO2_FUNCTION_DIR).log 2>&1 || { cat $(ECO2_FUNCTION_DIR).log; exit 1; }
	cat $(ECO2_FUNCTION_DIR).log
	tail -n 1 $(ECO2_FUNCTION_DIR).log | grep -q '^SIGNOFF PARTIAL'

# Mutants of the new lines of tmc_ingress.sv and uist_tmc.sv on the copy's bench runs
eco2-mutants: eco2-design
	$(PYTHON) scripts/own/slot_mutants.py --source $(ECO2_SOURCE) --design $(ECO2_DESIGN) \
	    --work $(ECO2_BENCH_DIR)/slot_mutants --jobs $(ECO2_MUTANT_JOBS)

# A mutant list with an edit that changes nothing must fail the script
eco2-mutants-self-test: eco2-design
	$(PYTHON) scripts/own/slot_mutants.py --source $(ECO2_SOURCE) --design $(ECO2_DESIGN) \
	    --work $(ECO2_BENCH_DIR)/slot_mutants_self_test --jobs $(ECO2_MUTANT_JOBS) --self-test

# The netlist is read as it stands and never rebuilt from here
eco2-gate-cases: eco2-design
	$(ECO2_GATE_RUN) --netlist $(ECO2_GATE_NETLIST) --work $(ECO2_BENCH_DIR)/gate

eco2-gate-cases-self-test: eco2-design
	$(ECO2_GATE_RUN) --netlist $(ECO2_GATE_NETLIST) --work $(ECO2_BENCH_DIR)/gate_self_test --self-test
