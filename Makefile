SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# SETTINGS
THREADS ?= 8
SUBBLOCKS ?= 1
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= $(CURDIR)/rtl
export FLOW_HOME

TAG ?=
BUILD := build/flow/p$(SUBBLOCKS)$(TAG)
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
OPENROAD := openroad -no_init -threads $(THREADS) -exit
DONT_USE := $(shell sed -n 's/^set dont_use {\(.*\)}.*/\1/p' flow/settings.tcl)

KIT := flow/kit.tcl flow/settings.tcl
RTL := $(wildcard $(RTL_DIR)/*.sv)

.PHONY: all synth floorplan place check-floorplan check-floorplan-fault early validate clean FORCE
all: place

# A stage reruns when the hash of its inputs changes, not when a date moves. The stamp is
# rewritten only if the hash differs.
define hash
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage with its own log, and reports the time it took.
define stage
	@mkdir -p $(BUILD)/logs
	@echo "== $(1)"
	@start=$$(date +%s); \
	  $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
endef

# SYNTHESIS
SYNTH_INPUTS := $(RTL) flow/config.mk flow/synth_canonicalize.tcl constraints/flow.sdc
$(BUILD)/synth.hash: $(SYNTH_INPUTS) FORCE
	$(hash)

$(BUILD)/synth.v: $(BUILD)/synth.hash
	rm -rf $(ORFS_WORK)
	$(call stage,synth,$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  RTL_DIR=$(RTL_DIR) SUBBLOCKS=$(SUBBLOCKS) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(DONT_USE)' synth)
	cp $(ORFS_WORK)/results/asap7/tdec/p$(SUBBLOCKS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/tdec/p$(SUBBLOCKS)/synth_stat.txt $(BUILD)/synth_stat.txt
	awk '/=== design hierarchy ===/ { hierarchy = 1 } hierarchy && $$3 == "tdec" { print "cells", $$1 } \
	  /Chip area for top module/ { print "area_um2", $$NF }' $(BUILD)/synth_stat.txt | tee $(BUILD)/synth_cells.txt

synth: $(BUILD)/synth.v

# FLOORPLAN, POWER GRID AND SCAN FLOPS
$(BUILD)/floorplan.hash: $(BUILD)/synth.v flow/floorplan.tcl $(KIT) constraints/flow.sdc FORCE
	$(hash)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call stage,floorplan,NETLIST=$(BUILD)/synth.v STAGE_OUT=$@ $(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn.hash: $(BUILD)/floorplan.odb flow/pdn.tcl $(KIT) FORCE
	$(hash)

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	$(call stage,pdn,STAGE_IN=$(BUILD)/floorplan.odb STAGE_OUT=$@ $(OPENROAD) flow/pdn.tcl)

$(BUILD)/scan.hash: $(BUILD)/pdn.odb flow/scan.tcl $(KIT) FORCE
	$(hash)

$(BUILD)/scan.odb: $(BUILD)/scan.hash
	$(call stage,scan,STAGE_IN=$(BUILD)/pdn.odb STAGE_OUT=$@ $(OPENROAD) flow/scan.tcl)

floorplan: $(BUILD)/scan.odb

# PLACEMENT
$(BUILD)/global_place.hash: $(BUILD)/scan.odb flow/global_place.tcl flow/stitch.tcl $(KIT) constraints/flow.sdc FORCE
	$(hash)

$(BUILD)/global_place.odb: $(BUILD)/global_place.hash
	$(call stage,global_place,STAGE_IN=$(BUILD)/scan.odb STAGE_OUT=$@ $(OPENROAD) flow/global_place.tcl)

$(BUILD)/placed.hash: $(BUILD)/global_place.odb flow/repair.tcl $(KIT) constraints/flow.sdc FORCE
	$(hash)

$(BUILD)/placed.odb: $(BUILD)/placed.hash
	$(call stage,repair,STAGE_IN=$(BUILD)/global_place.odb STAGE_OUT=$@ $(OPENROAD) flow/repair.tcl)

# REPORTS
$(BUILD)/reports.hash: $(BUILD)/placed.odb flow/report.tcl flow/ir.tcl flow/image.py $(KIT) constraints/func.sdc constraints/flow.sdc FORCE
	$(hash)

$(BUILD)/reports/func/summary.txt: $(BUILD)/reports.hash
	$(call stage,report_func,MODE=func STAGE_IN=$(BUILD)/placed.odb REPORTS=$(BUILD)/reports $(OPENROAD) flow/report.tcl)
	$(call stage,report_flow,MODE=flow STAGE_IN=$(BUILD)/placed.odb REPORTS=$(BUILD)/reports $(OPENROAD) flow/report.tcl)
	$(call stage,ir,STAGE_IN=$(BUILD)/placed.odb REPORTS=$(BUILD)/reports $(OPENROAD) flow/ir.tcl)
	@grep -h "Percentage drop" $(BUILD)/logs/ir.log
	$(call stage,image,STAGE_IN=$(BUILD)/placed.odb IMAGE=$(BUILD)/reports/placed.png \
	  openroad -python -no_init -threads $(THREADS) -exit flow/image.py)
	@cat $@

place: $(BUILD)/reports/func/summary.txt

# CHECKS
check-floorplan: $(BUILD)/placed.odb
	STAGE_IN=$< FLOORPLAN_DB=$(BUILD)/scan.odb $(OPENROAD) scripts/check_floorplan.tcl

# The same check must reject a copy whose first east pin has been moved by one track.
check-floorplan-fault: $(BUILD)/placed.odb
	@mkdir -p $(BUILD)/fault
	STAGE_IN=$< STAGE_OUT=$(BUILD)/fault/moved_pin.odb $(OPENROAD) scripts/move_east_pin.tcl
	@if STAGE_IN=$(BUILD)/fault/moved_pin.odb FLOORPLAN_DB=$(BUILD)/scan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/fault/check.log 2>&1; then \
	  echo "check_floorplan passed a moved pin"; exit 1; \
	fi
	@grep "FAIL" $(BUILD)/fault/check.log
	@echo "check_floorplan rejected the moved pin"

early: $(BUILD)/placed.odb
	signoff run signoff/tdec.toml --early $<

validate:
	signoff validate signoff/tdec.toml

clean:
	rm -rf $(BUILD)

FORCE:

# LANDING CHECKS
# Everything that a landing must pass, from the model to the placed database.
.PHONY: test
test:
	THREADS=$(THREADS) bash tests/run_all.sh

# BACK END AND WHOLE SIGN-OFF
# Rebuilds from the RTL to GDS, then runs the sign-off command and the project's own scripts. It
# takes hours, so it stays out of the landing checks.
include flow/backend.mk
include flow/views.mk

# The view checks and the sign-off run read the same final database and nothing that the other
# writes, so they run side by side, the view checks on 4 threads.
.PHONY: signoff signoff-release
signoff:
	$(MAKE) final views THREADS=$(THREADS)
	$(MAKE) signoff-release THREADS=$(THREADS)

signoff-release:
	status=0; \
	  { $(MAKE) check-views check-views-fault THREADS=4 > $(BUILD)/logs/check_views.log 2>&1; \
	    echo $$? > $(BUILD)/logs/check_views.status; } & \
	  signoff run signoff/tdec.toml -j $(THREADS) || status=1; \
	  wait; \
	  cat $(BUILD)/logs/check_views.log; \
	  [ "$$(cat $(BUILD)/logs/check_views.status)" = 0 ] || { echo "view checks failed"; status=1; }; \
	  THREADS=$(THREADS) bash scripts/signoff_own.sh $(BUILD)/final.odb build/signoff/tdec/report.json \
	    $(BUILD)/scan.odb || status=1; \
	  exit $$status
