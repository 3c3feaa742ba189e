# Project checks beside signoff, included by the top-level Makefile

CHECKS := signoff/checks
CHECKS_FLOW := $(or $(FLOW_BUILD),build/tsurugi_pss)
CHECK_THREADS ?= 4
export CHECK_THREADS

SCAN_NETLIST ?= $(CHECKS_FLOW)/7_eco.v
POWER_NETLIST ?= $(CHECKS_FLOW)/7_eco.v
POWER_SPEF ?= $(CHECKS_FLOW)/7_eco.spef
VT_DESIGN ?= $(CHECKS_FLOW)/7_eco.odb

.PHONY: checks checks-synth check-scan check-scan-stitched check-xprop check-power check-power-synth check-vt check-vt-synth
.PHONY: checks-self-test self-test-scan self-test-xprop self-test-power self-test-vt
.PHONY: check-xprop-built check-clock-built check-final-floorplan-built

checks: check-scan check-xprop check-power check-vt

checks-synth: check-xprop check-power-synth check-vt-synth

# Scan shift through every chain
check-scan:
	$(CHECKS)/scan_flush $(SCAN_NETLIST)

check-scan-stitched:
	$(CHECKS)/scan_flush $(CHECKS_FLOW)/4_1_scan.odb

# Known control outputs after reset
check-xprop: $(CHECKS_FLOW)/1_synth.v
	$(CHECKS)/xprop elaborated $(CHECKS_FLOW)/1_synth.v

# Idle-window share of standard-cell power
check-power:
	$(CHECKS)/idle_power $(POWER_NETLIST) --spef $(POWER_SPEF)

check-power-synth: $(CHECKS_FLOW)/1_synth.v
	$(CHECKS)/idle_power $(CHECKS_FLOW)/1_synth.v

# SLVT share and LVT flops
check-vt:
	$(CHECKS)/vt_mix $(VT_DESIGN)

check-vt-synth: $(CHECKS_FLOW)/1_synth.v
	$(CHECKS)/vt_mix $(CHECKS_FLOW)/1_synth.v

# On the build as it stands
# The planted faults run these in a copy of the project, where a prerequisite that reaches a flow
# stage would start the flow again.
check-xprop-built:
	$(CHECKS)/xprop elaborated $(CHECKS_FLOW)/1_synth.v

check-clock-built:
	@mkdir -p $(CHECKS_FLOW)/reports/own
	CLOCK_REPORT_DB=7_eco.odb openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) \
	  -log $(CHECKS_FLOW)/reports/own/clock_report.log flow/scripts/clock_report.tcl

check-final-floorplan-built:
	python3 flow/scripts/check_floorplan.py --final $(CHECKS_FLOW)/7_eco.odb

# Each check seen to fail on its bad input
checks-self-test: self-test-scan self-test-xprop self-test-power self-test-vt

self-test-scan:
	$(CHECKS)/scan_flush --self-test

self-test-xprop:
	$(CHECKS)/xprop --self-test

self-test-power: $(CHECKS_FLOW)/1_synth.v
	$(CHECKS)/idle_power --self-test $(CHECKS_FLOW)/1_synth.v

self-test-vt:
	$(CHECKS)/vt_mix --self-test
