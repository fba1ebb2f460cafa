# ============================================================
# tools.mk  The tools behind each flow step, and their options
# ============================================================

# Synthesis
SYNTH           := gatesyn
SYNTH_FLAGS     :=
SYNTH_SCRIPT    := tools/synth.tcl

# Placement and routing; a stage script is its only argument
PNR             := laypnr
PNR_FLAGS       := -exit

# Simulation
SIM             := poppy
RESET_SIM       := tools/reset_sim.sh
SCAN_SIM        := tools/scan_sim.sh

# Equivalence of a netlist with the RTL
EQUIV           := eqcheck
EQUIV_SCRIPT    := tools/eqcheck.sh

# Every tool above must be installed on the machine
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# The metal-only patch's cone miters, as its match left them, proved again
# in eqcheck and compared with Yosys's verdicts: a probe beside the flow,
# not a step of it. The fault case flips one of Yosys's verdicts in a copy,
# and the comparison must fail on it.
ECO_CONES_PROOFS ?= $(BUILD)_trial/patch/proofs
ECO_CONES_WORK   ?= $(BUILD)_trial/eqcheck_cones
.PHONY: eco-cones-eqcheck eco-cones-eqcheck-fault
eco-cones-eqcheck:
	@mkdir -p $(ECO_CONES_WORK)
	python3 tools/eqcheck_cones.py --work $(ECO_CONES_WORK)/work --report $(ECO_CONES_WORK)/eqcheck_cones.rpt \
	    $(wildcard $(ECO_CONES_PROOFS)/*)

eco-cones-eqcheck-fault:
	rm -rf $(ECO_CONES_WORK)/fault && mkdir -p $(ECO_CONES_WORK)/fault
	cp -r $(ECO_CONES_PROOFS)/forms $(ECO_CONES_WORK)/fault/forms
	sed -i '0,/no model found: SUCCESS!/s//model found: FAIL!/' $(ECO_CONES_WORK)/fault/forms/miters.log
	@if python3 tools/eqcheck_cones.py --work $(ECO_CONES_WORK)/fault/work $(ECO_CONES_WORK)/fault/forms \
	    > $(ECO_CONES_WORK)/fault/out.txt 2>&1; then \
	    echo "FAIL eco-cones-eqcheck-fault: a flipped verdict passed"; exit 1; fi
	@grep -q "differ" $(ECO_CONES_WORK)/fault/out.txt || \
	    { cat $(ECO_CONES_WORK)/fault/out.txt; echo "FAIL eco-cones-eqcheck-fault: failed for another reason"; exit 1; }
	@grep "differ\|FAILED" $(ECO_CONES_WORK)/fault/out.txt
	@echo "PASS eco-cones-eqcheck-fault"
