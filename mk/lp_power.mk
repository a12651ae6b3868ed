# Power by cell role from a sign-off run's power/instances.tsv and the routed netlist of the same layout, for the
# low-power revision: make power-groups-1.1|lp-power-groups (reports only, no verdict)

POWER_GROUPS_DIR ?= $(BUILD)/reports
POWER_GROUPS_SCRIPT := scripts/own/power_groups.py
# Release 1.1: ECO 1's sign-off run and routed netlist
POWER_GROUPS_11_RUN ?= $(BUILD)/signoff/uist_tmc_eco1
POWER_GROUPS_11_NETLIST ?= $(BUILD)/uist_tmc_eco1/eco1/$(DESIGN).v
# The revision's sign-off run folder and routed netlist
LP_POWER_RUN ?= $(BUILD)/signoff/uist_tmc_lp
LP_POWER_NETLIST ?= $(BUILD)/uist_tmc_lp/eco/$(DESIGN).v
LP_POWER_LABEL ?= lp

.PHONY: power-groups-1.1 lp-power-groups

power-groups-1.1:
	mkdir -p $(POWER_GROUPS_DIR)
	$(PYTHON) $(POWER_GROUPS_SCRIPT) --run $(POWER_GROUPS_11_RUN) --netlist $(POWER_GROUPS_11_NETLIST) --label 1.1 \
	    --output $(POWER_GROUPS_DIR)/power_groups_1.1.txt --json $(POWER_GROUPS_DIR)/power_groups_1.1.json

# Release 1.1 before, the revision after
lp-power-groups:
	mkdir -p $(POWER_GROUPS_DIR)
	$(PYTHON) $(POWER_GROUPS_SCRIPT) --compare \
	    --run $(POWER_GROUPS_11_RUN) --netlist $(POWER_GROUPS_11_NETLIST) --label 1.1 \
	    --run $(LP_POWER_RUN) --netlist $(LP_POWER_NETLIST) --label $(LP_POWER_LABEL) \
	    --output $(POWER_GROUPS_DIR)/power_groups_lp.txt --json $(POWER_GROUPS_DIR)/power_groups_lp.json
