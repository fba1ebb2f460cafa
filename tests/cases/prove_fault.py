#!/usr/bin/env python3
# ============================================================
# prove_fault.py  The patch's proofs on a true and on a false claim
# ============================================================
"""The proofs of eco_prove.py must hold a true claim and refute a false one
with a counterexample: NLMS_SAT's data pin in the patched netlist against
itself, and against the data pin of irq_status, which differs from it."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import eco_match  # noqa: E402
import eco_prove  # noqa: E402
import netlist_sim  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: prove_fault.py PATCHED_NETLIST WORK_DIR")
    netlist_path, work = sys.argv[1:]
    library = netlist_sim.read_liberty(eco_match.liberty_paths(os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")))
    held = {"scan_en": 0}
    patched = netlist_sim.Simulation(netlist_sim.Netlist(netlist_path), library, 64, held=held)
    registers = {netlist_sim.register_base(name): name for name in patched.registers}
    sat, irq = registers.get("u_regs.nlms_sat"), registers.get("u_regs.irq_status")
    if not sat or not irq:
        sys.exit("prove_fault: FAIL no u_regs.nlms_sat or u_regs.irq_status in " + netlist_path)
    prover = eco_prove.Prover(patched, patched, held)
    sat_data = patched.netlist.instances[sat][1]["D"]
    irq_data = patched.netlist.instances[irq][1]["D"]
    true_claim = prover.register(sat, lambda base, own: base.build(sat_data))
    false_claim = prover.register(sat, lambda base, own: base.build(irq_data))
    verdicts = prover.run(work)
    example = prover.counterexamples[false_claim]
    print("prove_fault: true claim %s, false claim %s" % (
        "proved" if verdicts[true_claim] else "refuted", "proved" if verdicts[false_claim] else "refuted"))
    if not verdicts[true_claim]:
        sys.exit("prove_fault: FAIL the true claim was refuted")
    if verdicts[false_claim] or not example:
        sys.exit("prove_fault: FAIL the false claim was not refuted with a counterexample")
    print("prove_fault: the false claim fails as it must, counterexample over %d sources" % len(example))


if __name__ == "__main__":
    main()
