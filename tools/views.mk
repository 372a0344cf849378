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

# views/ holds copies of the abstract and the timing models for integration
# without a build. Sign-off compares them with the views just built, so only
# views-commit writes them, never views or signoff.
COMMITTED_VIEWS := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)
VIEWS_DIR       ?= views

.PHONY: views-commit
views-commit: views
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) $(VIEWS_DIR)/

# ----------------------------------------------------------------------------
# Timing model and parasitics, one session a corner
# ----------------------------------------------------------------------------

# The SS session also writes the abstract and the constraints.
define corner_views
$(call step_inputs,views_$(1),flow/views.tcl flow/flow.tcl constraints/views.sdc constraints/func.sdc $(CONFIG_FILES) \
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

# ----------------------------------------------------------------------------
# Timing models read back against the routed block
# ----------------------------------------------------------------------------

# Port slacks of the routed block come from OpenROAD on its netlist and SPEF,
# one corner a session. Each model is then timed in a top with the same
# constraints and compared port by port.
MODELS_BUILD ?= $(BUILD)/models

$(MODELS_BUILD)/flat_%.tsv: $(HANDOFF_DIR)/$(TOP)_%.lib $(FLOW_BUILD)/6_final.odb scripts/port_slack.tcl \
        flow/flow.tcl constraints/func.sdc $(CONFIG_FILES)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) MODEL_CORNER=$* FLAT_NETLIST=$(FLOW_BUILD)/6_final.v FLAT_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef \
	    SLACK_FILE=$@.part openroad -no_splash -no_init -exit scripts/port_slack.tcl > $(MODELS_BUILD)/flat_$*.log 2>&1 \
	    || (grep -E "^(FAIL|Error|\[ERROR)" $(MODELS_BUILD)/flat_$*.log || tail -20 $(MODELS_BUILD)/flat_$*.log; \
	        rm -f $@.part; false)
	@grep -h "^Port slacks" $(MODELS_BUILD)/flat_$*.log
	mv $@.part $@

# $(call CHECK_MODEL,CORNER,LIBERTY,LOG)
CHECK_MODEL = $(LAYOUT_ENV) MODEL_CORNER=$(1) MODEL_LIB=$(2) MODEL_LEF=$(HANDOFF_DIR)/$(TOP).lef \
    SLACK_FILE=$(MODELS_BUILD)/flat_$(1).tsv openroad -no_splash -no_init -exit scripts/check_models.tcl > $(3) 2>&1; \
    status=$$?; grep -E -v "^\[(INFO|WARNING)" $(3); exit $$status

.PHONY: check-models check-models-fails
check-models: $(foreach corner,$(VIEW_CORNERS),$(MODELS_BUILD)/flat_$(corner).tsv)
	@status=0; for corner in $(VIEW_CORNERS); do \
	    ($(call CHECK_MODEL,$$corner,$(HANDOFF_DIR)/$(TOP)_$$corner.lib,$(MODELS_BUILD)/check_$$corner.log)) || status=1; \
	done; exit $$status

# The check must fail on an FF model that has lost the hold arc of
# m_eq_tready.
DROPPED_ARC := $(MODELS_BUILD)/dropped_arc_FF.lib

check-models-fails: $(MODELS_BUILD)/flat_FF.tsv
	python3 tests/cases/drop_timing_group.py $(HANDOFF_DIR)/$(TOP)_FF.lib $(DROPPED_ARC) m_eq_tready hold_rising
	@$(call EXPECT_FAIL,$(call CHECK_MODEL,FF,$(DROPPED_ARC),$(MODELS_BUILD)/check_dropped_arc.log), \
	    $(MODELS_BUILD)/check_dropped_arc.out,model read-back,^FAIL +m_eq_tready has no hold arc)

# ----------------------------------------------------------------------------
# Interface against release 1.0
# ----------------------------------------------------------------------------

# The chip places eight instances on the models of release 1.0, kept in
# views/release_1.0/ and never rewritten. A new model may move from them by
# VIEW_LIMIT ps at most, in the direction that hurts the chip. A clock's
# minimum period and pulse width are held to its period instead.
VIEWS_RELEASE := views/release_1.0
VIEW_LIMIT    := 5
CLK_PERIOD_PS := $(shell python3 -c 'import json; print(round(1000 * json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"]))')

# $(call COMPARE_VIEWS,CORNER,LIBERTY)
COMPARE_VIEWS = python3 scripts/compare_views.py --corner $(1) --reference $(VIEWS_RELEASE)/$(TOP)_$(1).lib \
    --model $(2) --limit $(VIEW_LIMIT) --period clk=$(CLK_PERIOD_PS) --period pclk=8000 $(VIEW_ARC_LIMITS)

.PHONY: check-views-release check-views-release-fails
check-views-release: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
	@status=0; for corner in $(VIEW_CORNERS); do \
	    $(call COMPARE_VIEWS,$$corner,$(HANDOFF_DIR)/$(TOP)_$$corner.lib) || status=1; \
	done; exit $$status

# The bad copies start from the release models, not from the build, so each
# differs from its reference by exactly its shift: 6 ps, or for an APB setup
# arc 1 ps past its own limit where it has one.
LATE_SETUP_SHIFT ?= 6
LATE_SETUP   := $(MODELS_BUILD)/late_setup_SS.lib
LATE_CLOCK   := $(MODELS_BUILD)/late_clock_FF.lib
EARLY_OUTPUT := $(MODELS_BUILD)/early_output_FF.lib
LONG_PERIOD  := $(MODELS_BUILD)/long_period_SS.lib
SHIFT_GROUP  := python3 tests/cases/shift_timing_group.py

check-views-release-fails:
	@mkdir -p $(MODELS_BUILD)
	$(SHIFT_GROUP) $(VIEWS_RELEASE)/$(TOP)_SS.lib $(LATE_SETUP) apb_psel setup_rising $(LATE_SETUP_SHIFT)
	$(SHIFT_GROUP) $(VIEWS_RELEASE)/$(TOP)_FF.lib $(LATE_CLOCK) clk max_clock_tree_path 6
	$(SHIFT_GROUP) $(VIEWS_RELEASE)/$(TOP)_FF.lib $(EARLY_OUTPUT) m_eq_tvalid rising_edge -6
	$(SHIFT_GROUP) $(VIEWS_RELEASE)/$(TOP)_SS.lib $(LONG_PERIOD) clk minimum_period 100
	@$(call EXPECT_FAIL,$(call COMPARE_VIEWS,SS,$(LATE_SETUP)), \
	    $(MODELS_BUILD)/late_setup.out,release interface,^FAIL +SS apb_psel pclk setup_rising rise_constraint: worse by $(LATE_SETUP_SHIFT)\.0 ps)
	@$(call EXPECT_FAIL,$(call COMPARE_VIEWS,FF,$(LATE_CLOCK)), \
	    $(MODELS_BUILD)/late_clock.out,release interface,^FAIL +FF clk - max_clock_tree_path cell_rise: worse by 6\.0 ps)
	@$(call EXPECT_FAIL,$(call COMPARE_VIEWS,FF,$(EARLY_OUTPUT)), \
	    $(MODELS_BUILD)/early_output.out,release interface,^FAIL +FF m_eq_tvalid clk rising_edge cell_fall: worse by 6\.0 ps)
	@$(call EXPECT_FAIL,$(call COMPARE_VIEWS,SS,$(LONG_PERIOD)), \
	    $(MODELS_BUILD)/long_period.out,release interface,^FAIL +SS clk clk minimum_period rise_constraint: 1017\.1 ps exceeds)

# ----------------------------------------------------------------------------
# Arcs of a new layout against release 1.0
# ----------------------------------------------------------------------------

# ECO 1's configuration and the speed grade are laid out anew and timed at
# the chip on their own models, so their arcs are reported against release
# 1.0's and not judged (make ECO=eco1 views-report, make GRADE=1200
# views-report). Only a model that cannot be read fails.
VIEW_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(MODELS_BUILD)/release_1.0_$(corner).txt)

.PHONY: views-report views-report-fails
views-report: $(VIEW_REPORTS)
	@grep -h "^Report" $(VIEW_REPORTS)

$(MODELS_BUILD)/release_1.0_%.txt: $(HANDOFF_DIR)/$(TOP)_%.lib $(VIEWS_RELEASE)/$(TOP)_%.lib scripts/compare_views.py
	@mkdir -p $(@D)
	python3 scripts/compare_views.py --report --corner $* --reference $(VIEWS_RELEASE)/$(TOP)_$*.lib \
	    --model $< > $@.part || (cat $@.part; rm -f $@.part; false)
	mv $@.part $@

# The report must fail on a model cut off halfway.
CUT_MODEL := $(MODELS_BUILD)/cut_SS.lib

views-report-fails:
	@mkdir -p $(MODELS_BUILD)
	head -n $$(( $$(wc -l < $(VIEWS_RELEASE)/$(TOP)_SS.lib) / 2 )) $(VIEWS_RELEASE)/$(TOP)_SS.lib > $(CUT_MODEL)
	@$(call EXPECT_FAIL,python3 scripts/compare_views.py --report --corner SS \
	    --reference $(VIEWS_RELEASE)/$(TOP)_SS.lib --model $(CUT_MODEL), \
	    $(MODELS_BUILD)/cut_model.out,arc report,^Report SS: model .* cannot be read)
