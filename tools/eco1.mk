# ============================================================================
# eco1.mk  ECO 1 sources, layout stages and sign-off
# ============================================================================

# The patched copy of the RTL, testbench and model, the ECO's synthesis and
# its layout stages live in ECO1_BUILD. The base build stays in build/flow.
ECO1_BUILD   := $(BUILD)/eco1
ECO1_SOURCES := $(ECO1_BUILD)/src
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO1_CONFIG  := signoff/$(TOP)_eco1.toml

# ----------------------------------------------------------------------------
# Layout stages of an ECO build (make ECO=eco1)
# ----------------------------------------------------------------------------

ifeq ($(ECO),eco1)
FLOW_BUILD   := $(ECO1_BUILD)
DESIGN_FILE  := eco/design.json
ECO_BASE_ODB := $(BUILD)/flow/5_6_swap.odb
ECO_STAGES   := \
    eco1_0_start:eco1_start:base \
    eco1_1_patch:eco1_patch:eco1_0_start \
    eco1_2_route:eco1_route:eco1_1_patch \
    6_final:eco1_final:eco1_2_route
ECO_ENV      := BASE_BUILD=$(BUILD)/flow
STAGE_HOOK   := tools/eco_stage.tcl
VIEWS_DIR    := views/eco1
MODELS_BUILD := $(ECO1_BUILD)/models
CHECKS_BUILD := $(ECO1_BUILD)/checks

# The wider address decode lies on the APB inputs' paths into the pclk
# registers, which have 3.6 ns budgets each way in an 8 ns period.
VIEW_ARC_LIMITS  := --arc-limit 'apb_*:pclk:setup_rising=25'
LATE_SETUP_SHIFT := 26
SIGNOFF_SPEF_DIR := $(BUILD)/signoff_eco1/parasitics
CHAIN_REPORT     := $(BUILD)/flow/scan_chains.rpt
CAPTURE_TRACED   := $(BUILD)/flow/3_3_place.v
RTL_ROOT         := $(ECO1_SOURCES)
SCAN_STAGE       := 6_final

# The patch is written from the start netlist and placement.
ECO1_PATCH_CELLS  := $(ECO1_BUILD)/eco1_patch_cells.tcl
ECO1_LIBERTY      := $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,LVT RVT SLVT,\
                         $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*.lib.gz)))
eco1_1_patch_extra := scripts/eco1_patch.py $(ECO1_PATCH_CELLS)
endif

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The copy is made afresh in a scratch folder and replaces the last one only
# where a file's content differs, so that a new date alone redoes nothing.
# The whole recipe holds a lock, because make ci starts several parts that
# each make the copy, and two of them at once would share the scratch folder.
ECO1_SOURCES_LOCK := $(ECO1_BUILD)/src.lock

.PHONY: eco1-sources
eco1-sources:
	@mkdir -p $(ECO1_BUILD)
	exec 9> $(ECO1_SOURCES_LOCK) && flock 9 || exit 1; \
	rm -rf $(ECO1_BUILD)/src.new && mkdir -p $(ECO1_BUILD)/src.new || exit 1; \
	cp -r rtl tb model $(ECO1_BUILD)/src.new/ || exit 1; \
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_BUILD)/src.new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done; \
	mkdir -p $(ECO1_SOURCES) && rsync -rc --delete $(ECO1_BUILD)/src.new/ $(ECO1_SOURCES)/ || exit 1; \
	rm -rf $(ECO1_BUILD)/src.new

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

# Written again on every ECO build and replaced only where it differs, so
# the patch stage's signature follows its content.
ifeq ($(ECO),eco1)
$(ECO1_PATCH_CELLS): FORCE | $(ECO1_BUILD)/eco1_0_start.odb
	python3 scripts/eco1_patch.py $(ECO1_BUILD)/eco1_0_start.v $(ECO1_BUILD)/eco1_0_start.def \
	    $(ECO1_LIBERTY) -o $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_BUILD)/eco1_1_patch.odb: | $(ECO1_PATCH_CELLS)
endif

ifeq ($(ECO),eco1)
$(ECO1_BUILD)/eco1_2_route.odb: private THREADS = $(ROUTE_THREADS)
endif

# ----------------------------------------------------------------------------
# Sign-off chain of ECO 1 (make ECO=eco1 eco1-chain, from make signoff)
# ----------------------------------------------------------------------------

# The own checks that read the layout or the patched RTL run on ECO 1's;
# the scan chains and the traced captures are the base's, which the ECO
# leaves as they are.
ECO1_CHECKS := check-scan check-capture check-reset check-counters check-leakage
ECO1_CHECKS_FAIL := check-scan-fails check-capture-fails check-reset-fails check-counters-fails check-leakage-fails

ifeq ($(ECO),eco1)
.PHONY: eco1-chain eco1-checks
eco1-chain: eco1-check-preroute .WAIT views .WAIT signoff-run .WAIT eco1-checks .WAIT check-models \
    .WAIT check-models-fails .WAIT check-views-release .WAIT check-views-release-fails .WAIT timing-record \
    .WAIT check-rtl-release-eco1-fails .WAIT check-rtl-release-eco1

eco1-checks: $(ECO1_CHECKS) .WAIT $(ECO1_CHECKS_FAIL)
endif

# ----------------------------------------------------------------------------
# Timing models of the patched database before routing
# ----------------------------------------------------------------------------

# Before routing the patched database has open nets, which the extraction
# refuses, so the start and the patched database are both timed on
# placement estimates, and the patched models are held to the start's with
# the ECO's limits, clock limits included, as estimates put the clk minimum
# period of both above the period. The binding comparison is that of the
# routed models.
ECO1_PREROUTE := $(ECO1_BUILD)/preroute

ifeq ($(ECO),eco1)
.PHONY: eco1-check-preroute
eco1-check-preroute: $(ECO1_BUILD)/eco1_1_patch.odb
	@mkdir -p $(ECO1_PREROUTE)
	for stage in eco1_0_start eco1_1_patch; do \
	    for corner in $(VIEW_CORNERS); do \
	        $(LAYOUT_ENV) VIEW_CORNER=$$corner MODEL_STAGE=$$stage MODEL_FILE=$(ECO1_PREROUTE)/$${stage}_$$corner.lib \
	            $(LAYPNR_VIEWS) -exit flow/eco1_models.tcl > $(ECO1_PREROUTE)/$${stage}_$$corner.log 2>&1 \
	            || { tail -20 $(ECO1_PREROUTE)/$${stage}_$$corner.log; exit 1; }; \
	    done; \
	done
	@status=0; for corner in $(VIEW_CORNERS); do \
	    python3 scripts/compare_views.py --corner $$corner --reference $(ECO1_PREROUTE)/eco1_0_start_$$corner.lib \
	        --model $(ECO1_PREROUTE)/eco1_1_patch_$$corner.lib --limit $(VIEW_LIMIT) --clock-limits change \
	        $(VIEW_ARC_LIMITS) || status=1; \
	done; exit $$status
endif

# ----------------------------------------------------------------------------
# Standard-cell leakage at SS, 100 C
# ----------------------------------------------------------------------------

LEAKAGE_LIMIT_MW := 0.655
CHECK_LEAKAGE     = python3 scripts/check_leakage.py $(1) $(LEAKAGE_LIMIT_MW)

.PHONY: check-leakage check-leakage-fails
check-leakage: $(FLOW_BUILD)/6_final.odb
	$(call CHECK_LEAKAGE,$(FLOW_BUILD)/logs/6_final.log)

# The check must fail on a final report 6 uW over the limit.
check-leakage-fails: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(CHECKS_BUILD)
	sed -f tests/cases/leakage_over.sed $(FLOW_BUILD)/logs/6_final.log > $(CHECKS_BUILD)/leakage_over.log
	@$(call EXPECT_FAIL,$(call CHECK_LEAKAGE,$(CHECKS_BUILD)/leakage_over.log), \
	    $(CHECKS_BUILD)/leakage_over.out,leakage check,^FAIL +standard-cell leakage 0\.661 mW)
