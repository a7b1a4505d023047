VIEW_CORNERS := SS TT FF
VIEWS_PARASITICS ?= extract

# Views on estimated parasitics are for trials before routing and never share the hand-off folder.
VIEWS_DIR := $(BUILD)/views$(if $(filter estimate,$(VIEWS_PARASITICS)),-estimate)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tdec_$(corner).lib)
VIEW_SDCS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tdec_$(mode)_$(corner).sdc))

.PHONY: views check-views check-views-fault

# ABSTRACT, NETLISTS, PINS AND PARASITICS
$(VIEWS_DIR)/views.hash: $(BUILD)/final.odb flow/views.tcl $(KIT) FORCE
	$(hash)

$(VIEWS_DIR)/tdec.spef: $(VIEWS_DIR)/views.hash
	$(call stage,views,STAGE_IN=$(BUILD)/final.odb VIEWS_OUT=$(VIEWS_DIR) \
	  VIEWS_PARASITICS=$(VIEWS_PARASITICS) $(OPENROAD) flow/views.tcl)
	@grep -h "FLW-060" $(BUILD)/logs/views.log

# TIMING MODELS
$(VIEWS_DIR)/models.hash: $(BUILD)/final.odb $(VIEWS_DIR)/tdec.spef flow/views.tcl flow/settings.tcl \
    constraints/views.sdc FORCE
	$(hash)

$(VIEWS_DIR)/tdec_%.lib: $(VIEWS_DIR)/models.hash
	$(call stage,views_$*,STAGE_IN=$(BUILD)/final.odb VIEWS_OUT=$(VIEWS_DIR) CORNER=$* \
	  $(OPENROAD) flow/views.tcl)

# STANDALONE SDC, ONE FOR EACH MODE AND CORNER
# The port budgets are measured on the database, so the SDCs are written again when it changes, and
# when the mode constraints or the procedures that they source change.
$(VIEWS_DIR)/sdc.hash: $(BUILD)/final.odb $(VIEWS_DIR)/tdec.spef flow/views.tcl flow/settings.tcl \
    constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl FORCE
	$(hash)

$(VIEWS_DIR)/tdec_func_%.sdc: $(VIEWS_DIR)/sdc.hash
	$(call stage,views_func_$*,STAGE_IN=$(BUILD)/final.odb VIEWS_OUT=$(VIEWS_DIR) CORNER=$* MODE=func \
	  $(OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/tdec_shift_%.sdc: $(VIEWS_DIR)/sdc.hash
	$(call stage,views_shift_$*,STAGE_IN=$(BUILD)/final.odb VIEWS_OUT=$(VIEWS_DIR) CORNER=$* MODE=shift \
	  $(OPENROAD) flow/views.tcl)

views: $(VIEW_LIBS) $(VIEW_SDCS)

# CHECKS
check-views: $(VIEW_LIBS) $(VIEW_SDCS)
	python3 scripts/check_lef_bands.py $(VIEWS_DIR)/tdec.lef
	openroad -python -no_init -exit scripts/check_pins_lef.py $(VIEWS_DIR)/tdec.lef $(BUILD)/final.odb
	THREADS=$(THREADS) python3 scripts/check_sdc_views.py $(VIEWS_DIR)
	VIEWS=$(VIEWS_DIR) THREADS=$(THREADS) $(OPENROAD) scripts/check_models.tcl
	for corner in SS FF; do \
	  VIEWS=$(VIEWS_DIR) CORNER=$$corner sta -no_init -exit scripts/abutment_hold.tcl \
	    > $(VIEWS_DIR)/abutment_$$corner.log 2>&1 || { tail -5 $(VIEWS_DIR)/abutment_$$corner.log; exit 1; }; \
	  grep "abutment_hold: $$corner" $(VIEWS_DIR)/abutment_$$corner.log; \
	done

# Every check must reject a copy of its input with one deliberate fault.
check-views-fault: $(VIEW_LIBS) $(VIEW_SDCS)
	bash tests/views/lef_fault.sh $(VIEWS_DIR)
	bash tests/views/pin_fault.sh $(VIEWS_DIR) $(BUILD)/final.odb
	THREADS=$(THREADS) bash tests/views/sdc_fault.sh $(VIEWS_DIR)
	THREADS=$(THREADS) bash tests/views/model_fault.sh $(VIEWS_DIR)
	bash tests/views/abutment_fault.sh $(VIEWS_DIR)
