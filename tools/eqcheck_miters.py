#!/usr/bin/env python3
# ============================================================
# eqcheck_miters.py  The metal-only patch's miters proved in eqcheck
# ============================================================
"""Hook of the metal-only patch's match (scripts/eco_prove.py): proves each
miter_N.v of a folder, a combinational module whose one output ok must be 1
for every input, in eqcheck against a golden whose ok is constant 1, and
writes verdicts.json there: for each miter in order, whether it is proved
and, where it is not, eqcheck's witness (the value of each input).

eqcheck runs with control_rule: off, since a miter holds no clock and no
register: the rule would only judge whether ok can pulse, which a constant
golden cannot. Exit 0 only when every miter got an answer; a miter without
one (eqcheck's exit 2 and above), a refutation without a witness, or a
folder without miters fails the hook.

    eqcheck_miters.py FOLDER COUNT [--jobs N]
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys


def prove(folder, index):
    miter = os.path.join(folder, "miter_%d.v" % index)
    text = open(miter).read()
    header = re.search(r"module\s+(\w+)\s*\(([^)]*)\);", text)
    if not header:
        raise RuntimeError("no module header in " + miter)
    name = header.group(1)
    ports = [p.strip() for p in header.group(2).split(",") if p.strip()]
    if "ok" not in ports:
        raise RuntimeError("no output ok in " + miter)
    # eqcheck refuses inputs in its own working folder: they lie one below.
    work = os.path.realpath(os.path.join(folder, "eqcheck_%d" % index))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    with open(os.path.join(work, "in", "golden.v"), "w") as out:
        out.write("module %s (%s);\n" % (name, ", ".join(ports)))
        out.writelines("    input %s;\n" % p for p in ports if p != "ok")
        out.write("    output ok;\n    assign ok = 1'b1;\nendmodule\n")
    shutil.copy(miter, os.path.join(work, "in", "candidate.v"))
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("input_paths: ['in/golden.v', 'in/candidate.v']\n"
                  "verilog_design1_top: '%s'\n"
                  "verilog_design2_top: '%s'\n"
                  "control_rule: off\n"
                  "budget_wall_s: 600\n"
                  "report_json: 'report.json'\n" % (name, name))
    run = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                         capture_output=True, text=True)
    open(os.path.join(work, "eqcheck.log"), "w").write(run.stdout + run.stderr)
    if run.returncode == 0:
        return {"proved": True, "witness": None}
    if run.returncode != 1:
        raise RuntimeError("eqcheck gave no answer on %s (exit %d): %s"
                           % (miter, run.returncode, (run.stdout + run.stderr)[-400:]))
    report = json.load(open(os.path.join(work, "report.json")))
    differences = report.get("comparison", {}).get("differences", [])
    witness = differences[0].get("witness") if differences else None
    if not witness:
        raise RuntimeError("eqcheck refuted %s without a witness" % miter)
    return {"proved": False,
            "witness": {key: int(value) for key, value in witness.items()
                        if not key.startswith("$") and value in (0, 1)}}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("folder")
    parser.add_argument("count", type=int)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if shutil.which("eqcheck") is None:
        sys.exit("eqcheck_miters: eqcheck is not installed")
    if args.count < 1:
        sys.exit("eqcheck_miters: no miters to prove in " + args.folder)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(prove, args.folder, index) for index in range(args.count)]
        try:
            verdicts = [future.result() for future in futures]
        except RuntimeError as error:
            sys.exit("eqcheck_miters: " + str(error))
    with open(os.path.join(args.folder, "verdicts.json"), "w") as out:
        json.dump(verdicts, out, indent=0, sort_keys=True)
    print("eqcheck_miters: %d miters, %d proved, %d refuted"
          % (len(verdicts), sum(v["proved"] for v in verdicts),
             sum(not v["proved"] for v in verdicts)))


if __name__ == "__main__":
    main()
