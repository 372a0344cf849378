# ============================================================================
# views.mk  Hand-off views of the final database
# ============================================================================

HANDOFF_DIR  := $(FLOW_BUILD)/handoff
VIEW_CORNERS := SS FF

# The timing models cannot carry the crossing limits between clk and pclk
# (set_max_delay to a clock), which laypnr reports as LPN-0006. A port path
# that crosses is then timed tighter than the constraints ask, never looser.
LAYPNR_VIEWS := $(LAYPNR) --allow LPN-0006

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) $(HANDOFF_DIR)/$(TOP).gds
	@ls -l $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Timing model and parasitics, one session a corner
# ----------------------------------------------------------------------------

# The SS session also writes the abstract and the constraints.
define corner_views
$(call step_inputs,views_$(1),flow/views.tcl flow/flow.tcl constraints/views.sdc constraints/func.sdc \
    $(FLOW_BUILD)/6_final.odb,6_final)

$(HANDOFF_DIR)/$(TOP)_$(1).lib: $$(call redo_if_changed,views_$(1)) | $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(FLOW_BUILD)/logs
	$$(LAYOUT_ENV) VIEW_CORNER=$(1) $(LAYPNR_VIEWS) -exit flow/views.tcl \
	    > $(FLOW_BUILD)/logs/views_$(1).log 2>&1 \
	    || (rm -f $$@; tail -30 $(FLOW_BUILD)/logs/views_$(1).log; false)
	@grep -h "^Views at" $(FLOW_BUILD)/logs/views_$(1).log
	$$(call record_inputs,views_$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

# ----------------------------------------------------------------------------
# Netlist and GDS
# ----------------------------------------------------------------------------

$(eval $(call step_inputs,handoff_files,$(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.gds,gds))

$(HANDOFF_DIR)/$(TOP).gds: $(call redo_if_changed,handoff_files) | $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(FLOW_BUILD)/6_final.gds $@
	grep -q "^module $(TOP)\b" $(HANDOFF_DIR)/$(TOP).v || (rm -f $@; echo "$(TOP).v has no module $(TOP)"; false)
	grep -aq "$(TOP)" $@ || (rm -f $@; echo "$(TOP).gds has no cell $(TOP)"; false)
	$(call record_inputs,handoff_files)
