# Table macro clock rates measured in a bench run, for release 1.0 and ECO 1

MACRO_CLOCKS_BUILD ?= $(BUILD)/own_eco1
MACRO_CLOCKS_ECO1 ?= $(BUILD)/uist_tmc_eco1
MACRO_CLOCKS_ECO1_DESIGN ?= $(MACRO_CLOCKS_ECO1)/source/design.json
MACRO_CLOCKS_ECO1_NETLIST ?= $(MACRO_CLOCKS_ECO1)/eco1/$(DESIGN).v
# The frequent-write case leaves set B active, as the workload does
MACRO_CLOCKS_ECO1_ACTIVE_SET ?= b

# One run: the bench of MACRO_CLOCKS_DESIGN, run MACRO_CLOCKS_TEST, on OWN_NETLIST or, with
# MACRO_CLOCKS_RTL=1, on that design's RTL. The models come from the design's own tb/ folder.
MACRO_CLOCKS_DESIGN ?= design.json
MACRO_CLOCKS_TEST ?= workload
MACRO_CLOCKS_ACTIVE_SET ?= b
MACRO_CLOCKS_RTL ?=
MACRO_CLOCKS_ARGS ?=
MACRO_CLOCKS_NAME ?= $(MACRO_CLOCKS_TEST)
MACRO_CLOCKS_SOURCE = $(patsubst %/,%,$(dir $(MACRO_CLOCKS_DESIGN)))
MACRO_CLOCKS_MODELS = $(addprefix $(MACRO_CLOCKS_SOURCE)/,$(OWN_MODELS))
MACRO_CLOCKS_RUN = $(PYTHON) $(OWN_SCRIPTS)/macro_clocks.py --design $(MACRO_CLOCKS_DESIGN) --test $(MACRO_CLOCKS_TEST) \
	--active-set $(MACRO_CLOCKS_ACTIVE_SET) $(if $(MACRO_CLOCKS_RTL),--rtl,--netlist $(OWN_NETLIST)) \
	$(foreach model,$(MACRO_CLOCKS_MODELS),--model $(model)) --cache $(MACRO_CLOCKS_BUILD)/liberty \
	--work $(MACRO_CLOCKS_BUILD)/macro_clocks/$(MACRO_CLOCKS_NAME) $(MACRO_CLOCKS_ARGS)

.PHONY: own-macro-clocks own-macro-clocks-workload own-macro-clocks-eco1-workload \
	own-macro-clocks-eco1-frequent-writes own-macro-clocks-self-test

own-macro-clocks own-macro-clocks-workload own-macro-clocks-eco1-workload own-macro-clocks-eco1-frequent-writes:
	$(MACRO_CLOCKS_RUN)

own-macro-clocks-workload: MACRO_CLOCKS_NAME = release_workload

own-macro-clocks-eco1-workload own-macro-clocks-eco1-frequent-writes: OWN_NETLIST = $(MACRO_CLOCKS_ECO1_NETLIST)
own-macro-clocks-eco1-workload own-macro-clocks-eco1-frequent-writes: MACRO_CLOCKS_DESIGN = $(MACRO_CLOCKS_ECO1_DESIGN)
own-macro-clocks-eco1-workload: MACRO_CLOCKS_NAME = eco1_workload

# The shadow figure of this input is its write rate, a usage limit, so it is reported and not held
own-macro-clocks-eco1-frequent-writes own-macro-clocks-self-test: MACRO_CLOCKS_TEST = frequent_writes
own-macro-clocks-eco1-frequent-writes own-macro-clocks-self-test: MACRO_CLOCKS_ACTIVE_SET = $(MACRO_CLOCKS_ECO1_ACTIVE_SET)
own-macro-clocks-eco1-frequent-writes own-macro-clocks-self-test: MACRO_CLOCKS_ARGS = --shadow-report-only
own-macro-clocks-eco1-frequent-writes: MACRO_CLOCKS_NAME = eco1_frequent_writes

# Release 1.0's netlist on the frequent-write case must fail on an active macro over its limit. A pass
# or a failure for any other reason fails the self-test.
own-macro-clocks-self-test: MACRO_CLOCKS_DESIGN = $(MACRO_CLOCKS_ECO1_DESIGN)
own-macro-clocks-self-test: MACRO_CLOCKS_NAME = self_test
own-macro-clocks-self-test: MACRO_CLOCKS_LOG = $(MACRO_CLOCKS_BUILD)/macro_clocks/self_test.log

own-macro-clocks-self-test:
	@mkdir -p $(dir $(MACRO_CLOCKS_LOG))
	@if $(MACRO_CLOCKS_RUN) > $(MACRO_CLOCKS_LOG) 2>&1; then \
		grep -v '^FIGURE' $(MACRO_CLOCKS_LOG); \
		echo "own-macro-clocks-self-test: FAIL: the check passed on $(OWN_NETLIST)"; exit 1; \
	fi; \
	grep -v '^FIGURE' $(MACRO_CLOCKS_LOG); \
	if grep -Eq '^u_lut\.u_ram_$(MACRO_CLOCKS_ACTIVE_SET)[01]{2} +active .* over$$' $(MACRO_CLOCKS_LOG) && \
		grep -q '^own-macro-clocks: FAIL: .* over their limits' $(MACRO_CLOCKS_LOG); then \
		echo "own-macro-clocks-self-test: PASS: the check fails on $(OWN_NETLIST) with an active macro over its limit"; \
	else \
		echo "own-macro-clocks-self-test: FAIL: the check failed on $(OWN_NETLIST), but not on an active macro's limit"; exit 1; \
	fi
