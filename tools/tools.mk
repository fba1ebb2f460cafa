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

# The trial's match again with eqcheck as its prover (tools/eqcheck_miters.py
# as ECO_PROVER), beside the flow: the flow's match keeps Yosys's solver,
# since this one comes to other forms (tools/README.rst).
ECO_MATCH_EQCHECK ?= $(BUILD)_trial/eqcheck_match
.PHONY: eco-match-eqcheck
eco-match-eqcheck:
	@for f in $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(ECO_SYNTH)/salema_pimc.v $(BUILD)_trial/logs/eco_match.log; do \
	    [ -f $$f ] || { echo "eco-match-eqcheck: FAILED: no $$f (make eco-trial first)"; exit 1; }; done
	@mkdir -p $(ECO_MATCH_EQCHECK)
	ECO_PROVER="python3 tools/eqcheck_miters.py" python3 scripts/eco_match.py $(RESULTS)/6_final.v \
	    $(ECO_SYNTH)/salema_pimc.v --def $(RESULTS)/6_final.def --out $(ECO_MATCH_EQCHECK)/patch \
	    > $(ECO_MATCH_EQCHECK)/eco_match.log 2>&1 || { tail -n 30 $(ECO_MATCH_EQCHECK)/eco_match.log; exit 1; }
	@grep "eco_match:" $(ECO_MATCH_EQCHECK)/eco_match.log > $(ECO_MATCH_EQCHECK)/summary.txt
	@grep "eco_match:" $(BUILD)_trial/logs/eco_match.log | diff - $(ECO_MATCH_EQCHECK)/summary.txt \
	    && echo "eco-match-eqcheck: the same forms and cuts as the flow's match" \
	    || echo "eco-match-eqcheck: forms or cuts differ from the flow's match (above: < flow, > eqcheck)"

# The patch's proofs with eqcheck as prover on a true and a false claim:
# the true one must hold and the false one fail with a counterexample.
.PHONY: eco-prove-fault-eqcheck
eco-prove-fault-eqcheck:
	@[ -f $(ECO_SYNTH)/salema_pimc.v ] || { echo "eco-prove-fault-eqcheck: FAILED: no $(ECO_SYNTH)/salema_pimc.v"; exit 1; }
	@mkdir -p $(ECO_MATCH_EQCHECK)
	ECO_PROVER="python3 tools/eqcheck_miters.py" python3 tests/cases/prove_fault.py $(ECO_SYNTH)/salema_pimc.v \
	    $(ECO_MATCH_EQCHECK)/prove_fault
