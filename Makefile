# ============================================================================
# Makefile  Build, test and sign-off targets for giewont_cet
# ============================================================================

TOP     := giewont_cet
BUILD   := build
THREADS ?= 4

.PHONY: all
all: place

include tools/flow.mk
include tools/sim.mk
include tools/checks.mk
include tools/views.mk

# ============================================================================
# Sign-off and CI
# ============================================================================

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS   ?= 8
CI_CHECKS      := lock,design,bench,coverage,mutants

.PHONY: bench ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_bench

# Each part in a make of its own, so that the checks see the signatures that
# the flow has just written and do not build the layout again.
ci:
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory checks checks-fail check-floorplan-fails

# Synthesis through GDS and the hand-off views, the sign-off command, the
# design's own checks, the read-back of the timing models, their comparison
# with those of release 1.0 and the timing record, in that order. The views
# come first because sign-off compares the committed ones with them. Make
# stops at the first part that fails; make -k goes on with the other parts
# and still fails.
RECORD  ?= 0
RELEASE ?= 0

.PHONY: signoff signoff-run
signoff: views .WAIT signoff-run .WAIT checks-final .WAIT check-models .WAIT check-models-fails \
    .WAIT check-views-release .WAIT check-views-release-fails .WAIT timing-record

.PHONY: checks-final
checks-final:
	$(MAKE) --no-print-directory checks checks-fail SCAN_STAGE=6_final

signoff-run: gds power-sources
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff -j $(SIGNOFF_JOBS) \
	    $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)

# ============================================================================
# Layout picture for the README
# ============================================================================

PICTURE_DEF ?= $(BUILD)/flow/6_final.def

.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=doc/layout.png \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit flow/picture.tcl

# ============================================================================
# Pin tables of the integration notes
# ============================================================================

.PHONY: pin-tables
pin-tables: $(HANDOFF_DIR)/$(TOP).lef
	python3 scripts/pin_tables.py $(TOP) $< doc/integration.rst
