# Uist-TMC reports on the finished layout: make stall-report|port-hold-report

BUILD ?= build
DESIGN ?= uist_tmc
REPORTS_THREADS ?= 3
REPORTS_BUILD_DIR ?= $(BUILD)/$(DESIGN)
REPORTS_SIGNOFF_DIR ?= $(BUILD)/signoff/$(DESIGN)
# A level whose last stage is not the ECO stage names its folder
REPORTS_LAST_DIR ?=
REPORTS_DIR := $(REPORTS_BUILD_DIR)/reports

.PHONY: stall-report port-hold-report margin-report leakage-report

# $(call routed_report,SCRIPT,NAME,TAG): an openroad report on the routed layout with signoff's parasitics
define routed_report
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/$(2).txt
	BUILD_DIR=$(REPORTS_BUILD_DIR) $(if $(REPORTS_LAST_DIR),LAST_DIR=$(REPORTS_LAST_DIR)) SIGNOFF_DIR=$(REPORTS_SIGNOFF_DIR) THREADS=$(REPORTS_THREADS) \
	    openroad -no_splash -exit $(1) > $(REPORTS_DIR)/$(2).log 2>&1 || { grep -v STA-1212 $(REPORTS_DIR)/$(2).log | tail -20; exit 1; }
	test -s $(REPORTS_DIR)/$(2).txt
	grep '^$(3)' $(REPORTS_DIR)/$(2).txt
endef

# Clock gate enables at SS
stall-report:
	$(call routed_report,scripts/report_stall_enable.tcl,stall_enable,STALL)

# Hold slack at the port registers at FF, left to the SoC's flat timing
port-hold-report:
	$(call routed_report,scripts/report_port_hold.tcl,port_hold,PORT_HOLD)

# Setup at SS on the margin reading's worst endpoints, beside sign-off's reading of the same endpoints
margin-report:
	$(call routed_report,scripts/report_margin_compare.tcl,margin_compare,MARGIN)

# Leakage at SS by threshold flavour
leakage-report:
	$(call routed_report,scripts/report_leakage.tcl,leakage,LEAKAGE)
