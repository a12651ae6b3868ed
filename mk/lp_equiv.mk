# Equivalence of the low-power revision: make lp-equiv|lp-rtl-equiv|lp-rtl-equiv-self-test

LP_NETLIST := $(LP_BUILD)/eco/uist_tmc.v
LP_DAMAGED := $(LP_BUILD)/rtl_equiv_damaged

.PHONY: lp-equiv lp-rtl-equiv lp-rtl-equiv-self-test

# Routed netlist against the revision's RTL, by release 1.0's two proofs
# The proof takes the routed netlist as lp-layout left it and never starts the layout, so the sub-make holds the
# database as old. The netlist has LVT cells alone once its RVT taps are dropped.
lp-equiv: $(LP_SYNTH_DIR)/uist_tmc.v
	test -s $(LP_NETLIST) || { echo "lp-equiv: no routed netlist $(LP_NETLIST), see make lp-layout"; exit 1; }
	$(MAKE) --no-print-directory equiv -o $(LP_BUILD)/eco/uist_tmc.odb EQUIV_NETLIST=$(LP_NETLIST) \
	    EQUIV_SYNTH_DIR=$(LP_SYNTH_DIR) EQUIV_DIR=$(LP_BUILD)/equiv EQUIV_DESIGN=$(LP_DESIGN) EQUIV_FLAVOURS=LVT

# The revision's RTL against release 1.1's, from reset, with the new clock gates taken as enables. Its answer depends
# on the time the solver gets (EQUIVALENT after 705 s with nothing else running, no answer after 1,965 s on a loaded
# machine), so make signoff does not run it.
lp-rtl-equiv: $(LP_DESIGN)
	$(MAKE) --no-print-directory rtl-equiv RTL_EQUIV_GOLDEN="$(ECO1_RTL)" RTL_EQUIV_CANDIDATE="$(LP_RTL)" \
	    RTL_EQUIV_DIR=$(LP_BUILD)/rtl_equiv

# The same proof on a copy in which the gates of the C5 real part in u_lane load the set that a packet names, which
# is the active set, in place of the other. It passes only if the proof shows the copy different.
lp-rtl-equiv-self-test: $(LP_DESIGN)
	rm -rf $(LP_DAMAGED)
	mkdir -p $(LP_DAMAGED)/rtl
	cp $(LP_RTL) $(LP_DAMAGED)/rtl
	sed -i "s/(s3_addr == ADDR_C5_RE) & (s3_set != 1'(k))/(s3_addr == ADDR_C5_RE) \& (s3_set == 1'(k))/" $(LP_DAMAGED)/rtl/tmc_lane.sv
	test $$(diff $(LP_SOURCE)/rtl/tmc_lane.sv $(LP_DAMAGED)/rtl/tmc_lane.sv | grep -c '^>') -eq 1
	if ! $(MAKE) --no-print-directory rtl-equiv RTL_EQUIV_GOLDEN="$(ECO1_RTL)" \
	    RTL_EQUIV_CANDIDATE="$(addprefix $(LP_DAMAGED)/rtl/,$(notdir $(LP_RTL)))" RTL_EQUIV_DIR=$(LP_DAMAGED)/equiv \
	    RTL_EQUIV_EXPECT=different; then \
	    echo "lp-rtl-equiv-self-test: FAIL: the proof did not show the damaged copy different"; exit 1; \
	fi
	@echo "lp-rtl-equiv-self-test: PASS: the proof shows the damaged copy different"
