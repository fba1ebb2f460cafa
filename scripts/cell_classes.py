#!/usr/bin/env python3
# ============================================================
# cell_classes.py  Placed cells of a netlist by class
# ============================================================
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp")


def classify(master, name):
    plain = name.strip().lstrip("\\")
    if master.startswith(PHYSICAL):
        return None
    if master.startswith("fakeram"):
        return "banks"
    if master.startswith(("SDF", "DFF")):
        return "registers"
    if master.startswith("DLL") or master.startswith("DHL"):
        return "lockup latches"
    if master.startswith("ICG"):
        return "clock gates"
    if plain.startswith(("clkbuf", "clkload", "pclk_delay", "cts")):
        return "clock tree"
    if plain.startswith("hold"):
        return "hold buffers"
    if plain.startswith(("rebuffer", "split", "wire", "input", "output", "max_cap", "max_length", "gate_sizing")):
        return "repair buffers"
    if master.startswith("TIE"):
        return "ties"
    if master.startswith("INV"):
        return "inverters"
    if master.startswith(("BUF", "HB")):
        return "buffers of synthesis"
    return "logic gates"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    text = open(args.netlist).read()
    counts = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout", "endmodule"):
            continue
        kind = classify(master, name)
        if kind:
            counts[kind] += 1
    if not counts["registers"]:
        sys.exit(f"cell_classes: FAILED, no register found in {args.netlist}")
    print(f"netlist {args.netlist}")
    for kind, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{kind:24s} {count:8d}")
    print(f"{'placed standard cells':24s} {sum(c for k, c in counts.items() if k != 'banks'):8d}")


if __name__ == "__main__":
    main()
