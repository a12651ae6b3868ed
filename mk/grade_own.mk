# Table macro clock rates at the 1.2288 GHz grade's period (813.8 ps), on the grade's routed netlist

GRADE_OWN_BUILD ?= $(BUILD)/own_1229
GRADE_OWN_NETLIST ?= $(GRADE_BUILD)/swap/$(DESIGN).v
GRADE_OWN_CASES := $(GRADE_OWN_BUILD)/cases
GRADE_OWN_CASE_NAMES := swap_write_swap swap_two_writes swap_write_mix

GRADE_MACRO_CLOCKS = $(PYTHON) $(OWN_SCRIPTS)/macro_clocks.py --active-set b \
	$(foreach model,$(OWN_MODELS),--model $(ECO1_SOURCE)/$(model)) --cache $(GRADE_OWN_BUILD)/liberty
GRADE_SWAP_WRITE_SWAP = --case $(GRADE_OWN_CASES)/swap_write_swap --model-figures $(GRADE_OWN_CASES)/swap_write_swap.json

.PHONY: own-macro-clocks-1229 own-macro-clocks-1229-workload own-macro-clocks-1229-frequent-writes \
	own-macro-clocks-1229-swap-write-swap own-macro-clocks-1229-swap-write-swap-rtl \
	own-macro-clocks-1229-swap-write-mix own-macro-clocks-1229-self-test grade-own-cases

own-macro-clocks-1229: own-macro-clocks-1229-workload own-macro-clocks-1229-frequent-writes \
	own-macro-clocks-1229-swap-write-swap

# Cases of the model's SWAP and table-write schedules, written by the patched copy's model
grade-own-cases: $(GRADE_OWN_CASES)/cases.stamp

$(GRADE_OWN_CASES)/cases.stamp: scripts/own/swap_write_cases.py $(ECO1_SOURCE_STAMP)
	$(PYTHON) scripts/own/swap_write_cases.py --source $(ECO1_SOURCE) --out $(GRADE_OWN_CASES)
	touch $@

own-macro-clocks-1229-workload: $(GRADE_DESIGN)
	$(GRADE_MACRO_CLOCKS) --design $(GRADE_DESIGN) --test workload --netlist $(GRADE_OWN_NETLIST) \
		--work $(GRADE_OWN_BUILD)/macro_clocks/workload

# The shadow figure of this input is its write rate, a usage limit, so it is reported and not held
own-macro-clocks-1229-frequent-writes: $(GRADE_DESIGN)
	$(GRADE_MACRO_CLOCKS) --design $(GRADE_DESIGN) --test frequent_writes --netlist $(GRADE_OWN_NETLIST) \
		--shadow-report-only --work $(GRADE_OWN_BUILD)/macro_clocks/frequent_writes

# A SWAP, a TBL_Q and a SWAP after every fourth sample of L0,L2,L0,L3: 714 per mille in the model, the
# search's worst with writes above 100 per mille. The counts must equal the model's figures.
own-macro-clocks-1229-swap-write-swap: $(GRADE_DESIGN) $(GRADE_OWN_CASES)/cases.stamp
	$(GRADE_MACRO_CLOCKS) --design $(GRADE_DESIGN) $(GRADE_SWAP_WRITE_SWAP) --netlist $(GRADE_OWN_NETLIST) \
		--work $(GRADE_OWN_BUILD)/macro_clocks/swap_write_swap

own-macro-clocks-1229-swap-write-swap-rtl: $(GRADE_DESIGN) $(GRADE_OWN_CASES)/cases.stamp
	$(GRADE_MACRO_CLOCKS) --design $(GRADE_DESIGN) $(GRADE_SWAP_WRITE_SWAP) --rtl \
		--work $(GRADE_OWN_BUILD)/macro_clocks/swap_write_swap_rtl

# One and two TBL_Q packets between the SWAPs in turn: 733 per mille, over the grade's line, with writes on
# 200 per mille, far outside the 51 per mille usage limit. A listed miss: the active macro is reported, not held.
own-macro-clocks-1229-swap-write-mix: $(GRADE_DESIGN) $(GRADE_OWN_CASES)/cases.stamp
	$(GRADE_MACRO_CLOCKS) --design $(GRADE_DESIGN) --case $(GRADE_OWN_CASES)/swap_write_mix \
		--model-figures $(GRADE_OWN_CASES)/swap_write_mix.json --netlist $(GRADE_OWN_NETLIST) --active-report-only \
		--work $(GRADE_OWN_BUILD)/macro_clocks/swap_write_mix

# Two TBL_Q packets between the SWAPs clock the active macro on 750 per mille, within release 1.1's
# 760 but over the grade's line. The same netlist and case must pass with release 1.1's design file
# and fail on an active macro with the grade's; any other outcome fails the self-test.
GRADE_SELF_TEST = $(GRADE_MACRO_CLOCKS) --case $(GRADE_OWN_CASES)/swap_two_writes \
	--model-figures $(GRADE_OWN_CASES)/swap_two_writes.json --netlist $(GRADE_OWN_NETLIST)
GRADE_SELF_TEST_LOG = $(GRADE_OWN_BUILD)/macro_clocks/self_test

own-macro-clocks-1229-self-test: $(GRADE_DESIGN) $(GRADE_OWN_CASES)/cases.stamp
	@mkdir -p $(GRADE_OWN_BUILD)/macro_clocks
	@if ! $(GRADE_SELF_TEST) --design $(ECO1_SOURCE)/design.json --work $(GRADE_SELF_TEST_LOG)_889 \
		> $(GRADE_SELF_TEST_LOG)_889.log 2>&1; then \
		grep -v '^FIGURE' $(GRADE_SELF_TEST_LOG)_889.log; \
		echo "own-macro-clocks-1229-self-test: FAIL: swap_two_writes does not pass at 889 ps on $(GRADE_OWN_NETLIST)"; exit 1; \
	fi; \
	grep -v '^FIGURE' $(GRADE_SELF_TEST_LOG)_889.log; \
	if $(GRADE_SELF_TEST) --design $(GRADE_DESIGN) --work $(GRADE_SELF_TEST_LOG)_1229 \
		> $(GRADE_SELF_TEST_LOG)_1229.log 2>&1; then \
		grep -v '^FIGURE' $(GRADE_SELF_TEST_LOG)_1229.log; \
		echo "own-macro-clocks-1229-self-test: FAIL: the check passed at 813.8 ps on $(GRADE_OWN_NETLIST)"; exit 1; \
	fi; \
	grep -v '^FIGURE' $(GRADE_SELF_TEST_LOG)_1229.log; \
	if grep -Eq '^u_lut\.u_ram_b[01]{2} +active .* over$$' $(GRADE_SELF_TEST_LOG)_1229.log && \
		grep -q '^own-macro-clocks: 8 of 8 macros equal the model' $(GRADE_SELF_TEST_LOG)_1229.log && \
		grep -q '^own-macro-clocks: FAIL: .* over their limits' $(GRADE_SELF_TEST_LOG)_1229.log; then \
		echo "own-macro-clocks-1229-self-test: PASS: swap_two_writes passes at 889 ps and fails at 813.8 ps with an active macro over its limit"; \
	else \
		echo "own-macro-clocks-1229-self-test: FAIL: the check failed at 813.8 ps, but not on an active macro's limit"; exit 1; \
	fi
