PLACED ?= $(BUILD)/placed.odb
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_LEFS := $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LEFS := $(foreach tag,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

.PHONY: cts route eco signoff_eco finish gds final

# CLOCK TREE
$(BUILD)/cts.hash: $(PLACED) flow/cts.tcl flow/restitch.tcl flow/clock_slew.tcl $(KIT) constraints/flow.sdc FORCE
	$(hash)

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call stage,cts,STAGE_IN=$(PLACED) STAGE_OUT=$@ $(OPENROAD) flow/cts.tcl)
	@grep -h "FLW-030[23]" $(BUILD)/logs/cts.log

cts: $(BUILD)/cts.odb

# ROUTING
$(BUILD)/route.hash: $(BUILD)/cts.odb flow/route.tcl flow/clock_slew.tcl flow/reporting.tcl $(KIT) \
    constraints/flow.sdc FORCE
	$(hash)

$(BUILD)/route.odb: $(BUILD)/route.hash
	$(call stage,route,STAGE_IN=$(BUILD)/cts.odb STAGE_OUT=$@ REPORTS=$(BUILD)/reports $(OPENROAD) flow/route.tcl)
	@grep -h "FLW-04" $(BUILD)/logs/route.log

route: $(BUILD)/route.odb

# REPAIR ON EXTRACTED PARASITICS
# Extraction runs in sessions of its own, because it drops the router's patch wires from the
# database in memory.
ECO_REPORTS := $(BUILD)/reports/eco

$(BUILD)/eco.hash: $(BUILD)/route.odb flow/eco.tcl flow/eco_rounds.sh flow/extract.tcl flow/reporting.tcl \
    flow/clock_slew.tcl $(KIT) constraints/flow.sdc FORCE
	$(hash)

$(BUILD)/eco.odb: $(BUILD)/eco.hash
	@mkdir -p $(ECO_REPORTS)
	$(call stage,extract_route,STAGE_IN=$(BUILD)/route.odb SPEF_OUT=$(ECO_REPORTS)/route.spef LABEL=routed \
	  $(OPENROAD) flow/extract.tcl)
	$(call stage,eco,STAGE_IN=$(BUILD)/route.odb SPEF_IN=$(ECO_REPORTS)/route.spef STAGE_OUT=$@ \
	  ECO_LOG=$(BUILD)/logs/eco.log ECO_PINS=$(ECO_REPORTS)/no_access_pins.txt REPORTS=$(BUILD)/reports \
	  bash flow/eco_rounds.sh $(OPENROAD) flow/eco.tcl)
	$(call stage,extract_eco,STAGE_IN=$@ SPEF_OUT=$(ECO_REPORTS)/eco.spef LABEL="after eco" \
	  $(OPENROAD) flow/extract.tcl)
	@grep -h "FLW-04" $(BUILD)/logs/extract_route.log $(BUILD)/logs/eco.log $(BUILD)/logs/extract_eco.log

eco: $(BUILD)/eco.odb

# SIGN-OFF VIEW ECO
# held.odb differs from eco.odb only by cells of the same footprint, so eco.spef serves for it. The
# targets are found in one session for each corner, and what is left is listed after the repair.
SIGNOFF_ECO := $(BUILD)/reports/signoff_eco
signoff_targets = CORNER=$(1) MODE=func STAGE_IN=$(2) SPEF_IN=$(3) TARGETS=$(SIGNOFF_ECO)/$(4) \
  $(OPENROAD) flow/signoff_eco.tcl

$(BUILD)/signoff_eco.hash: $(BUILD)/eco.odb flow/hold_inputs.tcl flow/signoff_eco.tcl flow/eco_rounds.sh \
    flow/extract.tcl flow/reporting.tcl $(KIT) constraints/flow.sdc constraints/func.sdc /opt/signoff/sdc.tcl FORCE
	$(hash)

$(BUILD)/signoff_eco.odb: $(BUILD)/signoff_eco.hash
	$(call stage,input_hold,STAGE_IN=$(BUILD)/eco.odb SPEF_IN=$(ECO_REPORTS)/eco.spef \
	  STAGE_OUT=$(BUILD)/held.odb REPORTS=$(ECO_REPORTS) $(OPENROAD) flow/hold_inputs.tcl)
	rm -rf $(SIGNOFF_ECO)
	mkdir -p $(SIGNOFF_ECO)
	$(call stage,signoff_targets_FF,$(call signoff_targets,FF,$(BUILD)/held.odb,$(ECO_REPORTS)/eco.spef,targets))
	$(call stage,signoff_targets_SS,$(call signoff_targets,SS,$(BUILD)/held.odb,$(ECO_REPORTS)/eco.spef,targets))
	$(call stage,signoff_targets_TT,$(call signoff_targets,TT,$(BUILD)/held.odb,$(ECO_REPORTS)/eco.spef,targets))
	$(call stage,signoff_eco,STAGE_IN=$(BUILD)/held.odb SPEF_IN=$(ECO_REPORTS)/eco.spef \
	  TARGETS=$(SIGNOFF_ECO)/targets STAGE_OUT=$(BUILD)/signoff_eco.odb REPORTS=$(SIGNOFF_ECO) \
	  ECO_PINS=$(SIGNOFF_ECO)/no_access_pins.txt ECO_LOG=$(BUILD)/logs/signoff_eco.log \
	  bash flow/eco_rounds.sh $(OPENROAD) flow/signoff_eco.tcl)
	$(call stage,extract_signoff_eco,STAGE_IN=$(BUILD)/signoff_eco.odb SPEF_OUT=$(SIGNOFF_ECO)/signoff_eco.spef \
	  LABEL="after signoff eco" $(OPENROAD) flow/extract.tcl)
	$(call stage,signoff_left_FF,$(call signoff_targets,FF,$@,$(SIGNOFF_ECO)/signoff_eco.spef,left))
	$(call stage,signoff_left_SS,$(call signoff_targets,SS,$@,$(SIGNOFF_ECO)/signoff_eco.spef,left))
	$(call stage,signoff_left_TT,$(call signoff_targets,TT,$@,$(SIGNOFF_ECO)/signoff_eco.spef,left))
	@grep -h "FLW-07[78]" $(BUILD)/logs/signoff_eco.log
	@echo "signoff eco: targets left"
	@cat $(SIGNOFF_ECO)/left/*.txt

signoff_eco: $(BUILD)/signoff_eco.odb

# FILL AND FINAL CHECKS
$(BUILD)/final.hash: $(BUILD)/signoff_eco.odb flow/finish.tcl flow/image.py $(KIT) FORCE
	$(hash)

$(BUILD)/final.odb: $(BUILD)/final.hash
	$(call stage,finish,STAGE_IN=$(BUILD)/signoff_eco.odb STAGE_OUT=$@ NETLIST_OUT=$(BUILD)/final.v \
	  DEF_OUT=$(BUILD)/final.def $(OPENROAD) flow/finish.tcl)
	$(call stage,image_final,STAGE_IN=$@ IMAGE=$(BUILD)/reports/final.png \
	  openroad -python -no_init -threads $(THREADS) -exit flow/image.py)

finish: $(BUILD)/final.odb

# GDS
# The .lyt names its LEFs relative to the DEF's folder, so it is written for that folder. No SRAM
# has a layout in the kit, so the macros stay empty cells.
$(BUILD)/final.gds: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/gds/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(BUILD)
	$(call stage,gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tdec \
	  -rd in_def=$(BUILD)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/gds/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@! grep -h "ERROR" $(BUILD)/logs/gds.log

gds: $(BUILD)/final.gds

final: $(BUILD)/final.gds
