# PATCHED COPY
# The frozen sources stay as release 1.0 left them. The change lives in one patch, applied to a copy
# under build/, whose own Makefile synthesizes it with the frozen settings.
ECO_PATCH := eco/frame-status.patch
ECO_SRC := build/eco/src
ECO_COPIED := Makefile design.json $(shell git ls-files rtl tb model tests scripts flow constraints)
ECO_SYNTH := $(ECO_SRC)/build/flow/p1/synth.v
RELEASE := build/flow/p1

.PHONY: eco-copy eco-synth

build/eco/src.hash: $(ECO_PATCH) $(ECO_COPIED) FORCE
	$(hash)

# Sign-off resolves the paths of a design description from the project's root, so the copy's
# description is written again with its paths under the copy.
build/eco/design.json: build/eco/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/design_paths.py $(ECO_SRC) > $@

eco-copy: build/eco/design.json

$(ECO_SYNTH): build/eco/design.json
	$(MAKE) --no-print-directory -C $(ECO_SRC) synth TAG= THREADS=$(THREADS)

eco-synth: $(ECO_SYNTH)

# ECO ON THE RELEASE 1.0 DATABASE
# With TAG=-eco the build folder is build/flow/p1-eco, the back end of release 1.0 is not loaded, and
# the hand-off views and their checks are made from the ECO database.
ifeq ($(TAG),-eco)
ECO_REPORTS := $(BUILD)/reports/eco

.PHONY: eco eco-final

$(BUILD)/eco.hash: $(RELEASE)/final.odb $(ECO_SYNTH) eco/registers.tcl eco/cones.tcl eco/frame_status.tcl eco/common.tcl \
    eco/repair.tcl flow/eco_rounds.sh flow/extract.tcl flow/reporting.tcl $(KIT) constraints/flow.sdc FORCE
	$(hash)

$(BUILD)/eco.odb: $(BUILD)/eco.hash
	@mkdir -p $(ECO_REPORTS)
	$(call stage,eco_registers,STAGE_IN=$(RELEASE)/final.odb REGISTERS_OUT=$(ECO_REPORTS)/registers.txt \
	  $(OPENROAD) eco/registers.tcl)
	$(call stage,eco_cones,NETLIST=$(ECO_SYNTH) REGISTERS_IN=$(ECO_REPORTS)/registers.txt \
	  CONES_OUT=$(ECO_REPORTS)/cones.tcl $(OPENROAD) eco/cones.tcl)
	$(call stage,eco_edit,STAGE_IN=$(RELEASE)/final.odb CONES_IN=$(ECO_REPORTS)/cones.tcl \
	  STAGE_OUT=$(BUILD)/routed.odb REPORTS=$(ECO_REPORTS) ECO_LOG=$(BUILD)/logs/eco_edit.log \
	  ECO_PINS=$(ECO_REPORTS)/no_access_pins.txt bash flow/eco_rounds.sh $(OPENROAD) eco/frame_status.tcl)
	$(call stage,eco_extract,STAGE_IN=$(BUILD)/routed.odb SPEF_OUT=$(ECO_REPORTS)/routed.spef LABEL="eco routed" \
	  $(OPENROAD) flow/extract.tcl)
	$(call stage,eco_repair,STAGE_IN=$(BUILD)/routed.odb SPEF_IN=$(ECO_REPORTS)/routed.spef STAGE_OUT=$@ \
	  REPORTS=$(ECO_REPORTS) ECO_LOG=$(BUILD)/logs/eco_repair.log ECO_PINS=$(ECO_REPORTS)/no_access_pins.txt \
	  bash flow/eco_rounds.sh $(OPENROAD) eco/repair.tcl)
	$(call stage,eco_extract_final,STAGE_IN=$@ SPEF_OUT=$(ECO_REPORTS)/eco.spef LABEL="after eco" \
	  $(OPENROAD) flow/extract.tcl)
	@grep -h "FLW-04\|FLW-07" $(BUILD)/logs/eco_*.log

eco: $(BUILD)/eco.odb

$(BUILD)/final.hash: $(BUILD)/eco.odb flow/hold_inputs.tcl flow/finish.tcl flow/image.py $(KIT) FORCE
	$(hash)

$(BUILD)/final.odb: $(BUILD)/final.hash
	$(call stage,eco_input_hold,STAGE_IN=$(BUILD)/eco.odb SPEF_IN=$(ECO_REPORTS)/eco.spef \
	  STAGE_OUT=$(BUILD)/held.odb REPORTS=$(ECO_REPORTS) $(OPENROAD) flow/hold_inputs.tcl)
	$(call stage,finish,STAGE_IN=$(BUILD)/held.odb STAGE_OUT=$@ NETLIST_OUT=$(BUILD)/final.v \
	  DEF_OUT=$(BUILD)/final.def $(OPENROAD) flow/finish.tcl)
	$(call stage,image_final,STAGE_IN=$@ IMAGE=$(BUILD)/reports/final.png \
	  openroad -python -no_init -threads $(THREADS) -exit flow/image.py)

# GDS, as for release 1.0
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ECO_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(BUILD)/final.gds: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/gds/klayout.lyt \
	  --lef-files $(ECO_LEFS) --reference-dir $(BUILD)
	$(call stage,gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tdec \
	  -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(foreach tag,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/gds/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@! grep -h "ERROR" $(BUILD)/logs/gds.log

eco-final: $(BUILD)/final.gds

# ROUTING ATTEMPT
# Routes only the nets of the patch on the placed ECO database, with every other net held, and
# reports the markers left. The ECO stage does not use its result.
.PHONY: eco-route-attempt
$(BUILD)/attempt.odb: $(BUILD)/eco.odb eco/snapshot.tcl eco/route_attempt.tcl
	$(call stage,eco_snapshot,STAGE_IN=$(RELEASE)/final.odb SNAPSHOT_OUT=$(ECO_REPORTS)/release_snapshot.tcl \
	  $(OPENROAD) eco/snapshot.tcl)
	$(call stage,eco_attempt,STAGE_IN=$(BUILD)/edit_placed.odb SNAPSHOT_IN=$(ECO_REPORTS)/release_snapshot.tcl \
	  STAGE_OUT=$@ REPORTS=$(ECO_REPORTS) ECO_PINS=$(ECO_REPORTS)/attempt_pins.txt $(OPENROAD) eco/route_attempt.tcl)

eco-route-attempt: $(BUILD)/attempt.odb

endif
