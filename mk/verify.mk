# Uist-TMC bench runs and function sign-off: make bench|function

PYTHON ?= python3
BENCH_THREADS ?= 3
BENCH_RUN_SECONDS ?= 120
FUNCTION_CORES ?= 8

BENCH_DIR := build/bench
FUNCTION_DIR := build/signoff/function
BENCH_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench function

# Every run of design.json's bench in four-state simulation, with the clock
# period appended last as signoff does.
# A run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL.
bench:
	rm -rf $(BENCH_DIR)/runs
	mkdir -p $(BENCH_DIR)/runs
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while IFS= read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    log=$(BENCH_DIR)/runs/$$name.log; \
	    timeout $(BENCH_RUN_SECONDS) $(call sim_bench,tb/uist_tmc_tb.f,uist_tmc_tb,$(BENCH_THREADS),$(BENCH_DIR)/cache) \
	        $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	    status=$$?; \
	    last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS $$name"; \
	    else \
	        echo "FAIL $$name (exit $$status): $$last"; \
	        grep -m 1 'BENCH ERROR' $$log; \
	        failed=1; \
	    fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# signoff's lock, design, bench, coverage and mutants checks. Its verdict and exit code are the result: a run
# limited by --only ends in SIGNOFF PARTIAL when every check it ran passed.
function:
	rm -rf $(FUNCTION_DIR)
	mkdir -p $(dir $(FUNCTION_DIR))
	signoff run signoff/uist_tmc.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out $(FUNCTION_DIR) \
	    > $(FUNCTION_DIR).log 2>&1 || { cat $(FUNCTION_DIR).log; exit 1; }
	cat $(FUNCTION_DIR).log
	tail -n 1 $(FUNCTION_DIR).log | grep -q '^SIGNOFF PARTIAL'
