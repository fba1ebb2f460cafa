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
