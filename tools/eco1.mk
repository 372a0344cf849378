# ============================================================================
# eco1.mk  ECO 1 sources, layout and sign-off
# ============================================================================

# The patched copy of the RTL, testbench and model and the layout of ECO 1's
# configuration live in ECO1_BUILD. The base build stays in build/flow. The
# copy carries ECO 1 and the point-count mend; the proof against release 1.1
# reads ECO 1's RTL patch alone.
ECO1_BUILD        := $(BUILD)/eco1
ECO1_SOURCES      := $(ECO1_BUILD)/src
ECO1_PATCHES      := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch \
                         eco/point_count_rtl.patch eco/point_count_tb.patch eco/point_count_model.patch)
ECO1_ONLY_SOURCES := $(ECO1_BUILD)/src_eco1
ECO1_ONLY_PATCHES := eco/rtl.patch
ECO1_CONFIG       := signoff/$(TOP)_eco1.toml

# ----------------------------------------------------------------------------
# Layout of ECO 1's configuration (make ECO=eco1)
# ----------------------------------------------------------------------------

# The patched RTL is laid out anew at 943 ps with the base's settings but
# for the routed rounds, in a build of its own. The netlist patch on the base's routed database, which
# release 1.2 was, is no longer built; make ECO=eco1 at commit 50f2740 runs it.
ifeq ($(ECO),eco1)
FLOW_BUILD       := $(ECO1_BUILD)
DESIGN_FILE      := eco/design.json
FLOW_SETTINGS    := flow/settings_eco1.tcl
SETTINGS_BASE    := flow/settings_1060.tcl
VIEWS_DIR        := views/eco1
MODELS_BUILD     := $(ECO1_BUILD)/models
CHECKS_BUILD     := $(ECO1_BUILD)/checks
POWER_SOURCES    := $(ECO1_BUILD)/checks/power_sources.toml
SIGNOFF_SPEF_DIR := $(BUILD)/signoff_eco1/parasitics
RTL_ROOT         := $(ECO1_SOURCES)
SLVT_STAGE       := 6_final
SCAN_STAGE       := 6_final
endif

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The copy is made afresh in a scratch folder and replaces the last one only
# where a file's content differs, so that a new date alone redoes nothing.
# The whole recipe holds a lock, because make ci starts several parts that
# each make the copy, and two of them at once would share the scratch folder.
ECO1_SOURCES_LOCK := $(ECO1_BUILD)/src.lock

# $(call PATCHED_COPY,FOLDER,PATCHES)
PATCHED_COPY = @mkdir -p $(ECO1_BUILD); \
    exec 9> $(ECO1_SOURCES_LOCK) && flock 9 || exit 1; \
    rm -rf $(1).new && mkdir -p $(1).new || exit 1; \
    cp -r rtl tb model $(1).new/ || exit 1; \
    for patch in $(2); do \
        patch -d $(1).new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
    done; \
    mkdir -p $(1) && rsync -rc --delete $(1).new/ $(1)/ || exit 1; \
    rm -rf $(1).new

.PHONY: eco1-sources eco1-only-sources
eco1-sources:
	$(call PATCHED_COPY,$(ECO1_SOURCES),$(ECO1_PATCHES))

eco1-only-sources:
	$(call PATCHED_COPY,$(ECO1_ONLY_SOURCES),$(ECO1_ONLY_PATCHES))

# ----------------------------------------------------------------------------
# Sign-off chain of ECO 1 (make ECO=eco1 eco1-chain, from make signoff)
# ----------------------------------------------------------------------------

# The own checks run on ECO 1's routed netlist, final DEF and patched RTL.
# Scan capture traces its placed netlist, which the equivalence check proves
# against the patched RTL first. The layout is new, so its models are
# reported against release 1.0's and not held to them.
ECO1_CHECKS := check-scan check-capture check-reset check-counters check-leakage check-slvt check-floorplan \
    check-symbols
ECO1_CHECKS_FAIL := check-scan-fails check-capture-fails check-reset-fails check-counters-fails \
    check-leakage-fails check-slvt-fails check-floorplan-fails check-symbols-fails

ifeq ($(ECO),eco1)
.PHONY: eco1-chain eco1-checks eco1-power-sources
eco1-chain: gds .WAIT eco1-power-sources .WAIT views .WAIT signoff-run .WAIT equiv .WAIT eco1-checks \
    .WAIT check-models .WAIT check-models-fails .WAIT views-report .WAIT views-report-fails .WAIT timing-record \
    .WAIT check-rtl-release-eco1-fails .WAIT check-rtl-release-eco1

eco1-checks: $(ECO1_CHECKS) .WAIT $(ECO1_CHECKS_FAIL)

# The configuration reads the base's feed points, as the floorplan and grid
# are the base's; those written from ECO 1's placement must equal them.
eco1-power-sources: power-sources
	cmp $(POWER_SOURCES) signoff/power_sources.toml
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
