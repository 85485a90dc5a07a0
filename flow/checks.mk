# Project checks on the flow's results

DESIGN ?= hapuku_dsp
BUILD ?= build
CHECKS := $(BUILD)/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit

SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
PLACE_DB ?= $(BUILD)/place/$(DESIGN).odb
CTS_DB ?= $(BUILD)/cts/$(DESIGN).odb
ROUTE_DB ?= $(BUILD)/final/$(DESIGN).odb

# The placed design sits below the routed target of 51% by the growth still
# to come from the clock tree, hold repair and timing repair (up to about 11%),
# and never above the routed bound, since later stages only add cells.
PLACE_UTILIZATION_MIN ?= 45
PLACE_UTILIZATION_MAX ?= 52

# routed target 51% +-1 (56% at most for the final revision)
UTILIZATION_DB ?= $(ROUTE_DB)
UTILIZATION_MIN ?= 50
UTILIZATION_MAX ?= 52

# spread of the clock arrivals at register clock pins, ns
SKEW_BOUND ?= 0.4

# The stitched netlist from the flow, or one written from the placed database.
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/place/$(DESIGN).v $(BUILD)/scan/$(DESIGN).v) $(CHECKS)/$(DESIGN)_place.v)

.PHONY: checks check-floorplan check-x check-scan check-utilization check-clocks

checks: check-floorplan check-x check-scan check-utilization check-clocks

# flops that must each be found on a clk chain, by instance name
SCAN_REQUIRED_FLOPS ?=

check-floorplan:
	mkdir -p $(CHECKS)
	DATABASE=$(PLACE_DB) UTILIZATION_MIN=$(PLACE_UTILIZATION_MIN) UTILIZATION_MAX=$(PLACE_UTILIZATION_MAX) \
	  SCAN_REQUIRED_FLOPS='$(SCAN_REQUIRED_FLOPS)' \
	  $(CHECK_OPENROAD) -log $(CHECKS)/check_floorplan.log scripts/check_floorplan.tcl

check-x:
	sh scripts/xcheck/run.sh $(SYNTH_NETLIST) $(CHECKS)/xcheck

$(CHECKS)/$(DESIGN)_place.v: $(PLACE_DB)
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(CHECK_OPENROAD) scripts/scan_shift/write_netlist.tcl

check-scan: $(SCAN_NETLIST)
	sh scripts/scan_shift/run.sh $(SCAN_NETLIST) $(CHECKS)/scan_shift

check-utilization:
	mkdir -p $(CHECKS)
	DATABASE=$(UTILIZATION_DB) UTILIZATION_MIN=$(UTILIZATION_MIN) UTILIZATION_MAX=$(UTILIZATION_MAX) \
	  $(CHECK_OPENROAD) -log $(CHECKS)/utilization.log scripts/utilization.tcl

check-clocks:
	mkdir -p $(CHECKS)
	DATABASE=$(CTS_DB) SKEW_BOUND=$(SKEW_BOUND) $(CHECK_OPENROAD) -log $(CHECKS)/clock_skew.log scripts/clock_skew.tcl

# Outline, pins and SRAMs of the final revision against the routed base
BASE_DB ?= $(BUILD)/final/$(DESIGN).odb
FINAL_DB ?= $(BUILD)/crossfade/final/$(DESIGN).odb

.PHONY: check-frozen

check-frozen:
	mkdir -p $(CHECKS)
	BASE_DB=$(BASE_DB) FINAL_DB=$(FINAL_DB) $(CHECK_OPENROAD) -log $(CHECKS)/frozen.log scripts/frozen_check.tcl
