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

# ============================================================================
# Sign-off and CI
# ============================================================================

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS   ?= 8
CI_CHECKS      := lock,design,bench,mutants

.PHONY: bench ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_bench

ci: bench ci-flow checks checks-fail check-floorplan-fails

# ============================================================================
# Layout picture for the README
# ============================================================================

PICTURE_DEF ?= $(BUILD)/flow/6_final.def

.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=doc/layout.png \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit flow/picture.tcl
