# HAND-OFF VIEWS
# One OpenROAD session per timing model, each with only its own corner loaded. The slow
# session also writes the abstract and the constraints.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow fast typical
VIEW_INPUTS = $(BUILD)/6_final.odb flow/views.tcl flow/corners.tcl flow/platform.tcl $(SDC)

.PHONY: views
views: $(addprefix $(VIEWS)/,orxeq.lef orxeq.sdc orxeq.v orxeq.spef orxeq.gds summary.txt) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/orxeq_$(corner).lib)

$(VIEWS)/orxeq_slow.lib $(VIEWS)/orxeq.lef $(VIEWS)/orxeq.sdc &: $(VIEW_INPUTS)
	$(call stage,FLOW_CORNERS=slow WRITE_ABSTRACT=1 $(OPENROAD) flow/views.tcl,7_views_slow)

$(VIEWS)/orxeq_%.lib: $(VIEW_INPUTS)
	$(call stage,FLOW_CORNERS=$* $(OPENROAD) flow/views.tcl,7_views_$*)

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

$(VIEWS)/summary.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/orxeq_$(corner).lib)
	cat $(foreach corner,$(VIEW_CORNERS),$(BUILD)/reports/views_$(corner).txt) > $@
