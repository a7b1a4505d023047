VIEW_CORNERS := SS TT FF
VIEWS_PARASITICS ?= extract

# Views on estimated parasitics are for trials before routing and never share the hand-off folder.
VIEWS_DIR := $(BUILD)/views$(if $(filter estimate,$(VIEWS_PARASITICS)),-estimate)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tdec_$(corner).lib)

.PHONY: views check-views check-views-fault

# ABSTRACT, NETLISTS, PINS, PARASITICS AND SDC
$(VIEWS_DIR)/views.hash: $(BUILD)/final.odb flow/views.tcl $(KIT) constraints/func.sdc FORCE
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

views: $(VIEW_LIBS)

# CHECKS
check-views: $(VIEW_LIBS)
	python3 scripts/check_lef_bands.py $(VIEWS_DIR)/tdec.lef
	VIEWS=$(VIEWS_DIR) THREADS=$(THREADS) $(OPENROAD) scripts/check_models.tcl

# Both checks must reject a copy of their input with one deliberate fault.
check-views-fault: $(VIEW_LIBS)
	bash tests/views/lef_fault.sh $(VIEWS_DIR)
	THREADS=$(THREADS) bash tests/views/model_fault.sh $(VIEWS_DIR)
