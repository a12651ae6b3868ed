# The project's own measurements: the targets that signoff does not measure

OWN_BUILD ?= $(BUILD)/own
OWN_NETLIST ?= $(BUILD)/$(DESIGN)/eco/$(DESIGN).v
OWN_DEF ?= $(BUILD)/$(DESIGN)/eco/$(DESIGN).def
OWN_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
# The workload case loads its tables into set B and swaps once, so set B is
# active in the power window
OWN_ACTIVE_SET ?= b
# Master of the eight table macros. A derivative on another macro names it here, with its model's path.
OWN_SRAM_MASTER ?= fakeram7_256x32
OWN_MODELS ?= tb/$(OWN_SRAM_MASTER).sv tb/models/ICGx2_ASAP7_75t_L.sv
# Word array of the SRAM model, read by name to compare the tables before and after shift
OWN_RAM_ARRAY ?= memory
OWN_SEED ?= 1
# Design description whose RTL the four-state reset run simulates
OWN_DESIGN ?= design.json
# Outputs beyond the block's ports, which the four-state reset run holds known and low
OWN_CONTROL_OUTPUTS ?=
OWN_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(OWN_SRAM_MASTER).lib
OWN_SCRIPTS := scripts/own
OWN_MODEL_ARGS = $(foreach model,$(OWN_MODELS),--model $(model))
OWN_LIB_ARGS = $(foreach lib,$(OWN_MACRO_LIBS),--macro-lib $(lib))
OWN_CONTROL_ARGS = $(foreach output,$(OWN_CONTROL_OUTPUTS),--control-output $(output))
# Registers whose flops stay off the chains by design (none but the parity derivative's reset pipeline)
OWN_OFF_CHAIN ?=
OWN_OFF_CHAIN_ARGS = $(foreach register,$(OWN_OFF_CHAIN),--off-chain $(register))
OWN_STEPS := own-slvt own-srampower own-hold-reserve own-chains own-flush own-shift-quiet own-irpoints own-xreset
OWN_SELF_TESTS := $(patsubst own-%,own-self-test-%,$(OWN_STEPS)) $(if $(OWN_CONTROL_OUTPUTS),own-self-test-xreset-control)

.PHONY: own own-self-test $(OWN_STEPS) $(OWN_SELF_TESTS)

own:
	$(PYTHON) scripts/test_suite.py $(OWN_STEPS)

own-slvt:
	$(PYTHON) $(OWN_SCRIPTS)/slvt_share.py $(OWN_NETLIST)

own-srampower:
	$(PYTHON) $(OWN_SCRIPTS)/sram_power.py $(OWN_SIGNOFF) --active-set $(OWN_ACTIVE_SET) --config $(CONFIG)

own-hold-reserve:
	$(PYTHON) $(OWN_SCRIPTS)/hold_reserve.py $(OWN_SIGNOFF)

own-chains:
	$(PYTHON) $(OWN_SCRIPTS)/scan_chains.py $(OWN_NETLIST) $(OWN_LIB_ARGS) $(OWN_OFF_CHAIN_ARGS) --cache $(OWN_BUILD)/liberty

# The flush takes each chain's length and inversion from the static trace and checks them by shifting
own-flush:
	$(PYTHON) $(OWN_SCRIPTS)/scan_flush.py $(OWN_NETLIST) $(OWN_MODEL_ARGS) $(OWN_LIB_ARGS) $(OWN_OFF_CHAIN_ARGS) \
		--cache $(OWN_BUILD)/liberty --work $(OWN_BUILD)/flush --seed $(OWN_SEED)

own-shift-quiet:
	$(PYTHON) $(OWN_SCRIPTS)/shift_quiet.py $(OWN_NETLIST) $(OWN_MODEL_ARGS) --ram-array $(OWN_RAM_ARRAY) \
		--sram-master $(OWN_SRAM_MASTER) --cache $(OWN_BUILD)/liberty --work $(OWN_BUILD)/shift_quiet --seed $(OWN_SEED)

own-irpoints:
	$(PYTHON) $(OWN_SCRIPTS)/ir_feed_points.py $(OWN_DEF) --output $(OWN_BUILD)/power_sources.toml

own-xreset:
	$(PYTHON) $(OWN_SCRIPTS)/xreset.py --design $(OWN_DESIGN) $(OWN_MODEL_ARGS) $(OWN_CONTROL_ARGS) --work $(OWN_BUILD)/xreset \
		--seed $(OWN_SEED)

# Each check must fail on a damaged copy of its own input
own-self-test:
	$(PYTHON) scripts/test_suite.py $(OWN_SELF_TESTS)

$(OWN_SELF_TESTS): own-self-test-%:
	$(PYTHON) $(OWN_SCRIPTS)/self_test.py $* --netlist $(OWN_NETLIST) --def-file $(OWN_DEF) --report-folder $(OWN_SIGNOFF) \
		--config $(CONFIG) --design $(OWN_DESIGN) $(OWN_MODEL_ARGS) $(OWN_LIB_ARGS) $(OWN_CONTROL_ARGS) $(OWN_OFF_CHAIN_ARGS) \
		--ram-array $(OWN_RAM_ARRAY) --sram-master $(OWN_SRAM_MASTER) --active-set $(OWN_ACTIVE_SET) \
		--cache $(OWN_BUILD)/liberty --work $(OWN_BUILD)/self_test
