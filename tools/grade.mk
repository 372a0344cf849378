# ============================================================================
# grade.mk  Speed grade giewont_cet_1200: build and sign-off
# ============================================================================

# The grade lays out the function of release 1.2, the RTL and testbench that
# eco1-sources patches into build/eco1/src, anew at 833 ps in a build of its
# own. The base and ECO 1 builds are not touched.
GRADE_BUILD  := $(BUILD)/g1200
GRADE_CONFIG := signoff/$(TOP)_1200.toml

ifeq ($(GRADE),1200)
FLOW_BUILD       := $(GRADE_BUILD)
DESIGN_FILE      := grade/design.json
CLOCK_SDC        := constraints/clock_1200.sdc
FLOW_SETTINGS    := flow/settings_1200.tcl
VIEWS_DIR        := views/giewont_cet_1200
MODELS_BUILD     := $(GRADE_BUILD)/models
CHECKS_BUILD     := $(GRADE_BUILD)/checks
POWER_SOURCES    := signoff/power_sources_1200.toml
SIGNOFF_CONFIG   := $(GRADE_CONFIG)
SIGNOFF_OUT      := $(BUILD)/signoff_1200
SIGNOFF_SPEF_DIR := $(BUILD)/signoff_1200/parasitics
RTL_ROOT         := $(BUILD)/eco1/src
SLVT_STAGE       := 6_final
SCAN_STAGE       := 6_final
endif

# ----------------------------------------------------------------------------
# Sign-off chain of the grade (make GRADE=1200 grade-chain, from make signoff)
# ----------------------------------------------------------------------------

# The grade's own checks run on its routed netlist and final DEF. Scan
# capture traces the grade's placed netlist, which the equivalence check
# proves against the patched RTL first.
GRADE_CHECKS      := check-scan check-capture check-reset check-slvt check-floorplan check-symbols
GRADE_CHECKS_FAIL := check-scan-fails check-capture-fails check-reset-fails check-slvt-fails \
    check-floorplan-fails check-grade-sdc-fails check-symbols-fails

ifeq ($(GRADE),1200)
.PHONY: grade-chain grade-checks
grade-chain: gds .WAIT power-sources .WAIT views .WAIT signoff-run .WAIT equiv .WAIT grade-checks \
    .WAIT check-models .WAIT check-models-fails .WAIT views-report .WAIT views-report-fails .WAIT timing-record

grade-checks: $(GRADE_CHECKS) .WAIT $(GRADE_CHECKS_FAIL)
endif

# ----------------------------------------------------------------------------
# Parts of make ci
# ----------------------------------------------------------------------------

# The grade's bench runs on the patched sources, and its early sign-off reads
# the grade's synthesized netlist, as CI builds no layout of the grade.
GRADE_CI_CHECKS := lock,design,bench

ifeq ($(GRADE),1200)
.PHONY: ci-grade grade-early
ci-grade: eco1-sources
	signoff run $(GRADE_CONFIG) --only $(GRADE_CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_1200_bench

grade-early: eco1-sources .WAIT $(SYNTH_NETLIST)
	signoff run $(GRADE_CONFIG) --early $(SYNTH_NETLIST) -j $(THREADS) --out $(BUILD)/signoff_1200_early
endif

# ----------------------------------------------------------------------------
# Crossing bounds at the grade's period
# ----------------------------------------------------------------------------

# The early sign-off of the grade must fail when one crossing bound of its
# shift constraints is left at 943 ps: a copy of the configuration reads a
# damaged copy of shift.sdc.
GRADE_SDC_CASE := $(GRADE_BUILD)/checks/shift_943

.PHONY: check-grade-sdc-fails
check-grade-sdc-fails: $(GRADE_BUILD)/1_synth.v
	@rm -rf $(GRADE_SDC_CASE) && mkdir -p $(GRADE_SDC_CASE)
	sed -f tests/cases/shift_bound_943.sed constraints/shift.sdc > $(GRADE_SDC_CASE)/shift.sdc
	! cmp -s constraints/shift.sdc $(GRADE_SDC_CASE)/shift.sdc
	sed 's|"constraints/shift.sdc"|"$(GRADE_SDC_CASE)/shift.sdc"|' $(GRADE_CONFIG) > $(GRADE_SDC_CASE)/config.toml
	! cmp -s $(GRADE_CONFIG) $(GRADE_SDC_CASE)/config.toml
	@$(call EXPECT_FAIL,signoff run $(GRADE_SDC_CASE)/config.toml --early $(GRADE_BUILD)/1_synth.v \
	    -j $(THREADS) --out $(GRADE_SDC_CASE)/signoff,$(GRADE_SDC_CASE).log,grade early sign-off,set_max_delay: 0\.943 \(at most 0\.833\))
