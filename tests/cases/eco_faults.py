#!/usr/bin/env python3
# ============================================================
# eco_faults.py  Damaged inputs for the metal-only patch checks
# ============================================================
"""Writes a patched netlist that lost one register of the base, and a
patch script that also moves a spare cell."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_faults.py PATCHED_NETLIST PATCH_TCL OUT_DIR")
    netlist, patch, out = sys.argv[1:]

    # The first status_sticky register becomes a plain net driver, so the
    # base holds a register that the patched netlist lacks.
    text = open(netlist).read()
    match = re.search(r"\n\s*DFFHQNx\d_ASAP7_75t_\w+\s+\\(u_regs\.status_sticky\S*)\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit("eco_faults: no status_sticky register in " + netlist)
    qn = re.search(r"\.QN\(([^)]*)\)", match.group(2)).group(1).strip()
    text = text[:match.start()] + "\n  assign %s = 1'b0;" % qn + text[match.end():]
    open(out + "/lost_register.v", "w").write(text)

    # The patch moves one spare cell by a site, which the stage must refuse.
    lines = open(patch).read()
    spare = re.search(r"eco_connect \{(spare_\S+)\}", lines)
    if not spare:
        sys.exit("eco_faults: no spare cell in " + patch)
    lines += ("set moved [$block findInst %s]\n"
              "$moved setPlacementStatus PLACED\n"
              "lassign [$moved getLocation] x y\n"
              "$moved setLocation [expr {$x + 54}] $y\n" % spare.group(1))
    open(out + "/moved_cell.tcl", "w").write(lines)
    print("eco_faults: wrote lost_register.v and moved_cell.tcl")


if __name__ == "__main__":
    main()
