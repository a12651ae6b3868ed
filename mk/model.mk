# Reference model: unit tests, and the check that the committed case files are current

PYTHON ?= python3
MODEL_ROOT := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..
MODEL_DIR := $(MODEL_ROOT)/model
CASES_DIR ?= $(MODEL_ROOT)/tests/cases

.PHONY: model-test cases-check

model-test:
	$(PYTHON) -m unittest discover -s $(MODEL_DIR) -v

# A generator failure, a missing folder or any difference fails the check
cases-check:
	@fresh=$$(mktemp -d); \
	if $(PYTHON) $(MODEL_DIR)/gen_cases.py --out $$fresh/cases && diff -r $(CASES_DIR) $$fresh/cases > $$fresh/diff.txt; then \
		status=0; echo "cases-check: $(CASES_DIR) matches model/gen_cases.py"; \
	else \
		status=1; head -n 20 $$fresh/diff.txt 2>/dev/null; echo "cases-check: FAIL, $(CASES_DIR) differs from model/gen_cases.py or the generator failed"; \
	fi; \
	rm -rf $$fresh; exit $$status
