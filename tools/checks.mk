# ============================================================================
# checks.mk  Own checks of the design and the timing record
# ============================================================================

FLOW_BUILD   ?= $(BUILD)/flow
FLOW_HOME    ?= /opt/orfs/flow
CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_ENV    = TOP=$(TOP) FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
    CLOCK_SDC=$(CLOCK_SDC) FLOW_SETTINGS=$(FLOW_SETTINGS)

PLACED_NETLIST := $(FLOW_BUILD)/3_3_place.v
SCAN_STAGE     ?= 3_3_place
SCAN_NETLIST   := $(FLOW_BUILD)/$(SCAN_STAGE).v
PLACED_DEF     := $(FLOW_BUILD)/3_3_place.def
CHAIN_REPORT   ?= $(FLOW_BUILD)/scan_chains.rpt
POWER_SOURCES  ?= signoff/power_sources.toml

# Each check passes alone; its -fails twin runs it on a broken input from
# tests/cases/ and passes only if the check fails there for that reason.
.PHONY: checks checks-fail
checks: check-scan check-capture check-reset check-counters check-slvt power-sources check-mutant-proof check-lanes4 \
    check-rtl-release
checks-fail: check-scan-fails check-capture-fails check-reset-fails check-counters-fails check-slvt-fails \
    check-bumps-fails check-mutant-proof-fails check-bench-fails check-lanes4-fails check-rtl-release-fails

# Expects the check to fail and its log to hold the pattern.
EXPECT_FAIL = if ($(1)) > $(2) 2>&1; then cat $(2); echo "$(3) passed a broken input"; false; \
    else grep -E "$(4)" $(2) && echo "$(3) fails on it, as it must"; fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only its RVT cells; the LVT and SLVT ones share their
# function and differ only in name.
CELL_MODELS := $(CHECKS_BUILD)/cells.v
KIT_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(CELL_MODELS): tools/checks.mk
	@mkdir -p $(@D)
	for vt in L SL R; do \
	    for file in $(KIT_MODELS)/asap7sc7p5t_*.v $(KIT_MODELS)/empty.v; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file || exit 1; \
	    done; \
	done > $@.part && mv $@.part $@

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# The placed netlist by default, as CI builds no further; make signoff gives
# SCAN_STAGE=6_final for the routed one.

SCAN_SHIFT = THREADS=$(THREADS) tools/scan_shift.sh $(1) $(CHAIN_REPORT) $(CELL_MODELS) $(2)

.PHONY: check-scan check-scan-fails
check-scan: $(FLOW_BUILD)/$(SCAN_STAGE).odb $(CELL_MODELS)
	$(call SCAN_SHIFT,$(SCAN_NETLIST),$(CHECKS_BUILD)/scan)

check-scan-fails: $(FLOW_BUILD)/$(SCAN_STAGE).odb $(CELL_MODELS)
	python3 tests/cases/broken_scan_link.py $(SCAN_NETLIST) $(CHAIN_REPORT) $(CHECKS_BUILD)/broken_link.v
	@$(call EXPECT_FAIL,$(call SCAN_SHIFT,$(CHECKS_BUILD)/broken_link.v,$(CHECKS_BUILD)/scan_broken), \
	    $(CHECKS_BUILD)/scan_broken.log,scan shift,^ +7 .*FAIL)

# ----------------------------------------------------------------------------
# Scan capture of traced registers
# ----------------------------------------------------------------------------

# The expected captures are traced on the placed netlist, which the
# equivalence check proves against the RTL, so a later change to the logic
# of a traced register shows as a mismatch on the routed one.
CAPTURE_TRACED  ?= $(PLACED_NETLIST)
LIBERTY_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CAPTURE_LIBERTY := $(foreach vt,LVT SLVT,$(addprefix $(LIBERTY_DIR)/asap7sc7p5t_, \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

SCAN_CAPTURE = THREADS=$(THREADS) tools/scan_capture.sh $(1) $(CAPTURE_TRACED) $(CHAIN_REPORT) $(CELL_MODELS) $(2) \
    $(CAPTURE_LIBERTY)

.PHONY: check-capture check-capture-fails
check-capture: $(FLOW_BUILD)/$(SCAN_STAGE).odb $(CAPTURE_TRACED:.v=.odb) $(CELL_MODELS)
	$(call SCAN_CAPTURE,$(SCAN_NETLIST),$(CHECKS_BUILD)/capture)

check-capture-fails: $(FLOW_BUILD)/$(SCAN_STAGE).odb $(CAPTURE_TRACED:.v=.odb) $(CELL_MODELS)
	python3 tests/cases/capture_inverted_d.py $(SCAN_NETLIST) $(CHECKS_BUILD)/inverted_d.v
	@$(call EXPECT_FAIL,$(call SCAN_CAPTURE,$(CHECKS_BUILD)/inverted_d.v,$(CHECKS_BUILD)/capture_inverted), \
	    $(CHECKS_BUILD)/capture_inverted.log,scan capture,^MISMATCH .*u_apb_regs\.track\[3\])

# ----------------------------------------------------------------------------
# Known control outputs after reset, four-state RTL simulation
# ----------------------------------------------------------------------------

RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_ROOT   ?= .
RESET_X    = THREADS=$(THREADS) DESIGN_FILE=$(DESIGN_FILE) tools/reset_xcheck.sh $(1) $(CELL_MODELS) $(2)
UNRESET    := $(CHECKS_BUILD)/unreset_eq_valid

.PHONY: check-reset check-reset-fails
check-reset: $(RTL_FILES) $(CELL_MODELS)
	$(call RESET_X,$(RTL_ROOT),$(CHECKS_BUILD)/reset)

check-reset-fails: $(RTL_FILES) $(CELL_MODELS)
	rm -rf $(UNRESET) && mkdir -p $(UNRESET)
	cp -r $(RTL_ROOT)/rtl $(UNRESET)/rtl
	patch -s -p1 -d $(UNRESET) < tests/cases/unreset_eq_valid.patch
	@$(call EXPECT_FAIL,$(call RESET_X,$(UNRESET),$(UNRESET)/work), \
	    $(UNRESET).log,reset X check,m_eq_tvalid +[1-9])

# ----------------------------------------------------------------------------
# Counter wrap, unit simulation of the register block
# ----------------------------------------------------------------------------

COUNTER_WRAP  = THREADS=$(THREADS) tools/counter_wrap.sh
SATURATING   := $(CHECKS_BUILD)/saturating_counter

.PHONY: check-counters check-counters-fails
check-counters: $(RTL_FILES)
	$(COUNTER_WRAP) $(RTL_ROOT) $(CHECKS_BUILD)/counters

check-counters-fails: $(RTL_FILES)
	rm -rf $(SATURATING) && mkdir -p $(SATURATING)
	cp -r $(RTL_ROOT)/rtl $(SATURATING)/rtl
	patch -s -p1 -d $(SATURATING) < tests/cases/saturating_counter.patch
	@$(call EXPECT_FAIL,$(COUNTER_WRAP) $(SATURATING) $(SATURATING)/work, \
	    $(SATURATING).log,counter wrap,UPDATES read ffffffff .*after 2 events)

# ----------------------------------------------------------------------------
# Proof that sign-off mutant 98 changes no port of chan_store
# ----------------------------------------------------------------------------

# The mutant is synthesized from an edited copy of the RTL and proved against
# the unedited RTL from reset. Only eqcheck's exit 0 passes. The twin passes
# only on exit 1, a difference found, on a mutant that does change a port.
MUTANT_PROOF    = THREADS=$(THREADS) tools/mutant_proof.sh $(1) tools/mutant98.hints $(2)
MUTANT_BUILD   := $(CHECKS_BUILD)/mutant_proof
MUTANT_INPUTS  := rtl/giewont_pkg.sv rtl/chan_store.sv tools/mutant_proof.yaml tools/mutant98.hints

.PHONY: check-mutant-proof check-mutant-proof-fails
check-mutant-proof: $(MUTANT_INPUTS) tests/cases/mutant_98.edit
	@mkdir -p $(MUTANT_BUILD)
	$(call MUTANT_PROOF,tests/cases/mutant_98.edit,$(MUTANT_BUILD)/mutant_98)

check-mutant-proof-fails: $(MUTANT_INPUTS) tests/cases/word_ready_valid0.edit
	@mkdir -p $(MUTANT_BUILD)
	@$(call MUTANT_PROOF,tests/cases/word_ready_valid0.edit,$(MUTANT_BUILD)/word_ready_valid0) \
	    > $(MUTANT_BUILD)/word_ready_valid0.out 2>&1; \
	status=$$?; cat $(MUTANT_BUILD)/word_ready_valid0.out; \
	if [ $$status -eq 1 ] && grep -q "Found difference for PO: acc_valid" $(MUTANT_BUILD)/word_ready_valid0.out; then \
	    echo "mutant proof fails on it, as it must"; \
	else echo "mutant proof ended with $$status, not with a difference on acc_valid"; false; fi

# ----------------------------------------------------------------------------
# RTL of release 1.0
# ----------------------------------------------------------------------------

# A file passes if it has release 1.0's SHA-256 sum, and otherwise each of its
# modules must be proved equal to release 1.0 at its ports from reset. A
# changed file without a module, the package, fails, since the unchanged
# modules that import it would pass unproved. hold_ctrl is proved on every
# run, so that the proof is seen to pass. The twin changes hold_ctrl in a
# copy of the RTL and passes only on exit 1 with a difference on a hold.
RTL_RELEASE_COMMIT   := bd16354
RTL_RELEASE_MANIFEST := views/release_1.0/rtl.sha256
RTL_RELEASE_BUILD    := $(CHECKS_BUILD)/rtl_release
RTL_RELEASE_CONTROL  := hold_ctrl
RTL_RELEASE_INPUTS   := $(RTL_FILES) tools/rtl_release_proof.sh tools/rtl_release_proof.yaml
RTL_RELEASE_FILES     = git show $(RTL_RELEASE_COMMIT):design.json \
    | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'
RTL_RELEASE_PROOF     = THREADS=$(THREADS) tools/rtl_release_proof.sh $(RTL_RELEASE_COMMIT) $(1) $(2) $(3)
NEEDLESS_HOLD        := $(CHECKS_BUILD)/hold_without_need

.PHONY: rtl-release-manifest
rtl-release-manifest:
	files=$$($(RTL_RELEASE_FILES)) && [ -n "$$files" ] || exit 1; \
	for file in $$files; do \
	    git rev-parse -q --verify $(RTL_RELEASE_COMMIT):$$file > /dev/null || exit 1; \
	    sum=$$(git show $(RTL_RELEASE_COMMIT):$$file | sha256sum); \
	    echo "$${sum%% *}  $$file"; \
	done > $(RTL_RELEASE_MANIFEST).part && mv $(RTL_RELEASE_MANIFEST).part $(RTL_RELEASE_MANIFEST)

# Sums or proofs of one RTL tree
RTL_RELEASE_CHECK = \
    manifest=$(RTL_RELEASE_MANIFEST); root=$(1); work=$(2); \
    [ -s $$manifest ] || { echo "FAIL  $$manifest is missing or empty"; exit 1; }; \
    files=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        && [ -n "$$files" ] || { echo "FAIL  no RTL files in design.json"; exit 1; }; \
    mkdir -p $$work; status=0; \
    while read -r sum file rest; do \
        if ! echo "$$sum" | grep -qE '^[0-9a-f]{64}$$' || [ -z "$$file" ] || [ -n "$$rest" ]; then \
            echo "FAIL  $$manifest: line not understood: $$sum $$file $$rest"; status=1; \
        elif [ ! -e "$$root/$$file" ]; then echo "FAIL  $$file of the manifest is gone"; status=1; \
        elif ! echo " $$files " | grep -qF " $$file "; then echo "FAIL  $$file of the manifest is not in design.json"; status=1; \
        fi; \
    done < $$manifest; \
    \
    for file in $$files; do \
        sums=$$(awk -v file=$$file '$$2 == file {print $$1}' $$manifest); \
        if [ -z "$$sums" ]; then echo "FAIL  $$file is not in the manifest"; status=1; continue; fi; \
        if [ "$$(echo "$$sums" | wc -l)" -ne 1 ]; then echo "FAIL  $$file is in the manifest twice"; status=1; continue; fi; \
        if [ ! -f "$$root/$$file" ]; then echo "FAIL  $$file is missing"; status=1; continue; fi; \
        if [ "$$(sha256sum < $$root/$$file | cut -d' ' -f1)" = "$$sums" ]; then \
            echo "PASS  $$file equals release 1.0"; continue; fi; \
        modules=$$(sed -n 's/^ *module \+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $$root/$$file); \
        if [ -z "$$modules" ]; then echo "FAIL  $$file differs from release 1.0 and holds no module"; status=1; continue; fi; \
        for module in $$modules; do \
            if $(call RTL_RELEASE_PROOF,$$module,$$root,$$work/$$module) > $$work/$$module.log 2>&1; then \
                echo "PASS  $$file: $$module proved equal to release 1.0 from reset"; \
            else proof=$$?; cat $$work/$$module.log; \
                echo "FAIL  $$file: $$module not proved equal to release 1.0 (exit $$proof)"; status=1; fi; \
        done; \
    done; \
    \
    control=$(RTL_RELEASE_CONTROL); \
    if $(call RTL_RELEASE_PROOF,$$control,.,$$work/control_$$control) > $$work/control_$$control.log 2>&1; then \
        echo "PASS  $$control, unchanged, proved equal to release 1.0 from reset"; \
    else proof=$$?; cat $$work/control_$$control.log; \
        echo "FAIL  $$control, unchanged, not proved equal to release 1.0 (exit $$proof)"; status=1; fi; \
    exit $$status

# ----------------------------------------------------------------------------
# ECO 1 against release 1.1
# ----------------------------------------------------------------------------

# Release 1.1 and the copy with ECO 1's RTL patch alone are each read with
# the one wrapper file, whose two blocks hold the four changed modules, and
# each block is proved equal at its ports from reset.
#
# eqcheck ended undecided on both blocks (Implementation tools, section 3), so
# Yosys and ABC stand in (tools/eco1_release_abc.sh): a miter of the two
# designs, and ABC's dprove, which finds the relation between the gain
# registers and the held request indexes itself. check-rtl-release-eco1 runs
# that proof; its twin adds a change outside the new function to the ECO's
# copy of each block and passes only when the proof finds a run in which the
# ports differ (exit 1). The eqcheck proof with the relation files stays as
# check-rtl-release-eco1-eqcheck, a listed miss in signoff/pending, outside
# make signoff.
ECO1_RELEASE_COMMIT := 1370015
ECO1_WRAPPER        := eco/release_proof_wrapper.sv
ECO1_RELEASE_BUILD  := $(CHECKS_BUILD)/eco1_release
ECO1_RELEASE_BLOCKS := registers solver
ECO1_RELEASE_INPUTS := $(ECO1_WRAPPER) tools/eco1_release_abc.sh

# Each block took 1 to 6 minutes on this machine; 30 minutes a block.
ECO1_ABC_BUDGET_S   := 1800
ECO1_ABC_PROOF       = ABC_BUDGET_S=$(ECO1_ABC_BUDGET_S) tools/eco1_release_abc.sh $(ECO1_RELEASE_COMMIT) \
    $(ECO1_WRAPPER) release_proof_$(1) $(2) $(3)

# A failing case for each block: a symbol's last beat counted under the
# hold (solver block), and word 15, 0x03C, decoded (register block). The
# flush request's level holding the gains (tests/cases/eco1_flush_level.patch)
# shows first 80 cycles after reset (eqcheck's trace); ABC's dprove ended
# undecided on it after 440 s and a PDR run found no trace in 1,100 s, so it
# stays the failing case of the eqcheck proof.
ECO1_RELEASE_FAILS  := solver:eco1_arrival_in_hold registers:eco1_word15_mapped

ECO1_RELEASE_CHECK = \
    mkdir -p $(ECO1_RELEASE_BUILD); status=0; \
    for block in $(ECO1_RELEASE_BLOCKS); do \
        log=$(ECO1_RELEASE_BUILD)/$$block.log; \
        if $(call ECO1_ABC_PROOF,$$block,$(ECO1_ONLY_SOURCES),$(ECO1_RELEASE_BUILD)/$$block) > $$log 2>&1; then \
            grep -h "ABC ended\|^Networks" $$log; \
            echo "PASS  ECO 1 $$block block proved equal to release 1.1 from reset"; \
        else proof=$$?; cat $$log; \
            echo "FAIL  ECO 1 $$block block not proved equal to release 1.1 (exit $$proof)"; status=1; fi; \
    done; \
    exit $$status

ECO1_RELEASE_FAILS_CHECK = \
    status=0; \
    for item in $(ECO1_RELEASE_FAILS); do \
        block=$${item%%:*}; name=$${item\#*:}; work=$(CHECKS_BUILD)/$$name; \
        rm -rf $$work && mkdir -p $$work && cp -r $(ECO1_ONLY_SOURCES)/rtl $$work/rtl \
            && patch -s -p1 -d $$work < tests/cases/$$name.patch || exit 1; \
        $(call ECO1_ABC_PROOF,$$block,$$work,$$work/proof) > $$work.out 2>&1; proof=$$?; cat $$work.out; \
        if [ $$proof -eq 1 ] && grep -q "was asserted in frame" $$work.out; then \
            echo "PASS  ECO proof of the $$block block fails on $$name, as it must"; \
        else echo "FAIL  ECO proof of the $$block block ended with $$proof on $$name, not with a difference"; \
            status=1; fi; \
    done; \
    exit $$status

# The eqcheck proof, kept as it ended: undecided on both blocks.
ECO1_EQCHECK_INPUTS := $(ECO1_WRAPPER) tools/eco1_release_proof.sh tools/eco1_release_proof.yaml \
    tools/proof_hints.py $(foreach block,$(ECO1_RELEASE_BLOCKS),tools/eco1_$(block).hints)
ECO1_EQCHECK_PROOF   = THREADS=$(THREADS) tools/eco1_release_proof.sh $(ECO1_RELEASE_COMMIT) $(ECO1_WRAPPER) \
    release_proof_$(1) tools/eco1_$(1).hints $(2) $(3)
ECO1_EQCHECK_BUILD  := $(CHECKS_BUILD)/eco1_release_eqcheck
ECO1_FLUSH_LEVEL    := $(CHECKS_BUILD)/eco1_flush_level

ECO1_EQCHECK_CHECK = \
    mkdir -p $(ECO1_EQCHECK_BUILD); status=0; \
    for block in $(ECO1_RELEASE_BLOCKS); do \
        log=$(ECO1_EQCHECK_BUILD)/$$block.log; \
        if $(call ECO1_EQCHECK_PROOF,$$block,$(ECO1_ONLY_SOURCES),$(ECO1_EQCHECK_BUILD)/$$block) > $$log 2>&1; then \
            grep -h "eqcheck ended\|Verdict:" $$log; \
            echo "PASS  ECO 1 $$block block proved equal to release 1.1 from reset by eqcheck"; \
        else proof=$$?; cat $$log; \
            echo "FAIL  ECO 1 $$block block not proved equal to release 1.1 by eqcheck (exit $$proof)"; status=1; fi; \
    done; \
    exit $$status

# ----------------------------------------------------------------------------
# Release proofs
# ----------------------------------------------------------------------------

.PHONY: check-rtl-release check-rtl-release-fails check-rtl-release-eco1 check-rtl-release-eco1-fails
check-rtl-release: $(RTL_RELEASE_INPUTS)
	@$(call RTL_RELEASE_CHECK,.,$(RTL_RELEASE_BUILD))

check-rtl-release-fails: $(RTL_RELEASE_INPUTS) tests/cases/hold_without_need.patch
	rm -rf $(NEEDLESS_HOLD) && mkdir -p $(NEEDLESS_HOLD)
	cp -r rtl $(NEEDLESS_HOLD)/rtl
	patch -s -p1 -d $(NEEDLESS_HOLD) < tests/cases/hold_without_need.patch
	@($(call RTL_RELEASE_CHECK,$(NEEDLESS_HOLD),$(NEEDLESS_HOLD)/work)) > $(NEEDLESS_HOLD).out 2>&1; \
	status=$$?; cat $(NEEDLESS_HOLD).out; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  rtl/hold_ctrl.sv: hold_ctrl not proved .*(exit 1)$$" $(NEEDLESS_HOLD).out \
	    && grep -qE "Found difference for PO: hold_(lanes|chan|tone|io)" $(NEEDLESS_HOLD).out; then \
	    echo "release proof fails on it, as it must"; \
	else echo "release check ended with $$status, not with a difference on a hold"; false; fi

# The ECO proof runs in make signoff, not in CI (about 8 minutes with its
# failing cases).
check-rtl-release-eco1: $(ECO1_RELEASE_INPUTS) $(ECO1_ONLY_SOURCES)/rtl/giewont_cet.sv
	@$(ECO1_RELEASE_CHECK)

check-rtl-release-eco1-fails: $(ECO1_RELEASE_INPUTS) $(ECO1_ONLY_SOURCES)/rtl/giewont_cet.sv \
    $(foreach item,$(ECO1_RELEASE_FAILS),tests/cases/$(lastword $(subst :, ,$(item))).patch)
	@$(ECO1_RELEASE_FAILS_CHECK)

.PHONY: check-rtl-release-eco1-eqcheck check-rtl-release-eco1-eqcheck-fails
check-rtl-release-eco1-eqcheck: $(ECO1_EQCHECK_INPUTS) $(ECO1_ONLY_SOURCES)/rtl/giewont_cet.sv
	@$(ECO1_EQCHECK_CHECK)

check-rtl-release-eco1-eqcheck-fails: $(ECO1_EQCHECK_INPUTS) $(ECO1_ONLY_SOURCES)/rtl/giewont_cet.sv \
    tests/cases/eco1_flush_level.patch
	rm -rf $(ECO1_FLUSH_LEVEL) && mkdir -p $(ECO1_FLUSH_LEVEL)
	cp -r $(ECO1_ONLY_SOURCES)/rtl $(ECO1_FLUSH_LEVEL)/rtl
	patch -s -p1 -d $(ECO1_FLUSH_LEVEL) < tests/cases/eco1_flush_level.patch
	@$(call ECO1_EQCHECK_PROOF,solver,$(ECO1_FLUSH_LEVEL),$(ECO1_FLUSH_LEVEL)/work) > $(ECO1_FLUSH_LEVEL).out 2>&1; \
	status=$$?; cat $(ECO1_FLUSH_LEVEL).out; \
	if [ $$status -eq 1 ] && grep -qE "Found difference for PO: [ou]_gain" $(ECO1_FLUSH_LEVEL).out; then \
	    echo "ECO proof by eqcheck fails on it, as it must"; \
	else echo "ECO proof by eqcheck ended with $$status, not with a difference at a corrected gain"; false; fi

# ----------------------------------------------------------------------------
# Cycle timing rules of the testbench
# ----------------------------------------------------------------------------

# Each case breaks one timing rule of the Interface specification in a copy
# of the RTL, and the run that covers the rule must fail with its section.
BENCH_CASE = THREADS=$(THREADS) tools/bench_case.sh tests/cases/$(1).patch $(CELL_MODELS) $(CHECKS_BUILD)/$(1) $(2)

.PHONY: check-bench-fails
check-bench-fails: $(RTL_FILES) $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)
	@$(call EXPECT_FAIL,$(call BENCH_CASE,tready_late_reset,+test=workload +lanes=2), \
	    $(CHECKS_BUILD)/tready_late_reset.log,reset exit check,section 5\.1)
	@$(call EXPECT_FAIL,$(call BENCH_CASE,hold_reset_high,+test=workload +lanes=2), \
	    $(CHECKS_BUILD)/hold_reset_high.log,first beat check,section 7\.2)
	@$(call EXPECT_FAIL,$(call BENCH_CASE,read_bin_late,+test=decoder), \
	    $(CHECKS_BUILD)/read_bin_late.log,update timing check,section 7\.3)
	@$(call EXPECT_FAIL,$(call BENCH_CASE,tone_ready_late_release,+test=stalls), \
	    $(CHECKS_BUILD)/tone_ready_late_release.log,tone acceptance check,sections 2\.2 and 7\.1)

# Every run of the testbench at four lanes, on a copy of the RTL with that
# default. The twin lets an HE-LTF group start beside an update, which the
# group watcher must report.
LANES4_BUILD := $(CHECKS_BUILD)/lanes4
LANES4_RUNS   = python3 -c 'import json; print("\n".join(a.replace("+lanes=2", "+lanes=4") \
    for a in json.load(open("design.json"))["bench"]["plusargs"]))'

.PHONY: check-lanes4 check-lanes4-fails
check-lanes4: $(RTL_FILES) $(CELL_MODELS) tests/cases/lanes4.patch
	@mkdir -p $(LANES4_BUILD)
	@runs=$$($(LANES4_RUNS)) || exit 1; [ -n "$$runs" ] || { echo "no bench runs in design.json"; exit 1; }; \
	printf '%s\n' "$$runs" | { status=0; index=0; while read -r args; do \
	    index=$$((index + 1)); \
	    if THREADS=$(THREADS) tools/bench_case.sh tests/cases/lanes4.patch $(CELL_MODELS) $(LANES4_BUILD)/run$$index $$args \
	        > $(LANES4_BUILD)/run$$index.log 2>&1; then echo "PASS  four lanes: $$args"; \
	    else cat $(LANES4_BUILD)/run$$index.log; echo "FAIL  four lanes: $$args"; status=1; fi; \
	done; exit $$status; }

check-lanes4-fails: $(RTL_FILES) $(CELL_MODELS) tests/cases/lanes4_group_early.patch
	@mkdir -p $(CHECKS_BUILD)
	@$(call EXPECT_FAIL,$(call BENCH_CASE,lanes4_group_early,+test=workload +lanes=4), \
	    $(CHECKS_BUILD)/lanes4_group_early.log,group watcher at four lanes,cycles into a group despread)

# ----------------------------------------------------------------------------
# Packets longer than 256 data symbols
# ----------------------------------------------------------------------------

# The testbench's symbols run sends two packets of 258 data symbols, about
# 2.1 million cycles at two lanes. It runs here on the patched RTL of ECO 1's
# configuration or the grade, at the period of its design file, and not
# among sign-off's twelve bench runs, which gate simulation and the mutants
# repeat many times.
SYMBOLS_RUN = THREADS=$(THREADS) tools/bench_run.sh $(DESIGN_FILE) $(ECO1_SOURCES) $(1) $(CELL_MODELS) \
    $(CHECKS_BUILD)/$(2) +test=symbols

.PHONY: check-symbols check-symbols-fails
check-symbols: $(CELL_MODELS)
	$(call SYMBOLS_RUN,-,symbols)

# The run must fail on RTL that takes every data symbol whose number is a
# multiple of 256 as the packet's first.
check-symbols-fails: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)
	@$(call EXPECT_FAIL,$(call SYMBOLS_RUN,tests/cases/first_symbol_wrap.patch,symbols_wrap), \
	    $(CHECKS_BUILD)/symbols_wrap.log,symbols run,258 data symbols: STATUS .* unexpected bits 080)

# ----------------------------------------------------------------------------
# Layout scripts: SLVT share and bump feed points
# ----------------------------------------------------------------------------

LAYOUT_CHECK = $(CHECKS_ENV) CHECK_DEF=$(2) $(4) openroad -exit -no_init $(1) > $(3) 2>&1; \
    status=$$?; grep -E "^(PASS|FAIL|NOTE|\[ERROR|Error)" $(3); exit $$status

# The placed layout by default; the speed grade judges its final one, since
# the tree, route and recovery repairs may add SLVT after placement.
SLVT_STAGE ?= 3_3_place
SLVT_DEF   := $(FLOW_BUILD)/$(SLVT_STAGE).def

.PHONY: check-slvt check-slvt-fails
check-slvt: $(FLOW_BUILD)/$(SLVT_STAGE).odb
	@mkdir -p $(CHECKS_BUILD)
	@$(call LAYOUT_CHECK,scripts/check_slvt.tcl,$(SLVT_DEF),$(CHECKS_BUILD)/slvt.log)

check-slvt-fails: $(FLOW_BUILD)/$(SLVT_STAGE).odb
	@mkdir -p $(CHECKS_BUILD)
	python3 tests/cases/slvt_heavy.py $(SLVT_DEF) $(CHECKS_BUILD)/slvt_heavy.def
	@$(call EXPECT_FAIL,$(call LAYOUT_CHECK,scripts/check_slvt.tcl,$(CHECKS_BUILD)/slvt_heavy.def,$(CHECKS_BUILD)/slvt_heavy.log), \
	    $(CHECKS_BUILD)/slvt_heavy.out,SLVT check,^FAIL)

# The feed points are written only when every pad has one.
.PHONY: power-sources check-bumps-fails
power-sources: $(FLOW_BUILD)/3_3_place.odb
	@mkdir -p $(CHECKS_BUILD)
	@$(call LAYOUT_CHECK,scripts/power_sources.tcl,$(PLACED_DEF),$(CHECKS_BUILD)/power_sources.log, \
	    SOURCES_FILE=$(POWER_SOURCES))

check-bumps-fails: $(FLOW_BUILD)/3_3_place.odb
	@mkdir -p $(CHECKS_BUILD)
	python3 tests/cases/strap_gap.py $(PLACED_DEF) $(CHECKS_BUILD)/strap_gap.def
	@$(call EXPECT_FAIL,$(call LAYOUT_CHECK,scripts/power_sources.tcl,$(CHECKS_BUILD)/strap_gap.def,$(CHECKS_BUILD)/strap_gap.log, \
	    SOURCES_FILE=$(CHECKS_BUILD)/strap_gap.toml),$(CHECKS_BUILD)/strap_gap.out,bump model,^FAIL .*no M9 strap)

# ----------------------------------------------------------------------------
# Hold buffers of the final layout
# ----------------------------------------------------------------------------

# HOLD_DEF may name another layout, which is then read as it is and not built.
HOLD_DEF    ?= $(FLOW_BUILD)/6_final.def
HOLD_CASES  := $(CHECKS_BUILD)/hold_cases
HOLD_COUNT   = $(CHECKS_ENV) CHECK_DEF=$(1) openroad -exit -no_init scripts/hold_buffers.tcl > $(2) 2>&1; \
    status=$$?; grep -E "^(HOLD|PASS|FAIL|NOTE|\[ERROR|Error)" $(2); exit $$status

.PHONY: hold-buffers hold-buffers-fails
hold-buffers: $(if $(filter $(FLOW_BUILD)/6_final.def,$(HOLD_DEF)),$(FLOW_BUILD)/6_final.odb)
	@mkdir -p $(CHECKS_BUILD)
	@$(call HOLD_COUNT,$(HOLD_DEF),$(CHECKS_BUILD)/hold_buffers.log)

# Once on a DEF with one damaged placement, once on a DEF with no standard
# cells.
hold-buffers-fails: $(if $(filter $(FLOW_BUILD)/6_final.def,$(HOLD_DEF)),$(FLOW_BUILD)/6_final.odb)
	@mkdir -p $(HOLD_CASES)
	sed -f tests/cases/hold_placement_damaged.sed $(HOLD_DEF) > $(HOLD_CASES)/damaged.def
	! cmp -s $(HOLD_DEF) $(HOLD_CASES)/damaged.def
	@$(call EXPECT_FAIL,$(call HOLD_COUNT,$(HOLD_CASES)/damaged.def,$(HOLD_CASES)/damaged.log), \
	    $(HOLD_CASES)/damaged.out,hold buffer count,^FAIL .*is not understood)
	sed -f tests/cases/standard_cells_removed.sed $(HOLD_DEF) > $(HOLD_CASES)/no_cells.def
	! cmp -s $(HOLD_DEF) $(HOLD_CASES)/no_cells.def
	@$(call EXPECT_FAIL,$(call HOLD_COUNT,$(HOLD_CASES)/no_cells.def,$(HOLD_CASES)/no_cells.log), \
	    $(HOLD_CASES)/no_cells.out,hold buffer count,^FAIL  no standard cells)

# ----------------------------------------------------------------------------
# Timing record of the signed-off layout
# ----------------------------------------------------------------------------

# The final DEF of FLOW_BUILD with the sign-off run's parasitics, one corner a
# session: setup at SS, hold at FF. Another run's layout is given by its
# folders, for example FLOW_BUILD=/path/flow SIGNOFF_SPEF_DIR=/path/parasitics.
SIGNOFF_SPEF_DIR ?= $(BUILD)/signoff/parasitics
TIMING_RECORD    := $(CHECKS_BUILD)/timing

TIMING_SESSION = $(CHECKS_ENV) TIMING_CORNER=$(1) TIMING_MODE=func TIMING_SPEF=$(SIGNOFF_SPEF_DIR)/$(1).spef \
    RECORD_DIR=$(2) $(3) openroad -no_splash -no_init -exit scripts/timing_record.tcl > $(2).log 2>&1; \
    status=$$?; grep -E "^(PASS|FAIL|\[ERROR|Error)" $(2).log; exit $$status

.PHONY: timing-record timing-record-fails
timing-record: $(FLOW_BUILD)/6_final.def $(SIGNOFF_SPEF_DIR)/SS.spef $(SIGNOFF_SPEF_DIR)/FF.spef
	@mkdir -p $(TIMING_RECORD)
	@$(call TIMING_SESSION,SS,$(TIMING_RECORD)/SS)
	@$(call TIMING_SESSION,FF,$(TIMING_RECORD)/FF)
	@cat $(TIMING_RECORD)/SS/record.txt $(TIMING_RECORD)/FF/record.txt

# Reads the kept SS reports again, once with a line that the timer does not
# print, once without the clock trunk and once with registers that had no
# timing view.
TIMING_DAMAGED := $(TIMING_RECORD)/damaged

timing-record-fails:
	@test -f $(TIMING_RECORD)/SS/figures.rpt || (echo "no kept SS reports: run make timing-record first"; false)
	rm -rf $(TIMING_DAMAGED) && mkdir -p $(TIMING_DAMAGED)
	cp -r $(TIMING_RECORD)/SS $(TIMING_DAMAGED)/unknown_line
	sed -i -f tests/cases/timing_unknown_line.sed $(TIMING_DAMAGED)/unknown_line/worst.rpt
	! cmp -s $(TIMING_RECORD)/SS/worst.rpt $(TIMING_DAMAGED)/unknown_line/worst.rpt
	@$(call EXPECT_FAIL,$(call TIMING_SESSION,SS,$(TIMING_DAMAGED)/unknown_line_record,RECORD_FROM=$(TIMING_DAMAGED)/unknown_line), \
	    $(TIMING_DAMAGED)/unknown_line.out,timing record,^FAIL .*worst.rpt line [0-9]+ is not understood)
	cp -r $(TIMING_RECORD)/SS $(TIMING_DAMAGED)/no_trunk
	sed -i -f tests/cases/timing_no_trunk.sed $(TIMING_DAMAGED)/no_trunk/figures.rpt
	! cmp -s $(TIMING_RECORD)/SS/figures.rpt $(TIMING_DAMAGED)/no_trunk/figures.rpt
	@$(call EXPECT_FAIL,$(call TIMING_SESSION,SS,$(TIMING_DAMAGED)/no_trunk_record,RECORD_FROM=$(TIMING_DAMAGED)/no_trunk), \
	    $(TIMING_DAMAGED)/no_trunk.out,timing record,^FAIL .*no trunk buffer)
	cp -r $(TIMING_RECORD)/SS $(TIMING_DAMAGED)/no_view
	sed -i -f tests/cases/timing_no_view.sed $(TIMING_DAMAGED)/no_view/figures.rpt
	! cmp -s $(TIMING_RECORD)/SS/figures.rpt $(TIMING_DAMAGED)/no_view/figures.rpt
	@$(call EXPECT_FAIL,$(call TIMING_SESSION,SS,$(TIMING_DAMAGED)/no_view_record,RECORD_FROM=$(TIMING_DAMAGED)/no_view), \
	    $(TIMING_DAMAGED)/no_view.out,timing record,^FAIL .*cells of the layout have no timing view)

# ----------------------------------------------------------------------------
# Worst setup paths by class at placement and global route
# ----------------------------------------------------------------------------

# A report for judging a layout before detailed routing, not a check. It
# reads the stage databases, so it runs in laypnr, whose own end-of-run
# verdict on the unrepaired placement is not this report's: the report
# stands when its last line is written.
STAGE_PATHS = $(CHECKS_ENV) PATHS_STAGE=$(1) PATHS_DIR=$(CHECKS_BUILD)/paths_$(1) \
    $(LAYPNR) --allow STA-1556 -exit scripts/stage_paths.tcl > $(CHECKS_BUILD)/paths_$(1).log 2>&1; \
    grep -E "^(FAIL|Setup at|class|datapath|SRAM|hold|input|output|scan|clock|\[ERROR|Error)" \
    $(CHECKS_BUILD)/paths_$(1).log; grep -q "^Setup at SS on $(1)" $(CHECKS_BUILD)/paths_$(1).log

.PHONY: stage-paths
stage-paths: $(FLOW_BUILD)/3_3_place.odb $(FLOW_BUILD)/5_1_global_route.odb
	@mkdir -p $(CHECKS_BUILD)
	@$(call STAGE_PATHS,3_3_place)
	@$(call STAGE_PATHS,5_1_global_route)

# ----------------------------------------------------------------------------
# Turnaround sweep
# ----------------------------------------------------------------------------

# Turnaround and pilot-read drops over every pilot set in the last 16 bins
# and over random maps and traffic, at two and four lanes. About 20 minutes
# at 14 jobs; a measurement for the run records, not part of CI.
SWEEP_JOBS ?= 14

.PHONY: sweep-turnaround
sweep-turnaround: $(RTL_FILES) $(CELL_MODELS)
	THREADS=$(THREADS) tools/turnaround_sweep.sh $(DESIGN_FILE) $(CELL_MODELS) $(CHECKS_BUILD)/turnaround $(SWEEP_JOBS) 2 4 \
	    > $(CHECKS_BUILD)/turnaround.txt 2>&1; status=$$?; cat $(CHECKS_BUILD)/turnaround.txt; exit $$status
