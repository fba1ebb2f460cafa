#!/usr/bin/env python3
# ============================================================
# eqcheck_cones.py  The metal-only patch's cone miters, proved again
#                   in eqcheck
# ============================================================
"""The match of the metal-only patch proves each of its choices as a
combinational miter with one output, ok, in Yosys's SAT solver
(scripts/eco_prove.py), and leaves every miter and the solver's log in its
proofs folder. This script proves the same miters in eqcheck, against a
golden whose ok is constant 1, and compares each verdict with Yosys's.

eqcheck runs with control_rule: off, since the miters hold no clock and no
register: the rule would only judge whether ok can pulse, which a constant
golden cannot. Exit 0 means every miter got an answer and every answer
agreed with Yosys's; a miter without an answer (exit 2 and above), a
verdict that differs, a missing or unparsed log, or a folder without
miters fails.

    eqcheck_cones.py --work DIR [--jobs N] [--report FILE] PROOFS_FOLDER...
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

VERDICT = re.compile(r"SAT proof finished - (no model found: SUCCESS!|model found: FAIL!)")


def yosys_verdicts(folder):
    """Yosys's verdicts in the folder's log, True for proved, by miter index."""
    log = os.path.join(folder, "miters.log")
    if not os.path.exists(log):
        sys.exit("eqcheck_cones: FAILED: no miters.log in %s" % folder)
    verdicts = VERDICT.findall(open(log).read())
    miters = sorted(int(m.group(1)) for m in
                    (re.match(r"miter_(\d+)\.v$", f) for f in os.listdir(folder)) if m)
    if not miters:
        sys.exit("eqcheck_cones: FAILED: no miters in %s" % folder)
    if miters != list(range(len(miters))) or len(verdicts) != len(miters):
        sys.exit("eqcheck_cones: FAILED: %s holds %d miters and %d verdicts"
                 % (folder, len(miters), len(verdicts)))
    return [v.startswith("no model") for v in verdicts]


def prove(miter, work):
    """Runs eqcheck on one miter; returns (exit code, seconds, witness)."""
    text = open(miter).read()
    header = re.search(r"module\s+(\w+)\s*\(([^)]*)\);", text)
    if not header:
        return 9, 0.0, "no module header in " + miter
    name = header.group(1)
    ports = [p.strip() for p in header.group(2).split(",") if p.strip()]
    if "ok" not in ports:
        return 9, 0.0, "no output ok in " + miter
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
    start = time.time()
    run = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                         capture_output=True, text=True)
    seconds = time.time() - start
    open(os.path.join(work, "eqcheck.log"), "w").write(run.stdout + run.stderr)
    witness = None
    if run.returncode == 1:
        report = json.load(open(os.path.join(work, "report.json")))
        differences = report["comparison"]["differences"]
        witness = differences[0].get("witness") if differences else None
    return run.returncode, seconds, witness


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    if shutil.which("eqcheck") is None:
        sys.exit("eqcheck_cones: FAILED: eqcheck is not installed")
    work = os.path.realpath(args.work)

    jobs = []
    for folder in args.folders:
        label = os.path.basename(os.path.normpath(folder))
        for index, proved in enumerate(yosys_verdicts(folder)):
            jobs.append((label, index, proved, os.path.join(folder, "miter_%d.v" % index),
                         os.path.join(work, label, str(index))))

    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: prove(job[3], job[4]), jobs))

    lines = []
    counts = {"agree": 0, "differ": 0, "open": 0}
    refuted_without_witness = 0
    for (label, index, yosys, _, _), (code, seconds, witness) in zip(jobs, results):
        answer = {0: True, 1: False}.get(code)
        if answer is None:
            state = "open"
        elif answer == yosys:
            state = "agree"
        else:
            state = "differ"
        if code == 1 and not witness:
            refuted_without_witness += 1
        counts[state] += 1
        lines.append("%-14s %4d  yosys %-9s eqcheck exit %d  %6.2f s  %s"
                     % (label, index, "proved" if yosys else "refuted", code, seconds, state))
    summary = ("%d miters in %d folders: %d agree, %d differ, %d without answer, "
               "%d refutations without a witness; %.0f s wall at %d jobs"
               % (len(jobs), len(args.folders), counts["agree"], counts["differ"], counts["open"],
                  refuted_without_witness, time.time() - start, args.jobs))
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(lines + [summary]) + "\n")
    for line in lines:
        if not line.endswith("agree"):
            print(line)
    if counts["differ"] or counts["open"] or refuted_without_witness:
        print("eqcheck_cones: FAILED: " + summary)
        sys.exit(1)
    print("eqcheck_cones: PASSED: " + summary)


if __name__ == "__main__":
    main()
