#!/usr/bin/env python3
# ============================================================
# prove.py  Unit proofs of the surviving mutants, Yosys and ABC
# ============================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
PDR_SECONDS = 1200
QUICK_SECONDS = 60
BMC_SECONDS = 300
BMC_FRAMES = 400

# ------------------------------------------------------------
# Units
# ------------------------------------------------------------
# Every unit is built with the cluster count of the top, which the
# monitors take as three (cluster 2 is the last).
PRODUCT = ["pimc_booth_rows.v", "pimc_csa_tree.v", "pimc_product.v"]
CLUSTER = ["pimc_clock_gate.v", *PRODUCT, "pimc_farrow.v", "pimc_cluster.v"]
UNITS = {
    "seq": dict(top="pimc_seq", files=["pimc_seq.v"]),
    "regs": dict(top="pimc_regs", params={"NUM_CLUSTERS": 3}, files=["pimc_sync.v", "pimc_shadow.v", "pimc_regs.v"]),
    "hist": dict(top="pimc_hist", params={"NUM_CLUSTERS": 3},
                 files=["pimc_clock_gate.v", "pimc_sram.v", "pimc_phase.v", "pimc_hist.v"]),
    "cluster": dict(top="pimc_cluster", params={"NUM_CLUSTERS": 3, "INDEX": 2}, files=CLUSTER),
    "cancel": dict(top="pimc_cancel", params={"NUM_CLUSTERS": 3}, files=["pimc_phase.v", "pimc_cancel.v"]),
    "nlms": dict(top="pimc_nlms", params={"NUM_CLUSTERS": 3}, files=[*PRODUCT, "pimc_nlms.v"]),
    "loop": dict(top="pimc_loop", params={"NUM_CLUSTERS": 3}, files=[*PRODUCT, "pimc_loop.v"]),
    "estimate_path": dict(top="estimate_path", files=[*CLUSTER, "pimc_phase.v", "pimc_cancel.v"],
                          own_files=["estimate_path.v"]),
}

# ------------------------------------------------------------
# Guarantees and mutant proofs
# ------------------------------------------------------------
# A guarantee is a property of one unit as written, proved for every input
# sequence that keeps its assumptions. A mutant proof builds the unit as
# written (g_) and mutated (m_) on common inputs. Step A proves the
# relation in the monitor, step B the outputs equal while the relation
# and the assumptions hold. Each assumption is a guarantee of the unit
# that drives those inputs in the top, written with the same terms file.
GUARANTEES = {
    "seq_order": dict(unit="seq", monitor="seq_order.vh"),
    "regs_enable_steady": dict(unit="regs", monitor="regs_enable_steady.vh", assumes=["seq_order"]),
    "hist_window_arrival": dict(unit="hist", monitor="hist_window_arrival.vh", assumes=["seq_order"]),
    "cluster_estimate_turn": dict(unit="cluster", monitor="cluster_estimate_turn.vh"),
    "cancel_error_start": dict(unit="cancel", monitor="cancel_error_start.vh", assumes=["seq_order"]),
}
MUTANTS = {
    "nlms_stream_slot": dict(
        unit="nlms", monitor="nlms_stream_slot.vh", patch="nlms_stream_slot.patch",
        expose=["stream_slot", "in_valid", "in_slot", "gain_sum_done", "gain_sum_slot", "power_done",
                "power_done_slot"]),
    "cancel_pair_q": dict(
        unit="cancel", monitor="cancel_pair_q.vh", patch="cancel_pair_q.patch",
        assumes=["seq_order", "cluster_estimate_turn"], expose=["pair_q[1]", "held_valid", "held_i", "held_q"]),
    "loop_act_history": dict(
        unit="loop", monitor="loop_act_history.vh", patch="loop_act_history.patch",
        assumes=["seq_order", "cancel_error_start"], expose=["act_history", "armed"]),
    "cluster_product_last": dict(
        unit="estimate_path", monitor="cluster_product_last.vh", patch="cluster_product_last.patch",
        assumes=["seq_order", "regs_enable_steady", "hist_window_arrival"],
        expose=["u_cluster.product_last", "u_cluster.shared_last", "u_cluster.estimate_ready", "u_cluster.u_gate.enable",
                "u_cluster.estimate_done_real", "u_cluster.estimate_done_imag", "u_cluster.g_hold.estimate_hold_real",
                "u_cluster.g_hold.estimate_hold_imag", "estimate_i", "estimate_q", "u_cancel.sum_phase",
                "u_cancel.sum_mask", "u_cancel.pair_i[1]", "u_cancel.pair_q[1]", "u_cancel.held_valid",
                "u_cancel.held_i"],
        relation_bits=6),
}
HARNESS_OUTPUTS = ["bad_out", "bad_relation", "reached", "mutant_seen", "assume_violated"]


class Failed(Exception):
    pass


def run(command, log, cwd):
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode


def yosys(script, log, work):
    if run(["yosys", "-q", "-p", script], work / log, work):
        raise Failed(f"Yosys stopped; see {work / log}")


def abc(commands, log, work):
    run(["yosys-abc", "-c", commands], work / log, work)
    text = (work / log).read_text()
    status = re.findall(r"^Status = (-?\d+)", text, flags=re.M)
    return text, int(status[-1]) if status else None


def flat_unit(unit, rtl, name, expose, work):
    """The unit flattened into module NAME, as JSON, with the exposed nets as outputs."""
    files = [str(rtl / file) for file in unit["files"]] + [str(HERE / file) for file in unit.get("own_files", [])]
    params = "".join(f"chparam -set {key} {value} {unit['top']}; " for key, value in unit.get("params", {}).items())
    nets = " ".join(f"w:{net}" for net in expose)
    yosys(f"read_verilog -sv {HERE / 'boxes.v'} {' '.join(files)}; {params}hierarchy -check -top {unit['top']}; "
          f"proc; flatten; memory -nomap; memory_map; setundef -zero; opt_clean; "
          f"{'expose ' + nets + '; ' if nets else ''}rename {unit['top']} {name}; select {name}; "
          f"write_json -selected {name}.json", f"{name}.log", work)
    ports = json.load(open(work / f"{name}.json"))["modules"][name]["ports"]
    missing = [net for net in expose if net not in ports]
    if missing:
        raise Failed(f"nets not found in the unit: {missing}")
    return ports


def harness(ports, monitor, sides, expose, relation_bits, work):
    """A top that drives the copies from common inputs and compares their outputs."""
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    outputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "output"]
    width = lambda bits: f"[{bits - 1}:0] " if bits > 1 else ""
    plain = lambda name: re.sub(r"\W", "_", name)
    pin = lambda name: name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
    lines = ["`default_nettype none", "module harness ("]
    lines += [f"    input  {width(bits)}{name}," for name, bits in inputs]
    lines += [f"    output {width(relation_bits) if name == 'bad_relation' else ''}{name}," for name in HARNESS_OUTPUTS[:-1]]
    lines += [f"    output {HARNESS_OUTPUTS[-1]}", ");"]
    for side in sides:
        lines += [f"    wire {width(bits)}{side}_{plain(name)};" for name, bits in outputs]
        connections = [f".{name}({name})" for name, _ in inputs]
        connections += [f".{pin(name)}({side}_{plain(name)})" for name, _ in outputs]
        lines += [f"    {side}unit {side}u ({', '.join(connections)});"]
    compared = [name for name, _ in outputs if name not in expose]
    if len(sides) == 2:
        lines += [f"    assign bad_out = {' | '.join(f'(g_{plain(name)} != m_{plain(name)})' for name in compared)};"]
    else:
        lines += ["    assign bad_out = 1'b0;"]
    lines += [f'    `include "{monitor}"', "endmodule"]
    (work / "harness.v").write_text("\n".join(lines) + "\n")


def aiger(name, prop, constraint, work):
    """An AIGER file with two outputs, a property and a constraint, both over the harness outputs."""
    module = json.load(open(work / "model.json"))["modules"]["harness"]
    pin = lambda name: name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
    width = lambda bits: f"[{bits - 1}:0] " if bits > 1 else ""
    ports = module["ports"]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    lines = ["module check ("] + [f"    input  {width(len(ports[name]['bits']))}{pin(name)}," for name in inputs]
    lines += ["    output property,", "    output constraint", ");"]
    lines += [f"    wire {width(len(ports[name]['bits']))}{name};" for name in HARNESS_OUTPUTS]
    connections = [f".{pin(name)}({pin(name)})" for name in inputs + HARNESS_OUTPUTS]
    lines += [f"    harness model ({', '.join(connections)});"]
    lines += [f"    assign property   = {prop};", f"    assign constraint = {constraint};", "endmodule"]
    (work / f"{name}.v").write_text("\n".join(lines) + "\n")
    yosys(f"read_json model.json; read_verilog {name}.v; hierarchy -check -top check; flatten; techmap; opt -fast; "
          f"setundef -init -zero; aigmap; opt_clean; write_aiger -zinit -map {name}.aim {name}.aig",
          f"{name}_aiger.log", work)

    # The map leaves out outputs that are constant, so check the places of the rest
    places = {line.split()[-1]: int(line.split()[1]) for line in (work / f"{name}.aim").read_text().splitlines()
              if line.startswith("output")}
    count = int((work / f"{name}.aig").read_bytes().split(b"\n")[0].split()[4])
    if count != 2 or any({"property": 0, "constraint": 1}.get(output) != place for output, place in places.items()):
        raise Failed(f"{name}.aig has outputs {places} of {count}")
    return f"{name}.aig"


def reach(name, prop, work):
    """Frame at which PROP rises with the assumptions kept so far, or None."""
    model = aiger(name, prop, "assume_violated", work)
    text, status = abc(f"read_aiger {model}; strash; scorr; constr -N 1; fold; bmc3 -F {BMC_FRAMES} -T {BMC_SECONDS}; "
                       f"print_status", f"{name}.log", work)
    found = re.search(r"was asserted in frame (\d+)", text)
    return int(found.group(1)) if status == 0 and found else None


def decide(name, model, work):
    """ABC's status of the property under the constraint: 1 proved, 0 disproved, -1 no answer."""
    # Signal correspondence under the constraint often leaves the property
    # constant. What it leaves has lost the constraint, so only a proof of
    # it counts, and the second try keeps the constraint to decide.
    text, status = abc(f"read_aiger {model}; strash; constr -N 1; scorr -c -m; constr -r; &get; &cone -O 0 -R 1; "
                       f"&put; print_stats; dprove -r -m -T {QUICK_SECONDS}; print_status", f"{name}.log", work)
    if status == 1:
        return 1
    text, status = abc(f"read_aiger {model}; strash; scorr; constr -N 1; fold; print_stats; "
                       f"dprove -r -m -T {PDR_SECONDS}; print_status", f"{name}_kept.log", work)
    return status if status in (0, 1) else -1


def relation(bits, work):
    """Step A: each bit of the relation, under the assumptions and the bits before it."""
    for bit in range(bits):
        name = "step_a" if bits == 1 else f"step_a_{bit}"
        earlier = f" | (|bad_relation[{bit - 1}:0])" if bit else ""
        model = aiger(name, f"bad_relation[{bit}]" if bits > 1 else "bad_relation", f"assume_violated{earlier}", work)
        status = decide(name, model, work)
        if status != 1:
            return status, name
    return 1, None


def equal_outputs(work):
    """Step B: equal outputs under the relation and the assumptions."""
    return decide("step_b", aiger("step_b", "bad_out", "assume_violated | (|bad_relation)", work), work)


def build(name, spec, work, patch):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    unit = UNITS[spec["unit"]]
    rtl = {"g": ROOT / "rtl"}
    if patch:
        copy = work / "m_rtl"
        shutil.copytree(ROOT / "rtl", copy / "rtl")
        if run(["patch", "-p1", "-i", str(patch)], work / "m_patch.log", copy):
            raise Failed(f"{patch.name} does not apply")
        rtl["m"] = copy / "rtl"
    expose = spec.get("expose", [])
    ports = flat_unit(unit, rtl["g"], "gunit", expose, work)
    if "m" in rtl:
        flat_unit(unit, rtl["m"], "munit", expose, work)
    harness(ports, spec["monitor"], sorted(rtl), expose, spec.get("relation_bits", 1), work)

    # One flat model in which every step is a clk edge
    reads = f"read_verilog -sv {HERE / 'boxes.v'}; " + "".join(f"read_json {side}unit.json; " for side in sorted(rtl))
    yosys(f"{reads}read_verilog -sv -I{HERE} harness.v; hierarchy -check -top harness; proc; flatten; "
          f"delete t:$scopeinfo; opt_clean; write_json flat.json", "flat.log", work)
    if run([sys.executable, str(HERE / "clock_model.py"), "flat.json", "model.json", "harness"],
           work / "model.log", work):
        raise Failed(f"the clock model refused the unit; see {work / 'model.log'}")

    # A net that is read must have a driver, or the AIGER writer would
    # make it free in every cycle
    module = json.load(open(work / "model.json"))["modules"]["harness"]
    driven, read = set(), set()
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            (driven if cell["port_directions"][pin] == "output" else read).update(bits)
    for port in module["ports"].values():
        (driven if port["direction"] == "input" else read).update(port["bits"])
    floating = {bit for bit in read - driven if isinstance(bit, int)}
    if floating:
        raise Failed(f"{len(floating)} bits are read and have no driver; see {work / 'model.json'}")


def prove(name, spec, work, patch):
    """PROVED, FAILED (a counterexample) or OPEN (no answer), with the steps' figures."""
    start = time.time()
    build(name, spec, work, patch)
    notes = []

    # The constrained model must reach the monitor's cover, and a mutant
    # must show at its place
    frame = reach("reached", "reached", work)
    if frame is None:
        return "FAILED", f"the cover is not reached within {BMC_FRAMES} frames; see {work / 'reached.log'}"
    notes.append(f"cover at frame {frame}")
    if patch:
        frame = reach("mutant_seen", "mutant_seen", work)
        if frame is None:
            return "FAILED", f"the mutant does not show within {BMC_FRAMES} frames; see {work / 'mutant_seen.log'}"
        notes.append(f"mutant seen at frame {frame}")

    bits = spec.get("relation_bits", 1)
    status, step = relation(bits, work)
    if status == 1:
        notes.append("step A proved" + (f" ({bits} lemmas)" if bits > 1 else ""))
        if not patch:
            return "PROVED", ", ".join(notes) + f", {time.time() - start:.0f} s"
        status, step = equal_outputs(work), "step_b"
        if status == 1:
            notes.append("step B proved")
            return "PROVED", ", ".join(notes) + f", {time.time() - start:.0f} s"
    notes.append(f"{step} " + ("disproved" if status == 0 else "undecided"))

    # Not proved: look for outputs that differ, so that a failure says what it is
    if patch:
        frame = reach("outputs", "bad_out", work)
        if frame is not None:
            return "FAILED", ", ".join(notes) + f", the outputs differ at frame {frame}; see {work / 'outputs.log'}"
    return ("FAILED" if status == 0 else "OPEN"), ", ".join(notes) + f"; see {work / (step + '.log')}"


def needed(names):
    """The named proofs with every guarantee they rest on, guarantees first."""
    order = []

    def visit(name):
        for assumption in {**GUARANTEES, **MUTANTS}[name].get("assumes", []):
            visit(assumption)
        if name not in order:
            order.append(name)

    for name in names:
        visit(name)
    return sorted(order, key=lambda name: name in MUTANTS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proofs", nargs="*", default=list(MUTANTS))
    parser.add_argument("--work", default=str(ROOT / "build" / "mutant_proof"))
    parser.add_argument("--patch", metavar="NAME=FILE", help="another mutation for the named mutant proof, to see it fail")
    args = parser.parse_args()

    unknown = [name for name in args.proofs if name not in GUARANTEES and name not in MUTANTS]
    if unknown:
        sys.exit(f"prove: FAILED, no proof named {unknown}")
    case, _, case_patch = (args.patch or "").partition("=")
    if args.patch and (case not in MUTANTS or not case_patch):
        sys.exit("prove: FAILED, --patch takes NAME=FILE for a mutant proof")
    top = (ROOT / "rtl" / "salema_pimc.v").read_text()
    if not re.search(r"parameter\s+NUM_CLUSTERS\s*=\s*3\b", top):
        sys.exit("prove: FAILED, the monitors take three clusters, and the top has another count")

    results = {}
    for name in needed(args.proofs + ([case] if args.patch else [])):
        spec = {**GUARANTEES, **MUTANTS}[name]
        patch = HERE / spec["patch"] if "patch" in spec else None
        if name == case:
            patch = Path(case_patch).resolve()
        work = Path(args.work).resolve() / name
        broken = [needed_name for needed_name in spec.get("assumes", []) if results.get(needed_name) != "PROVED"]
        try:
            if broken:
                verdict, text = "OPEN", f"rests on {', '.join(broken)}, which is not proved"
            else:
                verdict, text = prove(name, spec, work, patch)
        except Failed as error:
            verdict, text = "FAILED", str(error)
        results[name] = verdict
        kind = "guarantee" if name in GUARANTEES else "mutant"
        print(f"prove: {verdict:6s} {kind:9s} {name}: {text}", flush=True)

    proved = sum(verdict == "PROVED" for verdict in results.values())
    print(f"prove: {proved} of {len(results)} proved")
    sys.exit(0 if proved == len(results) else 1)


if __name__ == "__main__":
    main()
