# ============================================================================
# flow.mk  Synthesis, layout, equivalence and early sign-off recipes
# ============================================================================

FLOW_BUILD  ?= $(BUILD)/flow
DESIGN_FILE ?= design.json
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
FLOW_HOME  ?= /opt/orfs/flow
LAYPNR     := laypnr --no-guess
CLOCK_SDC     ?= constraints/clock_1060.sdc
FLOW_SETTINGS ?= flow/settings_1060.tcl
# A settings file that sources another names it in SETTINGS_BASE, so that a
# change to either redoes the steps that read them.
CONFIG_FILES   = $(CLOCK_SDC) $(FLOW_SETTINGS) $(SETTINGS_BASE)
LAYOUT_ENV     = TOP=$(TOP) FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
    CLOCK_SDC=$(CLOCK_SDC) FLOW_SETTINGS=$(FLOW_SETTINGS)

export FLOW_HOME

# ----------------------------------------------------------------------------
# Content signatures
# ----------------------------------------------------------------------------

# A step is redone when the sums of its inputs differ from those that its
# last passing run recorded in sig/, or when the step before it is redone,
# never for a new date alone. The sums name each file by its path, so the
# same build folder given by another path is rebuilt whole.
SIG_DIR := $(FLOW_BUILD)/sig

# $(call step_inputs,STEP,INPUT FILES,STEP BEFORE) sets STEP_inputs and STEP_redo
define step_inputs
$(1)_inputs := $(2)
$(1)_redo   := $$(or $$(shell sha256sum $(2) 2>/dev/null | cmp -s - $(SIG_DIR)/$(1).sig || echo yes),$$($(3)_redo))
endef

redo_if_changed = $(if $($(1)_redo),FORCE)
record_inputs   = @mkdir -p $(SIG_DIR) && sha256sum $($(1)_inputs) > $(SIG_DIR)/$(1).sig

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_NETLIST := $(FLOW_BUILD)/1_synth.v
SYNTH_DIR     := $(FLOW_BUILD)/synth

.PHONY: synth
synth: $(SYNTH_NETLIST)

# gatesyn ties the test enable of the clock gates it infers low, so each is
# moved to scan_en before the layout, or scan shift would stop their clocks.
$(eval $(call step_inputs,synth,tools/synth.tcl tools/gate_test_enable.py constraints/func.sdc $(CONFIG_FILES) \
    $(DESIGN_FILE) $(RTL_FILES)))

$(SYNTH_NETLIST): $(call redo_if_changed,synth)
	@mkdir -p $(SYNTH_DIR)
	CLOCK_SDC=$(CLOCK_SDC) FLOW_SETTINGS=$(FLOW_SETTINGS) gatesyn tools/synth.tcl $(TOP) $(SYNTH_DIR)/gatesyn.v $(SYNTH_DIR) constraints/func.sdc $(THREADS) \
	    $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	python3 tools/gate_test_enable.py $(SYNTH_DIR)/gatesyn.v $@ scan_en
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	$(call record_inputs,synth)

# ----------------------------------------------------------------------------
# Layout stages, one database each
# ----------------------------------------------------------------------------

# Each entry is database:script:previous database.
LAYOUT_STAGES := \
    2_1_floorplan:floorplan:synth \
    2_2_pins:pins:2_1_floorplan \
    2_3_taps:taps:2_2_pins \
    2_4_pdn:pdn:2_3_taps \
    2_5_scan_swap:scan_swap:2_4_pdn \
    3_1_global_place:global_place:2_5_scan_swap \
    3_2_scan_stitch:scan_stitch:3_1_global_place \
    3_3_place:place:3_2_scan_stitch \
    4_1_cts:cts:3_3_place \
    4_2_cts_repair:cts_repair:4_1_cts \
    5_1_global_route:global_route:4_2_cts_repair \
    5_2_detail_route:detail_route:5_1_global_route \
    5_3_fill:fill:5_2_detail_route \
    5_4_eco:eco:5_3_fill \
    5_5_recover:recover:5_4_eco \
    5_6_swap:swap:5_5_recover \
    6_final:final:5_6_swap

stage_name     = $(word 1,$(subst :, ,$(1)))
stage_script   = $(word 2,$(subst :, ,$(1)))
stage_previous = $(word 3,$(subst :, ,$(1)))
stage_input    = $(if $(filter synth,$(1)),$(SYNTH_NETLIST),$(FLOW_BUILD)/$(1).odb)

STAGE_HOOK := tools/stage.tcl

define layout_stage
$(call step_inputs,$(call stage_name,$(1)),flow/$(call stage_script,$(1)).tcl flow/flow.tcl $(STAGE_HOOK) \
    constraints/func.sdc $(CONFIG_FILES) $(call stage_input,$(call stage_previous,$(1))),$(call stage_previous,$(1)))

$(FLOW_BUILD)/$(call stage_name,$(1)).odb: $$(call redo_if_changed,$(call stage_name,$(1))) \
        | $(call stage_input,$(call stage_previous,$(1)))
	@mkdir -p $(FLOW_BUILD)/logs
	$$(LAYOUT_ENV) LAYOUT_STAGE=$(call stage_script,$(1)) $(LAYPNR) -exit $(STAGE_HOOK) \
	    > $(FLOW_BUILD)/logs/$(call stage_name,$(1)).log 2>&1 \
	    || (rm -f $$@; tail -30 $(FLOW_BUILD)/logs/$(call stage_name,$(1)).log; false)
	$$(call record_inputs,$(call stage_name,$(1)))
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# The router gets 8 threads, every other stage THREADS; private keeps the
# setting from the stages that these two depend on.
ROUTE_THREADS ?= 8
$(FLOW_BUILD)/5_2_detail_route.odb $(FLOW_BUILD)/5_4_eco.odb $(FLOW_BUILD)/5_5_recover.odb: private THREADS = $(ROUTE_THREADS)

.PHONY: floorplan place cts route final
floorplan: $(FLOW_BUILD)/2_5_scan_swap.odb
place: $(FLOW_BUILD)/3_3_place.odb
cts: $(FLOW_BUILD)/4_2_cts_repair.odb
route: $(FLOW_BUILD)/5_2_detail_route.odb
final: $(FLOW_BUILD)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout merges the final DEF with the cells' layouts. The SRAMs have no
# layout and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_CELLS    := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach master,256x256 2048x39 64x256,$(PLATFORM_DIR)/lef/fakeram7_$(master).lef)

.PHONY: gds
gds: $(FLOW_BUILD)/6_final.gds

$(eval $(call step_inputs,gds,flow/merge_gds.py $(FLOW_BUILD)/6_final.def,6_final))

$(FLOW_BUILD)/6_final.gds: $(call redo_if_changed,gds) | $(FLOW_BUILD)/6_final.odb
	klayout -zz -r flow/merge_gds.py -rd top=$(TOP) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(FLOW_BUILD)/6_final.def -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd empty="fakeram7_.*" -rd out=$@ > $(FLOW_BUILD)/logs/6_gds.log 2>&1 \
	    || (rm -f $@; tail -20 $(FLOW_BUILD)/logs/6_gds.log; false)
	@tail -3 $(FLOW_BUILD)/logs/6_gds.log
	$(call record_inputs,gds)

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the build's real folder with its inputs in in/.
EQUIV_NETLIST ?= $(FLOW_BUILD)/3_3_place.v
EQUIV_DIR     := $(FLOW_BUILD)/equiv
SYNTH_LIBS     = $(shell sed -n "s/^liberty_files: \[\(.*\)\]/\1/p" tools/eqcheck.yaml | tr -d "',")

.PHONY: equiv
equiv: $(FLOW_BUILD)/3_3_place.odb $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --threads $(THREADS) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/remove_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config $(CURDIR)/tools/eqcheck.yaml > run.log 2>&1 \
	    || (tail -20 run.log; false)
	@tail -3 $(EQUIV_DIR)/run.log

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

CHECK_ENV := $(LAYOUT_ENV)

CHECK_FLOORPLAN = $(CHECK_ENV) CHECK_STAGE=$(1) CHECK_DEF=$(2) \
    openroad -exit -no_init scripts/check_floorplan.tcl > $(3) 2>&1; \
    status=$$?; grep -v "^\[INFO" $(3); exit $$status

.PHONY: check-floorplan
check-floorplan: $(FLOW_BUILD)/2_4_pdn.odb $(FLOW_BUILD)/3_3_place.odb
	$(call CHECK_FLOORPLAN,floorplan,$(FLOW_BUILD)/2_4_pdn.def,$(FLOW_BUILD)/check_floorplan.log)
	$(call CHECK_FLOORPLAN,placed,$(FLOW_BUILD)/3_3_place.def,$(FLOW_BUILD)/check_placed.log)

# The check must fail on a layout with one macro turned.
.PHONY: check-floorplan-fails
check-floorplan-fails: $(FLOW_BUILD)/2_4_pdn.odb $(FLOW_BUILD)/3_3_place.odb
	sed -f tests/cases/rotated_macro.sed $(FLOW_BUILD)/3_3_place.def > $(FLOW_BUILD)/rotated_macro.def
	! cmp -s $(FLOW_BUILD)/3_3_place.def $(FLOW_BUILD)/rotated_macro.def
	if ($(call CHECK_FLOORPLAN,placed,$(FLOW_BUILD)/rotated_macro.def,$(FLOW_BUILD)/check_rotated.log)) \
	    > /dev/null; then echo "check_floorplan passed a turned macro"; false; \
	    else grep "^FAIL" $(FLOW_BUILD)/check_rotated.log; echo "check_floorplan fails on it, as it must"; fi

# And on a floorplan whose netlist no longer fits the released core.
	sed -f tests/cases/larger_macro.sed $(FLOW_BUILD)/2_4_pdn.def > $(FLOW_BUILD)/larger_macro.def
	if ($(call CHECK_FLOORPLAN,floorplan,$(FLOW_BUILD)/larger_macro.def,$(FLOW_BUILD)/check_larger.log)) \
	    > /dev/null; then echo "check_floorplan passed a netlist too large for the core"; false; \
	    else grep "^FAIL  starting utilization" $(FLOW_BUILD)/check_larger.log; echo "check_floorplan fails on it, as it must"; fi

# And on a die that is not the released one.
	sed -f tests/cases/wider_die.sed $(FLOW_BUILD)/2_4_pdn.def > $(FLOW_BUILD)/wider_die.def
	! cmp -s $(FLOW_BUILD)/2_4_pdn.def $(FLOW_BUILD)/wider_die.def
	if ($(call CHECK_FLOORPLAN,floorplan,$(FLOW_BUILD)/wider_die.def,$(FLOW_BUILD)/check_wider.log)) \
	    > /dev/null; then echo "check_floorplan passed a die other than the released one"; false; \
	    else grep "^FAIL  die" $(FLOW_BUILD)/check_wider.log; echo "check_floorplan fails on it, as it must"; fi

# ----------------------------------------------------------------------------
# Early sign-off and the CI flow
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/$(TOP).toml

.PHONY: signoff-early
signoff-early: $(FLOW_BUILD)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_3_place.def -j $(THREADS) --out $(BUILD)/signoff_early

# Synthesis through placement, the proof of the placed netlist, the early
# sign-off of its constraints and taps, and the floorplan and scan targets.
.PHONY: ci-flow
ci-flow:
	@start=$$(date +%s); \
	for target in place equiv signoff-early check-floorplan; do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory $$target || exit 1; \
	    echo "ci-flow: $$target took $$(( $$(date +%s) - begin )) s"; \
	done; \
	echo "ci-flow: passed in $$(( $$(date +%s) - start )) s"
