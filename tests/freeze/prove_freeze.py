#!/usr/bin/env python3
# ============================================================
# prove_freeze.py  pimc_nlms from reset against release 1.0
# ============================================================

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
# Shared with the mutant proofs, and no byte code left beside them
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tests" / "mutants"))
import prove  # noqa: E402

RUN_SECONDS = 1500

# ------------------------------------------------------------
# Release 1.0 text
# ------------------------------------------------------------
# The patch turns the present pimc_nlms.v into the release 1.0 text, and
# the digest pins the result, so that no tag is needed at run time.
FREEZE_PATCH = HERE / "release_1_0.patch"
FREEZE_SHA256 = "f2dffc59e7f5b78926bc7ecd03d5858b41881143ff6209bfb27308d69398a899"
FREEZE_FILE = "pimc_nlms.v"

# ------------------------------------------------------------
# Proofs and fault cases
# ------------------------------------------------------------
# Both start from the all-zero state, which is the reset state of every
# register that has a reset. Sides are g_ and m_ in the monitors.
SLOTS = ["period_slot", "stream_slot", "in_slot", "gain_sum_slot", "square_slot", "power_slot",
         "power_done_slot", "read_slot"]
PROOFS = {
    "frozen_slot_range": dict(kind="guarantee", sides={"g": "frozen"}, monitor="frozen_slot_range.vh",
                              expose=[*SLOTS, "read_base"], relation_bits=2),
    "frozen_equal": dict(kind="equivalence", sides={"g": "present", "m": "frozen"}, monitor="frozen_equal.vh"),
}
# Each fault case is a patch of one text, and its proof must fail
CASES = {
    "slot_past_end": dict(proof="frozen_slot_range", text="frozen"),
    "base_six_bits": dict(proof="frozen_equal", text="present"),
}


class TimedOut(Exception):
    pass


def limited_run(command, log, cwd):
    """prove.run with a wall-clock limit. An ABC run that is cut off leaves
    no status, so its step is undecided; any other run stops the proof."""
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            stream.write(f"\nstopped at the limit of {RUN_SECONDS} s\n")
    if Path(command[0]).name == "yosys-abc":
        return 124
    raise TimedOut(f"{Path(command[0]).name} stopped at the limit of {RUN_SECONDS} s; see {log}")


def apply(patch, tree, log):
    with open(log, "w") as stream:
        status = subprocess.run(["patch", "-p1", "--fuzz=0", "-i", str(patch)], cwd=tree, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    if status:
        raise prove.Failed(f"{patch.name} does not apply; see {log}")


def texts(work, case):
    """RTL folders of the present and the frozen text, the fault case applied to one."""
    frozen = work / "frozen"
    shutil.copytree(ROOT / "rtl", frozen / "rtl")
    apply(FREEZE_PATCH, frozen, work / "frozen_patch.log")
    digest = hashlib.sha256((frozen / "rtl" / FREEZE_FILE).read_bytes()).hexdigest()
    if digest != FREEZE_SHA256:
        raise prove.Failed(f"the patched {FREEZE_FILE} is not the release 1.0 text (sha256 {digest})")
    folders = {"present": ROOT / "rtl", "frozen": frozen / "rtl"}

    if case:
        tree = work / "case"
        shutil.copytree(folders[CASES[case]["text"]], tree / "rtl")
        apply(ROOT / "tests" / "cases" / "freeze_faults" / f"{case}.patch", tree, work / "case_patch.log")
        folders[CASES[case]["text"]] = tree / "rtl"
    return folders


def build(spec, work, case):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    folders = texts(work, case)
    unit = prove.UNITS["nlms"]
    expose = spec.get("expose", [])
    sides = spec["sides"]
    ports = {side: prove.flat_unit(unit, folders[text], f"{side}unit", expose, work) for side, text in sides.items()}

    # Port lists must match, widths included, for the output comparison
    shapes = {side: {name: (port["direction"], len(port["bits"])) for name, port in side_ports.items()
                     if name not in expose} for side, side_ports in ports.items()}
    if len({json.dumps(shape, sort_keys=True) for shape in shapes.values()}) > 1:
        raise prove.Failed("the two texts have different ports")
    prove.harness(ports["g"], spec["monitor"], sorted(sides), expose, spec.get("relation_bits", 1), work)

    # One flat model in which every step is a clk edge
    reads = f"read_verilog -sv {prove.HERE / 'boxes.v'}; " + "".join(f"read_json {side}unit.json; " for side in sorted(sides))
    prove.yosys(f"{reads}read_verilog -sv -I{HERE} harness.v; hierarchy -check -top harness; proc; flatten; "
                f"delete t:$scopeinfo; opt_clean; write_json flat.json", "flat.log", work)
    if limited_run([sys.executable, str(prove.HERE / "clock_model.py"), "flat.json", "model.json", "harness"],
                   work / "model.log", work):
        raise prove.Failed(f"the clock model refused the unit; see {work / 'model.log'}")

    # A read net without a driver would be a free input in every cycle
    module = json.load(open(work / "model.json"))["modules"]["harness"]
    driven, read = set(), set()
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            (driven if cell["port_directions"][pin] == "output" else read).update(bits)
    for port in module["ports"].values():
        (driven if port["direction"] == "input" else read).update(port["bits"])
    floating = {bit for bit in read - driven if isinstance(bit, int)}
    if floating:
        raise prove.Failed(f"{len(floating)} bits are read and have no driver; see {work / 'model.json'}")


def cover(name, prop, work):
    """First frame at which PROP is high, None if BMC ends without it, -1 if it gave no answer."""
    model = prove.aiger(name, prop, "assume_violated", work)
    text, status = prove.abc(f"read_aiger {model}; strash; scorr; constr -N 1; fold; "
                             f"bmc3 -F {prove.BMC_FRAMES} -T {prove.BMC_SECONDS}; print_status", f"{name}.log", work)
    found = re.search(r"was asserted in frame (\d+)", text)
    if status == 0 and found:
        return int(found.group(1))
    return None if status == 1 else -1


def latches(step, work):
    """Latches of the step's model, from its AIGER header."""
    return int((work / f"{step}.aig").read_bytes().split(b"\n")[0].split()[3])


def run_proof(spec, work, case):
    """PROVED, FAILED or OPEN, the figures, and whether a counterexample was found."""
    start = time.time()
    build(spec, work, case)

    frame = cover("reached", "reached", work)
    if frame is None or frame < 0:
        verdict = "FAILED" if frame is None else "OPEN"
        return verdict, f"cover not reached in {prove.BMC_FRAMES} frames; see {work / 'reached.log'}", False
    notes = [f"cover at frame {frame}"]

    if spec["kind"] == "guarantee":
        status, step = prove.relation(spec["relation_bits"], work)
        steps = [f"step_a_{bit}" for bit in range(spec["relation_bits"])]
        claim, prop, broken = "slots and base in range", "|bad_relation", "a slot or the base out of range"
    else:
        status, step = prove.equal_outputs(work), "step_b"
        steps = [step]
        claim, prop, broken = "outputs equal", "bad_out", "outputs differ"
    if status == 1:
        sizes = " and ".join(str(latches(step_name, work)) for step_name in steps)
        notes.append(f"{claim} proved on {sizes} latches, {time.time() - start:.0f} s")
        return "PROVED", ", ".join(notes), False

    # Not proved: a counterexample says what fails and when
    frame = cover("counterexample", prop, work) if status == 0 else None
    if frame is not None and frame >= 0:
        notes.append(f"{step} disproved, {broken} at frame {frame}, {time.time() - start:.0f} s; "
                     f"see {work / 'counterexample.log'}")
        return "FAILED", ", ".join(notes), True
    notes.append(f"{step} {'disproved' if status == 0 else 'undecided'}, {time.time() - start:.0f} s; "
                 f"see {work / (step + '.log')}")
    return ("FAILED" if status == 0 else "OPEN"), ", ".join(notes), False


def main():
    global RUN_SECONDS
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "freeze_proof"))
    parser.add_argument("--case", choices=sorted(CASES), help="run one proof on its fault case, which must fail")
    parser.add_argument("--seconds", type=int, default=RUN_SECONDS, help="wall-clock limit of each tool run")
    args = parser.parse_args()
    RUN_SECONDS = args.seconds
    prove.run = limited_run

    top = (ROOT / "rtl" / "salema_pimc.v").read_text()
    if not re.search(r"parameter\s+NUM_CLUSTERS\s*=\s*3\b", top):
        sys.exit("freeze: FAILED, the proofs take three clusters, and the top has another count")

    names = [CASES[args.case]["proof"]] if args.case else list(PROOFS)
    results = {}
    found = False
    for name in names:
        spec = PROOFS[name]
        try:
            verdict, text, found = run_proof(spec, Path(args.work).resolve() / name, args.case)
        except prove.Failed as error:
            verdict, text = "FAILED", str(error)
        except TimedOut as error:
            verdict, text = "OPEN", str(error)
        results[name] = verdict
        label = f"{name} on {args.case}" if args.case else name
        print(f"freeze: {verdict:6s} {spec['kind']:11s} {label}: {text}", flush=True)

    proved = sum(verdict == "PROVED" for verdict in results.values())
    if args.case:
        # Only a counterexample is the expected failure, not a broken build
        if found:
            print(f"freeze: case {args.case} failed as expected")
            sys.exit(1)
        print(f"freeze: case {args.case} did not fail as expected ({results[names[0]]})")
        sys.exit(2)
    print(f"freeze: {proved} of {len(results)} proved")
    sys.exit(0 if proved == len(results) else 1)


if __name__ == "__main__":
    main()
