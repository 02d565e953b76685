# HAND-OFF VIEWS
# One OpenROAD session per timing model, each with only its own corner loaded. The slow
# session also writes the abstract and the constraints.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow fast typical
SHIFT_CORNERS = slow fast
SHIFT_SDC = constraints/shift.sdc
VIEW_INPUTS = $(BUILD)/6_final.odb flow/views.tcl flow/corners.tcl flow/platform.tcl $(SDC)
MODEL_TAGS = $(VIEW_CORNERS) $(addprefix shift_,$(SHIFT_CORNERS))
MODELS = $(foreach tag,$(MODEL_TAGS),orxeq_$(tag).lib orxeq_$(tag)_min.lib)

.PHONY: views
views: $(addprefix $(VIEWS)/,orxeq.lef orxeq.sdc orxeq.v orxeq.spef orxeq.gds summary.txt $(MODELS))

$(VIEWS)/orxeq_slow.lib $(VIEWS)/orxeq.lef $(VIEWS)/orxeq.sdc &: $(VIEW_INPUTS)
	$(call stage,FLOW_CORNERS=slow WRITE_ABSTRACT=1 $(OPENROAD) flow/views.tcl,7_views_slow)

$(VIEWS)/orxeq_%.lib: $(VIEW_INPUTS)
	$(call stage,FLOW_CORNERS=$* $(OPENROAD) flow/views.tcl,7_views_$*)

# Scan shift models at SS and FF, from the shift constraints
$(VIEWS)/orxeq_shift_%.lib: $(VIEW_INPUTS) $(SHIFT_SDC)
	$(call stage,FLOW_CORNERS=$* VIEW_MODE=shift SDC_FILE=$(SHIFT_SDC) $(OPENROAD) flow/views.tcl,7_views_shift_$*)

# The min model of each corner and mode: the model's timing checks with the clock-to-output
# arcs of a session whose cell libraries take the lower end of each capacitance range, the
# early arrivals. The chip reads it with read_liberty -min beside the model with -max.
$(VIEWS)/early/orxeq_%.lib: $(VIEW_INPUTS) $(SHIFT_SDC)
	$(call stage,VIEW_EARLY=1 $(if $(filter shift_%,$*),VIEW_MODE=shift SDC_FILE=$(SHIFT_SDC)) \
	  FLOW_CORNERS=$(patsubst shift_%,%,$*) $(OPENROAD) flow/views.tcl,7_views_early_$*)

MIN_MODELS = $(foreach tag,$(MODEL_TAGS),$(VIEWS)/orxeq_$(tag)_min.lib)
$(MIN_MODELS): $(VIEWS)/orxeq_%_min.lib: $(VIEWS)/orxeq_%.lib $(VIEWS)/early/orxeq_%.lib flow/min_model.py
	python3 flow/min_model.py $(VIEWS)/orxeq_$*.lib $(VIEWS)/early/orxeq_$*.lib $@ orxeq_$*_min

# The final stage writes the netlist without fill and decaps, and the SPEF, beside its database
$(VIEWS)/orxeq.v: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

$(VIEWS)/orxeq.spef: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.spef $@

$(VIEWS)/orxeq.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/summary.txt: $(addprefix $(VIEWS)/,$(MODELS))
	cat $(foreach tag,$(MODEL_TAGS),$(BUILD)/reports/views_$(tag).txt) > $@

# MODEL CHECK
# Each model at SS and FF is timed at the ports and compared with flat timing of the final
# database. CHECK_MODELS_DIR points the check at other copies of the models.
# Models named by CHECK_MODELS_DIR are checked as they are, without a rule to rebuild them
# or the database; by default the build's models are brought up to date first.
CHECK_MODELS_DIR ?=
CHECK_MODEL_TAGS ?= slow fast shift_slow shift_fast
CHECKED_MODELS = $(foreach tag,$(CHECK_MODEL_TAGS),$(VIEWS)/orxeq_$(tag).lib $(VIEWS)/orxeq_$(tag)_min.lib)

.PHONY: check-models
check-models: $(if $(CHECK_MODELS_DIR),,$(CHECKED_MODELS))
	CHECK_ODB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final.spef CHECK_MODELS_DIR=$(or $(CHECK_MODELS_DIR),$(VIEWS)) \
	  CHECK_MODEL_TAGS="$(CHECK_MODEL_TAGS)" CHECK_WORK=$(BUILD)/checks/models FLOW_HOME=$(FLOW_HOME) \
	  THREADS=$(THREADS) tclsh scripts/check_models.tcl

# COMMITTED VIEWS
# The abstract and the models that integration reads are kept in views/, where sign-off
# compares them with the rebuilt ones. The ECO's are kept in views/orxeq_eco1/.
COMMITTED_VIEWS = orxeq.lef $(MODELS)
COMMIT_DIR ?= views

.PHONY: commit-views
commit-views: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p $(COMMIT_DIR)
	for view in $(COMMITTED_VIEWS); do cp $(VIEWS)/$$view $(COMMIT_DIR)/$$view; done
