# ============================================================
# Makefile  Build targets of the salema_pimc implementation
# ============================================================

include tools/tools.mk

DESIGN    := salema_pimc
BUILD     := build/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth
RESULTS   := $(BUILD)/results
REPORTS   := $(BUILD)/reports
LOGS      := $(BUILD)/logs
THREADS   ?= 4
PYTHON_EXE ?= python3

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CHECK_CASE ?=

export FLOW_SETTINGS := flow/settings.tcl
export FLOW_RESULTS  := $(RESULTS)
export FLOW_REPORTS  := $(REPORTS)
export FLOW_NETLIST  := $(SYNTH_DIR)/$(DESIGN).v
export FLOW_SDC      := constraints/func.sdc
export FLOW_THREADS  := $(THREADS)
export FLOW_MODES    := constraints/func.sdc constraints/shift.sdc

# A stage's log is kept whole, and its tail is shown when it fails.
define run_stage
	@mkdir -p $(LOGS) $(RESULTS) $(REPORTS)
	@echo "== $(1)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || (tail -n 40 $(LOGS)/$(1).log; exit 1)
endef

.PHONY: synth floorplan place cts route gds check-floorplan spare-reach spare-reach-fault check-targets scan-sim scan-sim-fault reset-sim reset-sim-fault signoff early equivalence clean

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/$(DESIGN).v: $(RTL_FILES) $(wildcard design.json) $(SYNTH_SCRIPT) $(FLOW_SDC) $(FLOW_SETTINGS)
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(call run_stage,1_synth,SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILE_LIST=$(SYNTH_DIR)/files.txt \
	    SYNTH_SDC=$(FLOW_SDC) $(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT))

# ------------------------------------------------------------
# Floorplan, scan swap and power grid
# ------------------------------------------------------------
floorplan: $(RESULTS)/2_3_pdn.odb

$(RESULTS)/2_1_floorplan.odb: $(SYNTH_DIR)/$(DESIGN).v flow/floorplan.tcl flow/plan.tcl $(FLOW_SETTINGS) flow/pins.tcl
	$(call run_stage,2_1_floorplan,$(PNR) $(PNR_FLAGS) flow/floorplan.tcl)

$(RESULTS)/2_2_scan_swap.odb: $(RESULTS)/2_1_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,2_2_scan_swap,$(PNR) $(PNR_FLAGS) flow/scan_swap.tcl)

$(RESULTS)/2_3_pdn.odb: $(RESULTS)/2_2_scan_swap.odb flow/pdn.tcl
	$(call run_stage,2_3_pdn,$(PNR) $(PNR_FLAGS) flow/pdn.tcl)

# ------------------------------------------------------------
# Placement and scan chains
# ------------------------------------------------------------
place: $(RESULTS)/3_3_place.def $(REPORTS)/check_placed.rpt

$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_3_pdn.odb flow/global_place.tcl flow/reports.tcl $(FLOW_SDC)
	$(call run_stage,3_1_global_place,$(PNR) $(PNR_FLAGS) flow/global_place.tcl)

$(RESULTS)/3_2_spares.odb: $(RESULTS)/3_1_global_place.odb flow/spares.tcl flow/plan.tcl $(FLOW_SETTINGS)
	$(call run_stage,3_2_spares,$(PNR) $(PNR_FLAGS) flow/spares.tcl)

$(RESULTS)/3_2_scan_stitch.odb: $(RESULTS)/3_2_spares.odb flow/scan_stitch.tcl
	$(call run_stage,3_2_scan_stitch,$(PNR) $(PNR_FLAGS) flow/scan_stitch.tcl)

$(RESULTS)/3_3_place.def: $(RESULTS)/3_2_scan_stitch.odb flow/place.tcl flow/reports.tcl $(FLOW_SDC)
	$(call run_stage,3_3_place,$(PNR) $(PNR_FLAGS) flow/place.tcl)

$(REPORTS)/check_placed.rpt: $(RESULTS)/3_3_place.def flow/check_placed.tcl $(FLOW_MODES)
	$(call run_stage,3_4_check_placed,$(PNR) $(PNR_FLAGS) flow/check_placed.tcl)

# ------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------
cts: $(RESULTS)/4_1_cts.odb

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_3_place.def flow/cts.tcl flow/reports.tcl $(FLOW_SDC)
	$(call run_stage,4_1_cts,$(PNR) $(PNR_FLAGS) flow/cts.tcl)

# ------------------------------------------------------------
# Routing and the final views
# ------------------------------------------------------------
route: $(RESULTS)/6_final.def
gds: $(RESULTS)/6_final.gds

$(RESULTS)/5_1_global_route.odb: $(RESULTS)/4_1_cts.odb flow/global_route.tcl flow/reports.tcl $(FLOW_SDC)
	$(call run_stage,5_1_global_route,$(PNR) $(PNR_FLAGS) flow/global_route.tcl)

$(RESULTS)/6_final.def: $(RESULTS)/5_1_global_route.odb flow/detailed_route.tcl flow/reports.tcl $(wildcard tools/hooks/*.tcl)
	$(call run_stage,5_2_detailed_route,$(PNR) $(PNR_FLAGS) flow/detailed_route.tcl)

# The routed block keeps the routing stage's setup margin and meets hold
# in the flow's timer, or the flow stops before GDS and the Vt ECO.
$(REPORTS)/check_routed.rpt: $(RESULTS)/6_final.def flow/check_routed.tcl $(FLOW_MODES)
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== 5_3_check_routed"
	@$(PNR) $(PNR_FLAGS) flow/check_routed.tcl > $(LOGS)/5_3_check_routed.log 2>&1 || \
	    { cat $@ 2>/dev/null || tail -n 40 $(LOGS)/5_3_check_routed.log; rm -f $@; exit 1; }
	@cat $@

# The flow's platform folder, as flow/settings.tcl takes it where the
# environment does not set it
FLOW_HOME ?= /opt/orfs/flow
KIT       := $(FLOW_HOME)/platforms/asap7
KIT_LEFS  := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef
KIT_GDS   := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(REPORTS)/check_routed.rpt scripts/def_to_gds.py
	$(call run_stage,6_gds,$(PYTHON_EXE) scripts/def_to_gds.py $(KIT)/KLayout/asap7.lyt \
	    $(RESULTS)/6_final.def $@ --lef $(KIT_LEFS) --gds $(KIT_GDS) --allow-empty 'fakeram_.*')

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------
# CHECK_CASE names a script that damages the design first, as the cases
# under tests/cases do; the check must then fail.
# CHECK_DB names a later database of the block, such as the ECO's.
CHECK_DB ?=

check-floorplan: $(RESULTS)/3_3_place.def
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== check_floorplan"
	@CHECK_CASE=$(CHECK_CASE) CHECK_DB=$(CHECK_DB) $(PNR) $(PNR_FLAGS) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	    status=$$?; cat $(REPORTS)/check_floorplan.rpt 2>/dev/null || tail -n 20 $(LOGS)/check_floorplan.log; exit $$status

# Reach of the spare cells: the largest distance from a standard cell to
# the nearest spare module. The fault cases damage copies of the DEF, and
# each must fail the check.
SPARE_DEF ?= $(RESULTS)/6_final.def
SPARE_ARGS = $(SPARE_DEF) --lef $(KIT_LEFS) --settings $(FLOW_SETTINGS)

spare-reach: $(SPARE_DEF)
	@mkdir -p $(REPORTS)
	@echo "== spare_reach"
	@python3 scripts/spare_reach.py $(SPARE_ARGS) > $(REPORTS)/spare_reach.rpt; \
	    status=$$?; cat $(REPORTS)/spare_reach.rpt; exit $$status

spare-reach-fault: $(SPARE_DEF)
	python3 tests/cases/spare_faults.py $(BUILD)/spare_faults $(SPARE_ARGS)

# Routed timing again, and on a block that CHECK_CASE damages first
.PHONY: check-routed
check-routed: $(RESULTS)/6_final.def
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== check_routed"
	@CHECK_CASE=$(CHECK_CASE) $(PNR) $(PNR_FLAGS) flow/check_routed.tcl > $(LOGS)/check_routed.log 2>&1; \
	    status=$$?; cat $(REPORTS)/check_routed.rpt 2>/dev/null || tail -n 20 $(LOGS)/check_routed.log; exit $$status

# Vt mix and TT leakage, which sign-off does not measure
TARGETS_DEF ?= $(RESULTS)/6_final.def

check-targets: $(TARGETS_DEF)
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== check_targets"
	@CHECK_CASE=$(CHECK_CASE) TARGETS_DEF=$(TARGETS_DEF) $(PNR) $(PNR_FLAGS) flow/check_targets.tcl > $(LOGS)/check_targets.log 2>&1; \
	    status=$$?; cat $(REPORTS)/check_targets.rpt 2>/dev/null || tail -n 20 $(LOGS)/check_targets.log; exit $$status

# Scan shift simulation of a netlist through every chain, and of a damaged
# copy, which must fail
NETLIST    ?= $(RESULTS)/6_final.v
SCAN_FAULT ?= swap

scan-sim:
	SCAN_THREADS=$(THREADS) SCAN_RECORD=$(REPORTS)/scan_chains.rpt \
	    $(SCAN_SIM) $(NETLIST) build/scan_sim/$(basename $(notdir $(NETLIST)))

scan-sim-fault:
	@mkdir -p build/scan_sim/fault
	python3 tests/scan/scan_fault.py $(NETLIST) build/scan_sim/fault/netlist.v --fault $(SCAN_FAULT)
	SCAN_THREADS=$(THREADS) SCAN_RECORD=$(REPORTS)/scan_chains.rpt \
	    $(SCAN_SIM) build/scan_sim/fault/netlist.v build/scan_sim/fault

# Four-state reset simulation of the RTL, and the same run on damaged copies
reset-sim:
	bash $(RESET_SIM) . build/reset_sim

reset-sim-fault:
	python3 scripts/reset_fault.py

# Every result from the sources to GDS, then sign-off and the own checks
signoff:
	bash scripts/signoff_all.sh

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

early: $(RESULTS)/3_3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place.def

equivalence: $(RESULTS)/3_3_place.def
	$(call run_stage,equivalence,SYNTH_FILE_LIST=$(SYNTH_DIR)/files.txt SYNTH_STAGES=$(SYNTH_DIR)/stages \
	    $(EQUIV_SCRIPT) $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/3_3_place.v $(BUILD)/equivalence)

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------
.PHONY: ci-function ci-flow picture

# Sign-off's function checks need only the sources: those of the patched
# copy that the block is laid out from, with the NLMS_SAT and clamp patches.
ci-function: clamp-sources
	signoff run signoff/$(DESIGN)_clamp.toml --only lock,design,bench,mutants,coverage \
	    -j 6 --out build/signoff/ci_function

ci-flow:
	bash .ci/flow.sh

# The pictures show the database that is handed off, the new run after
# its Vt-recovery ECO: by unit, and with its spare cells.
PICTURE_DEF ?= $(BUILD)_clamp_vt/results/6_final.def

picture: $(PICTURE_DEF)
	python3 scripts/layout_picture.py $(PICTURE_DEF) doc/images/layout_units.png
	python3 scripts/layout_picture.py $(PICTURE_DEF) doc/images/layout_spares.png spares

# ------------------------------------------------------------
# Vt-recovery ECO
# ------------------------------------------------------------
# The ECO reads the routed block by path and never rebuilds it, so a new
# layout of the block starts the ECO again.
VT_BUILD   := $(BUILD)_vt
VT_RESULTS := $(VT_BUILD)/results
TRIAL_BUILD := $(BUILD)_trial
VT_REPORTS := $(VT_BUILD)/reports
VT_LOGS    := $(VT_BUILD)/logs
VT_THREADS := 4

define run_vt_stage
	@mkdir -p $(VT_LOGS) $(VT_RESULTS) $(VT_REPORTS)
	@echo "== $(1)"
	@$(2) > $(VT_LOGS)/$(1).log 2>&1 || (tail -n 40 $(VT_LOGS)/$(1).log; exit 1)
endef

.PHONY: eco

eco: $(VT_RESULTS)/6_final.gds $(VT_REPORTS)/before/check_targets.rpt $(VT_REPORTS)/after/check_targets.rpt
	@cat $(VT_REPORTS)/eco_vt.rpt $(VT_REPORTS)/before/check_targets.rpt $(VT_REPORTS)/after/check_targets.rpt

# The cells behind the nets that the metal-only patch taps on its trial
# stay as they are, and the loads that the patch adds to those nets are on
# while cells are swapped, so that the patch keeps the slack it needs.
# VT_KEEP names the folder of that trial's taps and loads; a block that no
# metal-only patch follows sets it empty.
VT_KEEP ?= $(TRIAL_BUILD)/patch

$(VT_RESULTS)/6_final.def: $(RESULTS)/5_2_route.odb $(RESULTS)/6_final.spef $(REPORTS)/check_routed.rpt flow/eco_vt.tcl \
        flow/reports.tcl flow/plan.tcl $(FLOW_SETTINGS) $(FLOW_MODES) $(if $(VT_KEEP),$(VT_KEEP)/eco_taps.txt)
	$(call run_vt_stage,6_1_eco_vt,FLOW_ECO_SOURCE=$(RESULTS) FLOW_RESULTS=$(VT_RESULTS) \
	    FLOW_REPORTS=$(VT_REPORTS) FLOW_THREADS=$(VT_THREADS) \
	    FLOW_ECO_KEEP=$(if $(VT_KEEP),$(VT_KEEP)/eco_taps.txt) FLOW_ECO_LOADS=$(if $(VT_KEEP),$(VT_KEEP)/eco_tap_loads.txt) \
	    $(PNR) $(PNR_FLAGS) flow/eco_vt.tcl)

$(VT_RESULTS)/6_final.gds: $(VT_RESULTS)/6_final.def scripts/def_to_gds.py
	$(call run_vt_stage,6_2_gds,$(PYTHON_EXE) scripts/def_to_gds.py $(KIT)/KLayout/asap7.lyt \
	    $(VT_RESULTS)/6_final.def $@ --lef $(KIT_LEFS) --gds $(KIT_GDS) --allow-empty 'fakeram_.*')

# Vt mix and TT leakage of the block as routed, and after the ECO
$(VT_REPORTS)/before/check_targets.rpt: $(RESULTS)/5_2_route.odb flow/check_targets.tcl
	@mkdir -p $(VT_REPORTS)/before
	$(call run_vt_stage,6_3_targets_before,TARGETS_DEF=$(RESULTS)/6_final.def \
	    FLOW_REPORTS=$(VT_REPORTS)/before FLOW_THREADS=$(VT_THREADS) $(PNR) $(PNR_FLAGS) flow/check_targets.tcl)

$(VT_REPORTS)/after/check_targets.rpt: $(VT_RESULTS)/6_final.def flow/check_targets.tcl
	@mkdir -p $(VT_REPORTS)/after
	$(call run_vt_stage,6_4_targets_after,TARGETS_DEF=$(VT_RESULTS)/6_final.def \
	    FLOW_REPORTS=$(VT_REPORTS)/after FLOW_THREADS=$(VT_THREADS) $(PNR) $(PNR_FLAGS) flow/check_targets.tcl)

# ------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------
include eco/eco.mk
include eco/clamp/clamp.mk

# The patched RTL (eco/) is matched against a routed database of the block
# and built from its spare cells and wires alone. The trial runs on the
# block before its Vt ECO, and its taps are kept by that ECO; the patch
# proper runs on the block after it.
MECO_BUILD    := $(BUILD)_meco
MECO_RESULTS  := $(MECO_BUILD)/results
MECO_REPORTS  := $(MECO_BUILD)/reports
MECO_THREADS  := 4
SPARE_MIX     = $(shell printf 'source $(FLOW_SETTINGS)\nset mix {}\nforeach {type master count tie} $$spare_mix {lappend mix $$type=$$master}\nputs [join $$mix ,]\n' | tclsh)
SPARE_PREFIX  = $(shell printf 'source $(FLOW_SETTINGS)\nputs $$spare_prefix\n' | tclsh)

# $(1) build folder, $(2) database to patch, $(3) folder of its netlist,
# DEF and SPEF, $(4) a trial's build folder whose patch is applied as it
# is, $(5) the patched RTL's synthesis, $(6) the prefix of the nets that
# the patch creates, where an earlier patch's nets stand in the database. The Vt ECO changes no name, place or connection and keeps the cells
# behind the trial's taps, so the patch proper takes the trial's spares and
# wires, once its logic is seen to be the trial's.
define metal_eco_rules
$(1)/patch/eco_match.json: $(3)/6_final.def $(5) scripts/eco_match.py scripts/netlist_sim.py
	@mkdir -p $(1)/patch $(1)/logs
	@echo "== eco match $(1)"
	@python3 scripts/eco_match.py $(3)/6_final.v $(5) --def $(3)/6_final.def --out $(1)/patch \
	    > $(1)/logs/eco_match.log 2>&1 || (tail -n 30 $(1)/logs/eco_match.log; exit 1)

$(1)/patch/eco_slacks.tsv: $(1)/patch/eco_match.json flow/eco_slacks.tcl
	@echo "== eco slacks $(1)"
	@FLOW_THREADS=$(MECO_THREADS) FLOW_ECO_DB=$(2) FLOW_ECO_SPEF=$(3)/6_final.spef \
	    FLOW_ECO_NETS=$(1)/patch/eco_candidates.txt FLOW_ECO_SLACKS=$(1)/patch/eco_slacks.tsv \
	    $(PNR) $(PNR_FLAGS) flow/eco_slacks.tcl > $(1)/logs/eco_slacks.log 2>&1 \
	    || (tail -n 30 $(1)/logs/eco_slacks.log; exit 1)

$(1)/patch/eco_patch.tcl $(1)/patch/eco_taps.txt $(1)/patch/eco_tap_loads.txt &: $(1)/patch/eco_match.json scripts/eco_spares.py \
        $(if $(4),$(4)/patch/eco_patch.tcl,$(1)/patch/eco_slacks.tsv)
	@if [ -n "$(4)" ]; then \
	    echo "== eco patch $(1), as on $(4)"; \
	    cmp -s $(1)/patch/eco_logic.v $(4)/patch/eco_logic.v \
	        || { echo "FAIL the patch logic differs from that of $(4)"; exit 1; }; \
	    cp $(4)/patch/eco_patch.tcl $(4)/patch/eco_taps.txt $(4)/patch/eco_tap_loads.txt $(4)/patch/eco_spares.json \
	        $(4)/patch/eco_spares.rpt $(1)/patch/; \
	else \
	    echo "== eco spares $(1)"; \
	    python3 scripts/eco_spares.py $(1)/patch --def $(3)/6_final.def --netlist $(3)/6_final.v \
	        --slacks $(1)/patch/eco_slacks.tsv --mix $$(SPARE_MIX) --prefix $$(SPARE_PREFIX)_ $(if $(6),--net-prefix $(6)) \
	        --out $(1)/patch \
	        > $(1)/logs/eco_spares.log 2>&1 || { tail -n 30 $(1)/logs/eco_spares.log; exit 1; }; \
	fi

$(1)/results/6_final.def: $(1)/patch/eco_patch.tcl flow/eco_metal.tcl $(FLOW_MODES)
	@mkdir -p $(1)/results $(1)/reports
	@echo "== eco metal $(1)"
	@FLOW_THREADS=$(MECO_THREADS) FLOW_ECO_DB=$(2) FLOW_ECO_PATCH=$(1)/patch/eco_patch.tcl \
	    FLOW_RESULTS=$(1)/results FLOW_REPORTS=$(1)/reports $(PNR) $(PNR_FLAGS) flow/eco_metal.tcl \
	    > $(1)/logs/eco_metal.log 2>&1 || (tail -n 30 $(1)/logs/eco_metal.log; exit 1)

# The patched database's netlist against the patched RTL's, register by
# register on random states: nothing may be left to add or change.
$(1)/reports/eco_verify.rpt: $(1)/results/6_final.def scripts/eco_match.py
	@echo "== eco verify $(1)"
	@python3 scripts/eco_match.py $(1)/results/6_final.v $(5) --out $(1)/verify \
	    > $(1)/reports/eco_verify.log 2>&1; status=$$$$?; grep -v "^  cut" $(1)/reports/eco_verify.log; \
	    [ $$$$status -eq 0 ] && grep -q "added 0, changed 0, removed 0" $(1)/reports/eco_verify.log \
	    && cp $(1)/reports/eco_verify.log $$@ || (echo "FAIL the patched database differs from the patched RTL"; exit 1)
endef

$(eval $(call metal_eco_rules,$(TRIAL_BUILD),$(RESULTS)/5_2_route.odb,$(RESULTS),,$(ECO_SYNTH)/salema_pimc.v))
$(eval $(call metal_eco_rules,$(MECO_BUILD),$(VT_RESULTS)/6_final.odb,$(VT_RESULTS),$(TRIAL_BUILD),$(ECO_SYNTH)/salema_pimc.v))

.PHONY: eco-trial meco eco-faults

# The patch's own checks on damaged inputs: a patched netlist that lost a
# register of the base, a patch that also moves a spare cell, and the
# unpatched block offered as the patched one. Each must fail with its own
# message. The match's proofs must hold a true claim and refute a false
# one with a counterexample.
ECO_FAULTS := $(TRIAL_BUILD)/faults

eco-faults: $(TRIAL_BUILD)/patch/eco_patch.tcl
	@rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)/results $(ECO_FAULTS)/reports
	python3 tests/cases/eco_faults.py $(ECO_SYNTH)/salema_pimc.v $(TRIAL_BUILD)/patch/eco_patch.tcl $(ECO_FAULTS)
	@if python3 scripts/eco_match.py $(RESULTS)/6_final.v $(ECO_FAULTS)/lost_register.v \
	        --out $(ECO_FAULTS)/match > $(ECO_FAULTS)/match.log 2>&1; then \
	    echo "FAIL lost_register: the match passed"; exit 1; \
	elif grep -q "FAIL registers of the base missing" $(ECO_FAULTS)/match.log; then \
	    echo "lost_register fails as it must"; \
	else echo "FAIL lost_register: no such failure"; tail -n 5 $(ECO_FAULTS)/match.log; exit 1; fi
	@if FLOW_THREADS=$(MECO_THREADS) FLOW_ECO_DB=$(RESULTS)/5_2_route.odb FLOW_ECO_PATCH=$(ECO_FAULTS)/moved_cell.tcl \
	        FLOW_RESULTS=$(ECO_FAULTS)/results FLOW_REPORTS=$(ECO_FAULTS)/reports \
	        $(PNR) $(PNR_FLAGS) flow/eco_metal.tcl > $(ECO_FAULTS)/metal.log 2>&1; then \
	    echo "FAIL moved_cell: the patch passed"; exit 1; \
	elif grep -q "^FAIL cell .* changed" $(ECO_FAULTS)/reports/eco_metal.rpt; then \
	    echo "moved_cell fails as it must"; \
	else echo "FAIL moved_cell: no such failure"; tail -n 5 $(ECO_FAULTS)/metal.log; exit 1; fi
	@if python3 scripts/eco_match.py $(RESULTS)/6_final.v $(ECO_SYNTH)/salema_pimc.v --out $(ECO_FAULTS)/verify \
	        > $(ECO_FAULTS)/verify.log 2>&1 && grep -q "added 0, changed 0, removed 0" $(ECO_FAULTS)/verify.log; then \
	    echo "FAIL unpatched: the unpatched block passed as patched"; exit 1; \
	elif grep -q "added 16, changed 2" $(ECO_FAULTS)/verify.log; then \
	    echo "unpatched fails as it must"; \
	else echo "FAIL unpatched: no such failure"; tail -n 5 $(ECO_FAULTS)/verify.log; exit 1; fi
	@python3 tests/cases/prove_fault.py $(ECO_SYNTH)/salema_pimc.v $(ECO_FAULTS)/proofs

eco-trial: $(TRIAL_BUILD)/results/6_final.def $(TRIAL_BUILD)/reports/eco_verify.rpt
	@cat $(TRIAL_BUILD)/reports/eco_metal.rpt

meco: $(MECO_RESULTS)/6_final.gds $(MECO_REPORTS)/wire_diff.rpt $(MECO_REPORTS)/eco_verify.rpt
	@cat $(MECO_BUILD)/patch/eco_spares.rpt $(MECO_REPORTS)/eco_metal.rpt
	@head -n 20 $(MECO_REPORTS)/wire_diff.rpt

$(MECO_RESULTS)/6_final.gds: $(MECO_RESULTS)/6_final.def scripts/def_to_gds.py
	@echo "== eco gds"
	@$(PYTHON_EXE) scripts/def_to_gds.py $(KIT)/KLayout/asap7.lyt $(MECO_RESULTS)/6_final.def $@ \
	    --lef $(KIT_LEFS) --gds $(KIT_GDS) --allow-empty 'fakeram_.*' > $(MECO_BUILD)/logs/gds.log 2>&1 \
	    || (tail -n 30 $(MECO_BUILD)/logs/gds.log; exit 1)

# Metal and via layers whose wires the patch changed, net by net
$(MECO_REPORTS)/wire_diff.rpt: $(MECO_RESULTS)/6_final.def scripts/def_wire_diff.py
	python3 scripts/def_wire_diff.py $(VT_RESULTS)/6_final.def $(MECO_RESULTS)/6_final.def --report $@

# ------------------------------------------------------------
# Metal-only ECO of the clamp, as tried
# ------------------------------------------------------------
# The clamp patches (eco/clamp) matched against the block after the
# NLMS_SAT ECO and built from the spare cells that it left free, with no
# trial. The patch missed setup at the NLMS (run 12), so the block was laid
# out anew, and make signoff no longer runs this stage.
CLAMP_ECO_BUILD   := $(BUILD)_clamp_metal
CLAMP_ECO_RESULTS := $(CLAMP_ECO_BUILD)/results
CLAMP_ECO_REPORTS := $(CLAMP_ECO_BUILD)/reports

$(eval $(call metal_eco_rules,$(CLAMP_ECO_BUILD),$(MECO_RESULTS)/6_final.odb,$(MECO_RESULTS),,$(CLAMP_SYNTH)/salema_pimc.v,eco_clamp))

# The patch's own checks on damaged inputs. The verify on the block before
# the patch, which is the match's own input, must find the eight new and
# three changed registers. The NLMS_SAT patch applied a second time must
# stop on the first of its nets, which the database holds already.
CLAMP_FAULTS := $(CLAMP_ECO_BUILD)/faults

.PHONY: clamp-metal clamp-metal-faults

clamp-metal-faults: $(CLAMP_ECO_BUILD)/patch/eco_match.json $(MECO_RESULTS)/6_final.def
	@rm -rf $(CLAMP_FAULTS) && mkdir -p $(CLAMP_FAULTS)/results $(CLAMP_FAULTS)/reports
	@if grep -q "added 0, changed 0, removed 0" $(CLAMP_ECO_BUILD)/logs/eco_match.log; then \
	    echo "FAIL unpatched: the block before the clamp patch passed as patched"; exit 1; \
	elif grep -q "added 8, changed 3, removed 0" $(CLAMP_ECO_BUILD)/logs/eco_match.log; then \
	    echo "unpatched fails as it must"; \
	else echo "FAIL unpatched: no such failure"; tail -n 5 $(CLAMP_ECO_BUILD)/logs/eco_match.log; exit 1; fi
	@if FLOW_THREADS=$(MECO_THREADS) FLOW_ECO_DB=$(MECO_RESULTS)/6_final.odb FLOW_ECO_PATCH=$(MECO_BUILD)/patch/eco_patch.tcl \
	        FLOW_RESULTS=$(CLAMP_FAULTS)/results FLOW_REPORTS=$(CLAMP_FAULTS)/reports \
	        $(PNR) $(PNR_FLAGS) flow/eco_metal.tcl > $(CLAMP_FAULTS)/metal.log 2>&1; then \
	    echo "FAIL patched_twice: the patch passed"; exit 1; \
	elif grep -q "eco: net .* exists before the patch" $(CLAMP_FAULTS)/metal.log; then \
	    echo "patched_twice fails as it must"; \
	else echo "FAIL patched_twice: no such failure"; tail -n 5 $(CLAMP_FAULTS)/metal.log; exit 1; fi

clamp-metal: $(CLAMP_ECO_RESULTS)/6_final.gds $(CLAMP_ECO_REPORTS)/wire_diff.rpt $(CLAMP_ECO_REPORTS)/eco_verify.rpt
	@cat $(CLAMP_ECO_BUILD)/patch/eco_spares.rpt $(CLAMP_ECO_REPORTS)/eco_metal.rpt
	@head -n 20 $(CLAMP_ECO_REPORTS)/wire_diff.rpt

$(CLAMP_ECO_RESULTS)/6_final.gds: $(CLAMP_ECO_RESULTS)/6_final.def scripts/def_to_gds.py
	@echo "== clamp metal gds"
	@$(PYTHON_EXE) scripts/def_to_gds.py $(KIT)/KLayout/asap7.lyt $(CLAMP_ECO_RESULTS)/6_final.def $@ \
	    --lef $(KIT_LEFS) --gds $(KIT_GDS) --allow-empty 'fakeram_.*' > $(CLAMP_ECO_BUILD)/logs/gds.log 2>&1 \
	    || (tail -n 30 $(CLAMP_ECO_BUILD)/logs/gds.log; exit 1)

$(CLAMP_ECO_REPORTS)/wire_diff.rpt: $(CLAMP_ECO_RESULTS)/6_final.def scripts/def_wire_diff.py
	python3 scripts/def_wire_diff.py $(MECO_RESULTS)/6_final.def $(CLAMP_ECO_RESULTS)/6_final.def --report $@

# ------------------------------------------------------------
# New run on the clamp copy
# ------------------------------------------------------------
# The block laid out anew from the patched copy that holds both the
# NLMS_SAT and the clamp patches, with the same scripts, settings,
# floorplan and pins, and its Vt-recovery ECO. No metal-only patch follows,
# so the ECO keeps no taps. RUN_ARGS gives any target of the block, such as
# the own checks, this run's folders and sources.
RUN_BUILD   := $(BUILD)_clamp
RUN_RESULTS := $(RUN_BUILD)/results
RUN_ARGS     = BUILD=$(RUN_BUILD) RTL_FILES="$(CLAMP_RTL_FILES)" VT_KEEP= THREADS=$(THREADS) \
               SIGNOFF_CONFIG=signoff/$(DESIGN)_clamp.toml

.PHONY: run-gds run-eco

run-gds: clamp-sources
	$(MAKE) gds $(RUN_ARGS)

run-eco: clamp-sources
	$(MAKE) eco $(RUN_ARGS)

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------
# Views of the new run after its Vt-recovery ECO, or of any routed
# database given by VIEWS_ODB, VIEWS_DEF and VIEWS_GDS. Each timing corner
# is written in a session of its own. VIEWS_SPEF, when given, replaces the
# extraction in every corner's session.
VIEWS_FROM    ?= build/$(DESIGN)_clamp_vt/results
VIEWS_ODB     ?= $(firstword $(wildcard $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/5_2_route.odb) $(VIEWS_FROM)/6_final.odb)
VIEWS_DEF     ?= $(VIEWS_FROM)/6_final.def
VIEWS_GDS     ?= $(VIEWS_FROM)/6_final.gds
VIEWS_SPEF    ?=
VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 4
VIEWS_STEM    := $(VIEWS_DIR)/$(DESIGN)

VIEW_SDC      := $(VIEWS_STEM)_func.sdc $(VIEWS_STEM)_shift.sdc
VIEW_ABSTRACT := $(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_STEM)_phys.v
VIEW_CORNERS  := $(foreach corner,ss ff,$(VIEWS_STEM)_$(corner).lib $(VIEWS_STEM)_$(corner).spef)
VIEW_FILES    := $(VIEW_SDC) $(VIEW_ABSTRACT) $(VIEW_CORNERS) $(VIEWS_STEM).gds

# Small views that the repository keeps, as built
VIEWS_KEPT    := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

VIEWS_ENV = FLOW_THREADS=$(VIEWS_THREADS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR)/work \
    VIEWS_SDC=$(VIEWS_DIR)/work/model_func.sdc VIEWS_SPEF=$(VIEWS_SPEF)

define run_view
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	@echo "== views $(1)"
	@$(VIEWS_ENV) VIEWS_PART=$(1) $(PNR) $(PNR_FLAGS) flow/views.tcl > $(VIEWS_DIR)/logs/views_$(1).log 2>&1 \
	    || (tail -n 40 $(VIEWS_DIR)/logs/views_$(1).log; exit 1)
endef

.PHONY: views views-update check-views check-views-fault

views: $(VIEW_FILES)

$(VIEWS_STEM)_%.sdc: constraints/%.sdc scripts/view_sdc.py $(VIEWS_FROM)/6_final.sdc
	python3 scripts/view_sdc.py $< $@ --reference $(VIEWS_FROM)/6_final.sdc

# The models are written against the mode's own port budgets.
$(VIEWS_DIR)/work/model_func.sdc: constraints/func.sdc scripts/view_sdc.py
	python3 scripts/view_sdc.py $< $@

$(VIEW_ABSTRACT) &: $(VIEWS_ODB) flow/views.tcl flow/plan.tcl $(FLOW_SETTINGS) scripts/view_stamp.py
	$(call run_view,abstract)
	python3 scripts/view_stamp.py $(VIEWS_DIR)/work/$(DESIGN).lef $(VIEWS_STEM).lef "Block abstract of $(DESIGN)"
	python3 scripts/view_stamp.py $(VIEWS_DIR)/work/$(DESIGN).v $(VIEWS_STEM).v "Netlist of $(DESIGN) without physical cells"
	python3 scripts/view_stamp.py $(VIEWS_DIR)/work/$(DESIGN)_phys.v $(VIEWS_STEM)_phys.v "Netlist of $(DESIGN) with supplies and physical cells"

$(VIEWS_STEM)_%.lib $(VIEWS_STEM)_%.spef $(VIEWS_STEM)_%.timing: $(VIEWS_ODB) $(VIEWS_DIR)/work/model_func.sdc \
        flow/views.tcl flow/plan.tcl $(FLOW_SETTINGS) scripts/view_stamp.py
	$(call run_view,$*)
	python3 scripts/view_stamp.py $(VIEWS_DIR)/work/$(DESIGN)_$*.lib $(VIEWS_STEM)_$*.lib "Timing model of $(DESIGN), $* corner"
	python3 scripts/view_stamp.py $(VIEWS_DIR)/work/$(DESIGN)_$*.spef $(VIEWS_STEM)_$*.spef "Parasitics of $(DESIGN), $* corner"
	cp $(VIEWS_DIR)/work/$(DESIGN)_$*.timing $(VIEWS_STEM)_$*.timing

$(VIEWS_STEM).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

views-update: $(addprefix $(VIEWS_DIR)/,$(VIEWS_KEPT))
	@mkdir -p views
	cp $^ views/

# The views against the DEF and the functional port budgets. The fault
# cases damage copies of the views, and each must fail the check.
CHECK_VIEWS_ARGS = --def $(VIEWS_DEF) --lef $(VIEWS_STEM).lef --sdc constraints/func.sdc \
    --corner ss $(VIEWS_STEM)_ss.lib $(VIEWS_STEM)_ss.timing \
    --corner ff $(VIEWS_STEM)_ff.lib $(VIEWS_STEM)_ff.timing

check-views: $(VIEWS_STEM).lef $(VIEWS_STEM)_ss.timing $(VIEWS_STEM)_ff.timing
	python3 scripts/check_views.py $(CHECK_VIEWS_ARGS) --report $(VIEWS_DIR)/check_views.rpt

check-views-fault: $(VIEWS_STEM).lef $(VIEWS_STEM)_ss.timing $(VIEWS_STEM)_ff.timing
	python3 tests/cases/view_faults.py $(VIEWS_DIR)/faults $(CHECK_VIEWS_ARGS)

# ------------------------------------------------------------
# Surviving mutants
# ------------------------------------------------------------
# Each survivor of the sign-off draw must be proved not to change the
# ports. The bank clock gate mutant is proved on the whole block, the
# others unit by unit. A proof that ends without an answer is printed as
# OPEN and fails the target. MUTANT_CASE names one proof that takes its
# port-changing fault case from tests/cases/mutant_faults instead, and
# the target must then fail.
MUTANT_DIR  := build/mutant_proof
MUTANT_CASE ?=
MUTANT_BANK  = $(if $(filter bank_gate_test_enable,$(MUTANT_CASE)),tests/cases/mutant_faults,tests/mutants)
MUTANT_ARGS  = $(if $(filter-out bank_gate_test_enable,$(MUTANT_CASE)),\
               --patch $(MUTANT_CASE)=tests/cases/mutant_faults/$(MUTANT_CASE).patch)

.PHONY: mutant-proof

mutant-proof:
	@mkdir -p $(MUTANT_DIR)
	@status=0; \
	bash tools/mutant_proof.sh $(MUTANT_BANK)/bank_gate_test_enable.patch $(MUTANT_DIR)/bank_gate_test_enable \
	    || status=1; \
	python3 tests/mutants/prove.py --work $(MUTANT_DIR) $(MUTANT_ARGS) || status=1; \
	exit $$status

# ------------------------------------------------------------
# NLMS unit against release 1.0
# ------------------------------------------------------------
# From reset, no slot register of release 1.0's pimc_nlms leaves the four
# slots, and the present pimc_nlms drives the same outputs in every cycle.
# FREEZE_CASE names a fault case in tests/cases/freeze_faults, whose proof
# must end in a counterexample.
FREEZE_DIR  := build/freeze_proof
FREEZE_CASE ?= slot_past_end

.PHONY: freeze-proof freeze-proof-fault

freeze-proof:
	python3 tests/freeze/prove_freeze.py --work $(FREEZE_DIR)

freeze-proof-fault:
	python3 tests/freeze/prove_freeze.py --work build/freeze_case_$(FREEZE_CASE) --case $(FREEZE_CASE)

# ------------------------------------------------------------
# Flow against sign-off slack
# ------------------------------------------------------------
# Setup slack of every endpoint of the routed block in the flow's timer,
# against sign-off's timing of the same block. SLACK_TABLE may name another
# table of the flow, such as the damaged one under tests/cases, which the
# comparison must refuse.
SLACK_TABLE   ?= $(REPORTS)/endpoint_slacks.tsv
SLACK_SIGNOFF ?= build/signoff/$(DESIGN)/timing

$(REPORTS)/endpoint_slacks.tsv: $(RESULTS)/6_final.def flow/endpoint_slacks.tcl $(FLOW_MODES)
	@mkdir -p $(LOGS) $(REPORTS)
	$(call run_stage,endpoint_slacks,SLACK_TABLE=$@ $(PNR) $(PNR_FLAGS) flow/endpoint_slacks.tcl)

.PHONY: slack-compare
slack-compare: $(SLACK_TABLE)
	@margin=$$(printf 'source $(FLOW_SETTINGS)\nputs $$eco_setup_margin\n' | tclsh) || exit 1; \
	python3 scripts/slack_compare.py $(SLACK_TABLE) $(SLACK_SIGNOFF) --margin $$margin \
	    > $(REPORTS)/slack_compare.rpt 2>&1; \
	    status=$$?; cat $(REPORTS)/slack_compare.rpt; exit $$status
