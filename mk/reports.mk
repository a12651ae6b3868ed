# Uist-TMC reports on the finished layout: make stall-report|port-hold-report

BUILD ?= build
DESIGN ?= uist_tmc
REPORTS_THREADS ?= 3
REPORTS_BUILD_DIR ?= $(BUILD)/$(DESIGN)
REPORTS_SIGNOFF_DIR ?= $(BUILD)/signoff/$(DESIGN)
STALL_REPORT := $(REPORTS_BUILD_DIR)/reports/stall_enable.txt
STALL_LOG := $(REPORTS_BUILD_DIR)/reports/stall_enable.log

.PHONY: stall-report port-hold-report

# Clock gate enables at SS on the routed layout
stall-report:
	mkdir -p $(dir $(STALL_REPORT))
	rm -f $(STALL_REPORT)
	BUILD_DIR=$(REPORTS_BUILD_DIR) SIGNOFF_DIR=$(REPORTS_SIGNOFF_DIR) THREADS=$(REPORTS_THREADS) \
	    openroad -no_splash -exit scripts/report_stall_enable.tcl > $(STALL_LOG) 2>&1 || { grep -v STA-1212 $(STALL_LOG) | tail -20; exit 1; }
	test -s $(STALL_REPORT)
	grep '^STALL' $(STALL_REPORT)

# Hold slack at the port registers at FF, left to the SoC's flat timing
PORT_HOLD_REPORT := $(REPORTS_BUILD_DIR)/reports/port_hold.txt
PORT_HOLD_LOG := $(REPORTS_BUILD_DIR)/reports/port_hold.log

port-hold-report:
	mkdir -p $(dir $(PORT_HOLD_REPORT))
	rm -f $(PORT_HOLD_REPORT)
	BUILD_DIR=$(REPORTS_BUILD_DIR) SIGNOFF_DIR=$(REPORTS_SIGNOFF_DIR) THREADS=$(REPORTS_THREADS) \
	    openroad -no_splash -exit scripts/report_port_hold.tcl > $(PORT_HOLD_LOG) 2>&1 || { grep -v STA-1212 $(PORT_HOLD_LOG) | tail -20; exit 1; }
	test -s $(PORT_HOLD_REPORT)
	grep '^PORT_HOLD' $(PORT_HOLD_REPORT)
