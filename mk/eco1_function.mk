# ECO 1, function: the patched copy of the sources, its model, cases, bench runs and function sign-off

ECO1_COPY_ROOT := build/uist_tmc_eco1
ECO1_SOURCE := $(ECO1_COPY_ROOT)/source
# Dated only when the copy is redone, for stages that read the copy
ECO1_SOURCE_STAMP := $(ECO1_COPY_ROOT)/source.applied
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := design.json $(shell find rtl tb model tests doc -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | sort)
ECO1_BENCH_DIR := build/bench_eco1
ECO1_FUNCTION_DIR := build/signoff/function_eco1
ECO1_FUNCTION_CORES ?= 6
ECO1_CLEAR_MUTANT_TESTS ?= frequent_writes,write_rule,swap,config
ECO1_CLEAR_MUTANT_JOBS ?= 4
# The release's cases that the ECO leaves as they are
ECO1_UNCHANGED_CASES := traffic swap tdd config edges reset inflight periodic

.PHONY: eco1-source eco1-model-test eco1-cases-check eco1-bench eco1-function eco1-clear-mutants

eco1-source: $(ECO1_SOURCE_STAMP)

# The copy is redone when a patch, a copied file or this recipe changes in content
$(ECO1_COPY_ROOT)/source.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO1_COPIED) $(ECO1_PATCHES) mk/eco1_function.mk

# Inside a repository, git apply skips paths outside the working folder and still exits 0. A
# build folder in a clone lies inside one, so the search for a repository is stopped at the copy's
# parent, and a skipped file fails the step.
$(ECO1_SOURCE_STAMP): $(ECO1_COPY_ROOT)/source.stamp
	$(if $(ECO1_PATCHES),,$(error no patches in eco/eco1))
	rm -rf $@ $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	@cp --parents $(ECO1_COPIED) $(ECO1_SOURCE)
	ceiling=$$(cd $(ECO1_COPY_ROOT) && pwd -P); \
	for patch in $(ECO1_PATCHES); do \
	    (cd $(ECO1_SOURCE) && GIT_CEILING_DIRECTORIES=$$ceiling git apply --verbose $(CURDIR)/$$patch) \
	        > $(ECO1_COPY_ROOT)/apply.log 2>&1 || { cat $(ECO1_COPY_ROOT)/apply.log; echo "eco1-source: $$patch does not apply"; exit 1; }; \
	    if grep -q '^Skipped' $(ECO1_COPY_ROOT)/apply.log; then cat $(ECO1_COPY_ROOT)/apply.log; echo "eco1-source: $$patch skipped a file"; exit 1; fi; \
	    echo "eco1-source: applied $$patch"; \
	done
	touch $@

eco1-model-test: eco1-source
	cd $(ECO1_SOURCE) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest discover -s model -v

# The copy's generator must rewrite the copy's cases exactly, and the unchanged ones as the release has them
eco1-cases-check: eco1-source
	@fresh=$$(mktemp -d); status=0; \
	if ! PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(ECO1_SOURCE)/model/gen_cases.py --out $$fresh/cases; then \
	    status=1; echo "eco1-cases-check: FAIL, the copy's generator failed"; \
	elif ! diff -r $(ECO1_SOURCE)/tests/cases $$fresh/cases > $$fresh/diff.txt; then \
	    status=1; head -n 20 $$fresh/diff.txt; echo "eco1-cases-check: FAIL, $(ECO1_SOURCE)/tests/cases differs from its generator"; \
	else \
	    for name in $(ECO1_UNCHANGED_CASES); do \
	        for suffix in stim exp; do \
	            cmp tests/cases/$$name.$$suffix $$fresh/cases/$$name.$$suffix || status=1; \
	        done; \
	    done; \
	    if [ $$status -eq 0 ]; then \
	        echo "eco1-cases-check: $(ECO1_SOURCE)/tests/cases matches its generator; $(ECO1_UNCHANGED_CASES) equal tests/cases"; \
	    else \
	        echo "eco1-cases-check: FAIL, a case that the ECO leaves differs from tests/cases"; \
	    fi; \
	fi; \
	rm -rf $$fresh; exit $$status

# Every run of the copy's design.json, on the copy's file list, with the pass rule of make bench
eco1-bench: eco1-source
	rm -rf $(ECO1_BENCH_DIR)/runs
	mkdir -p $(ECO1_BENCH_DIR)/runs
	sed -e 's#^\(rtl\|tb\)/#$(ECO1_SOURCE)/\1/#' $(ECO1_SOURCE)/tb/uist_tmc_tb.f > $(ECO1_BENCH_DIR)/uist_tmc_tb.f
	! grep -v -e '^//' -e '^$(ECO1_SOURCE)/' $(ECO1_BENCH_DIR)/uist_tmc_tb.f
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(ECO1_SOURCE)/design.json"))["bench"]["plusargs"]))' > $(ECO1_BENCH_DIR)/runs.txt
	@period=$$($(PYTHON) -c 'import json; print(json.load(open("$(ECO1_SOURCE)/design.json"))["clocks"][0]["period_ns"])'); \
	failed=0; \
	while IFS= read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    log=$(ECO1_BENCH_DIR)/runs/$$name.log; \
	    timeout $(BENCH_RUN_SECONDS) $(call sim_bench,$(ECO1_BENCH_DIR)/uist_tmc_tb.f,uist_tmc_tb,$(BENCH_THREADS),$(ECO1_BENCH_DIR)/cache) \
	        $$plusargs +period_ns=$$period > $$log 2>&1 < /dev/null; \
	    status=$$?; \
	    last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS $$name"; \
	    else \
	        echo "FAIL $$name (exit $$status): $$last"; \
	        grep -m 1 'BENCH ERROR' $$log; \
	        failed=1; \
	    fi; \
	done < $(ECO1_BENCH_DIR)/runs.txt; \
	exit $$failed

# signoff's function checks on the copy; a run limited by --only ends in SIGNOFF PARTIAL when all it ran passed
eco1-function: eco1-source
	rm -rf $(ECO1_FUNCTION_DIR)
	mkdir -p $(dir $(ECO1_FUNCTION_DIR))
	signoff run signoff/uist_tmc_eco1.toml --only lock,design,bench,coverage,mutants -j $(ECO1_FUNCTION_CORES) \
	    --out $(ECO1_FUNCTION_DIR) > $(ECO1_FUNCTION_DIR).log 2>&1 || { cat $(ECO1_FUNCTION_DIR).log; exit 1; }
	cat $(ECO1_FUNCTION_DIR).log
	tail -n 1 $(ECO1_FUNCTION_DIR).log | grep -q '^SIGNOFF PARTIAL'

# Mutants of the clear rule on the copy's bench; ECO1_CLEAR_MUTANT_TESTS selects the runs
eco1-clear-mutants: eco1-source
	$(PYTHON) scripts/own/clear_mutants.py --source $(ECO1_SOURCE) --work $(ECO1_BENCH_DIR)/clear_mutants \
	    --tests $(ECO1_CLEAR_MUTANT_TESTS) --jobs $(ECO1_CLEAR_MUTANT_JOBS)

FORCE:
