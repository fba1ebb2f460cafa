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

.PHONY: synth floorplan place check-floorplan early eqcheck clean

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

$(RESULTS)/2_1_floorplan.odb: $(SYNTH_DIR)/$(DESIGN).v flow/floorplan.tcl flow/plan.tcl $(FLOW_SETTINGS)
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

$(RESULTS)/3_2_scan_stitch.odb: $(RESULTS)/3_1_global_place.odb flow/scan_stitch.tcl
	$(call run_stage,3_2_scan_stitch,$(PNR) $(PNR_FLAGS) flow/scan_stitch.tcl)

$(RESULTS)/3_3_place.def: $(RESULTS)/3_2_scan_stitch.odb flow/place.tcl flow/reports.tcl $(FLOW_SDC)
	$(call run_stage,3_3_place,$(PNR) $(PNR_FLAGS) flow/place.tcl)

$(REPORTS)/check_placed.rpt: $(RESULTS)/3_3_place.def flow/check_placed.tcl $(FLOW_MODES)
	$(call run_stage,3_4_check_placed,$(PNR) $(PNR_FLAGS) flow/check_placed.tcl)

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------
# CHECK_CASE names a script that damages the design first, as the cases
# under tests/cases do; the check must then fail.
check-floorplan: $(RESULTS)/3_3_place.def
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== check_floorplan"
	@CHECK_CASE=$(CHECK_CASE) $(PNR) $(PNR_FLAGS) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	    status=$$?; cat $(REPORTS)/check_floorplan.rpt 2>/dev/null || tail -n 20 $(LOGS)/check_floorplan.log; exit $$status

early: $(RESULTS)/3_3_place.def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_3_place.def

eqcheck: $(RESULTS)/3_3_place.def
	$(call run_stage,eqcheck,SYNTH_FILE_LIST=$(SYNTH_DIR)/files.txt SYNTH_STAGES=$(SYNTH_DIR)/stages \
	    $(EQUIV_SCRIPT) $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/3_3_place.v $(BUILD)/eqcheck)

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------
.PHONY: ci-function ci-flow picture

# Sign-off's function checks need only the sources.
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage \
	    -j 6 --out build/signoff/ci_function

ci-flow:
	bash .ci/flow.sh

picture: $(RESULTS)/3_3_place.def
	python3 scripts/layout_picture.py $(RESULTS)/3_3_place.def doc/images/placed_units.png
