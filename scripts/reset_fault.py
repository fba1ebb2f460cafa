#!/usr/bin/env python3
# ============================================================
# reset_fault.py  Reset simulation on RTL with a reset removed
# ============================================================
import json
import os
import re
import shutil
import subprocess
import sys

BUILD = "build/reset_sim/bad"

# Each fault removes the reset of one control register. The reset
# simulation must then fail and name the signal that stayed unknown.
FAULTS = [
    {
        "name": "cluster_gate",
        "file": "rtl/pimc_cluster.v",
        "old": "if (reset | enable) begin\n            drain_count <= 7'd80;",
        "new": "if (enable) begin\n            drain_count <= 7'd80;",
        "finding": r"unknown after reset .*g_cluster\[\d\]\.u_cluster\.u_gate\.u_reset_x_probe enable",
    },
    {
        "name": "rx_out_valid",
        "file": "rtl/pimc_cancel.v",
        "old": "            rx_out_valid <= 1'b0;\n            rx_out_i     <= 16'd0;",
        "new": "            rx_out_i     <= 16'd0;",
        "finding": r"after reset .*rx_out_valid",
    },
    {
        "name": "sum_mask",
        "file": "rtl/pimc_cancel.v",
        "old": "            enable_delayed[0] <= {N{1'b0}};\n            enable_delayed[1] <= {N{1'b0}};\n            enable_delayed[2] <= {N{1'b0}};\n",
        "new": "",
        "finding": r"unknown after reset .*: estimate sum mask = x",
    },
]


def damaged_copy(fault, root):
    shutil.rmtree(root, ignore_errors=True)
    design = json.load(open("design.json"))
    for name in design["files"] + ["rtl/fakeram_256x64_model.v", "design.json"]:
        os.makedirs(os.path.join(root, os.path.dirname(name)), exist_ok=True)
        shutil.copy(name, os.path.join(root, name))

    path = os.path.join(root, fault["file"])
    text = open(path).read()
    if text.count(fault["old"]) != 1:
        sys.exit(f"reset_fault: FAIL, fault {fault['name']} does not match {fault['file']} once")
    open(path, "w").write(text.replace(fault["old"], fault["new"]))


def main():
    names = sys.argv[1:] or [fault["name"] for fault in FAULTS]
    missed = 0
    for name in names:
        fault = next((item for item in FAULTS if item["name"] == name), None)
        if fault is None:
            sys.exit(f"reset_fault: FAIL, no fault named {name}")
        root = os.path.join(BUILD, name)
        damaged_copy(fault, root)

        # Only a run that fails on the expected finding counts, so a
        # missing simulator or a broken compile is a miss, not a catch.
        run = subprocess.run(["bash", "tools/reset_sim.sh", root, os.path.join(root, "run")],
                             capture_output=True, text=True)
        log_path = os.path.join(root, "run", "sim.log")
        log = open(log_path).read() if os.path.isfile(log_path) else ""
        caught = run.returncode != 0 and re.search(fault["finding"], log) is not None
        first = next((line for line in log.splitlines() if "after reset" in line), run.stdout.strip()[-200:])
        print(f"reset_fault: {name}: {'caught' if caught else 'MISSED'}: {first}")
        missed += not caught

    if missed:
        print(f"reset_fault: FAIL, {missed} of {len(names)} faults not caught")
        sys.exit(1)
    print(f"reset_fault: PASS, {len(names)} of {len(names)} faults caught")


if __name__ == "__main__":
    main()
