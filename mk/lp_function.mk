# Low-power revision, function: the copy check, the model, the released bench runs, function sign-off and the
# revision's own stall cases

LP_BENCH_DIR := $(BUILD)/bench_lp
LP_FUNCTION_DIR := $(BUILD)/signoff/function_lp
LP_FUNCTION_CORES ?= 3

.PHONY: lp-copy-check lp-copy-check-self-test lp-model-test lp-bench lp-function lp-stall-cases-check lp-stall-cases \
    lp-stall-cases-self-test

# The released bench reads its cases from release 1.1's copy, so the revision's copy must hold the same bench,
# model and cases
lp-copy-check: lp-source
	$(PYTHON) scripts/own/lp_copy_check.py $(LP_SOURCE) $(ECO1_SOURCE)

lp-copy-check-self-test: lp-source
	$(PYTHON) scripts/own/lp_copy_check.py $(LP_SOURCE) $(ECO1_SOURCE) --self-test --work $(LP_BENCH_DIR)/copy_self_test

lp-model-test: lp-source
	cd $(LP_SOURCE) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest discover -s model -v

# Every run of the revision's design file, on the copy's file list, with the pass rule of make bench
lp-bench: lp-design
	rm -rf $(LP_BENCH_DIR)/runs
	mkdir -p $(LP_BENCH_DIR)/runs
	sed -e 's#^\(rtl\|tb\)/#$(LP_SOURCE)/\1/#' $(LP_SOURCE)/tb/uist_tmc_tb.f > $(LP_BENCH_DIR)/uist_tmc_tb.f
	! grep -v -e '^//' -e '^$(LP_SOURCE)/' $(LP_BENCH_DIR)/uist_tmc_tb.f
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(LP_DESIGN)"))["bench"]["plusargs"]))' > $(LP_BENCH_DIR)/runs.txt
	@period=$$($(PYTHON) -c 'import json; print(json.load(open("$(LP_DESIGN)"))["clocks"][0]["period_ns"])'); \
	failed=0; \
	while IFS= read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    log=$(LP_BENCH_DIR)/runs/$$name.log; \
	    timeout $(BENCH_RUN_SECONDS) $(call sim_bench,$(LP_BENCH_DIR)/uist_tmc_tb.f,uist_tmc_tb,$(BENCH_THREADS),$(LP_BENCH_DIR)/cache) \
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
	done < $(LP_BENCH_DIR)/runs.txt; \
	exit $$failed

# signoff's function checks on the revision's copy; a run limited by --only ends in SIGNOFF PARTIAL when all it ran passed
lp-function: lp-design
	rm -rf $(LP_FUNCTION_DIR)
	mkdir -p $(dir $(LP_FUNCTION_DIR))
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j $(LP_FUNCTION_CORES) \
	    --out $(LP_FUNCTION_DIR) > $(LP_FUNCTION_DIR).log 2>&1 || { cat $(LP_FUNCTION_DIR).log; exit 1; }
	cat $(LP_FUNCTION_DIR).log
	tail -n 1 $(LP_FUNCTION_DIR).log | grep -q '^SIGNOFF PARTIAL'

# Stall cases
# Each case runs on release 1.1's RTL, the revision's RTL and the revision's routed netlist, each beside release
# 1.1's RTL. The netlist is read as it stands and is never rebuilt from here.
LP_STALL_NETLIST := $(LP_BUILD)/eco/uist_tmc.v
LP_STALL_THREADS ?= 2
LP_STALL_DAMAGES := record-gate table-gate table-reset netlist-record-gate expected-word
LP_STALL_RUN = $(PYTHON) tests/lp/stall_bench.py --reference $(ECO1_SOURCE)/design.json \
    $(foreach model,$(OWN_MODELS),--model $(LP_SOURCE)/$(model)) --cache $(LP_BENCH_DIR)/liberty --threads $(LP_STALL_THREADS)

# The committed cases must equal what the generator writes from release 1.1's model
lp-stall-cases-check: eco1-source
	@fresh=$$(mktemp -d); \
	if $(PYTHON) tests/lp/gen_stall_cases.py --model $(ECO1_SOURCE)/model --out $$fresh/cases && \
	    diff -r tests/lp/cases $$fresh/cases > $$fresh/diff.txt; then \
	    status=0; echo "lp-stall-cases-check: tests/lp/cases matches tests/lp/gen_stall_cases.py"; \
	else \
	    status=1; head -n 20 $$fresh/diff.txt 2>/dev/null; \
	    echo "lp-stall-cases-check: FAIL, tests/lp/cases differs from tests/lp/gen_stall_cases.py or the generator failed"; \
	fi; \
	rm -rf $$fresh; exit $$status

lp-stall-cases: lp-design lp-stall-cases-check
	$(LP_STALL_RUN) --rtl release_1.1=$(ECO1_SOURCE)/design.json --rtl revision=$(LP_DESIGN) \
	    --netlist revision_routed=$(LP_STALL_NETLIST) --work $(LP_BENCH_DIR)/stall

# Broken copies of the revision's RTL and netlist, each of which its case must catch at the ports
lp-stall-cases-self-test: lp-design lp-stall-cases-check
	$(LP_STALL_RUN) --rtl revision=$(LP_DESIGN) --netlist revision_routed=$(LP_STALL_NETLIST) \
	    $(foreach damage,$(LP_STALL_DAMAGES),--self-test $(damage)) --work $(LP_BENCH_DIR)/stall_self_test
