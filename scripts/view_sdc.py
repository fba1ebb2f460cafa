#!/usr/bin/env python3
# ============================================================
# view_sdc.py  Hand-off SDC of one mode, without port drivers
# ============================================================
"""Usage: view_sdc.py MODE.sdc OUT.sdc [--reference LAYOUT.sdc]

Copies a mode's constraints for the hand-off views. Every set_driving_cell
command is left out, so that the timing models hold no port driver and the
chip's own drivers are not counted twice. The port budgets of the project's
constraints count from each clock's mean arrival at its registers, which a
helper of the sign-off installation finds at run time. The hand-off copy
names the register clock pin that the layout's own written SDC (LAYOUT.sdc)
took as that reference, so that it stands alone. Without --reference the
helper stays, for the sessions that write the timing models. The file's
banner is replaced by one that names the generator.
"""

import argparse
import re
import sys
from pathlib import Path

RULE = "# " + "=" * 60


def commands(lines):
    """Groups lines into commands, joining backslash continuations."""
    group = []
    for line in lines:
        group.append(line)
        if not line.rstrip().endswith("\\"):
            yield group
            group = []
    if group:
        yield group


def strip_banner(lines):
    """Drops the leading ruled banner and the blank lines after it."""
    if len(lines) >= 3 and lines[0].startswith("# ===") and lines[2].startswith("# ==="):
        lines = lines[3:]
    while lines and not lines[0].strip():
        lines = lines[1:]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--reference")
    args = parser.parse_args()

    # Reference pin of each clock in the layout's written constraints
    layout = Path(args.reference) if args.reference else None
    if layout and not layout.is_file():
        sys.exit(f"view_sdc: {layout} is missing")
    references = {}
    for line in layout.read_text().splitlines() if layout else []:
        found = re.search(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin (\[get_pins \{[^}]+\}\])", line)
        if found:
            clock, pin = found.groups()
            if references.setdefault(clock, pin) != pin:
                sys.exit(f"view_sdc: {layout} gives {clock} two reference pins")

    source = Path(args.source)
    if not source.is_file():
        sys.exit(f"view_sdc: {source} is missing")
    mode = source.stem
    lines = strip_banner(source.read_text().splitlines())

    kept = []
    dropped = 0
    resolved = 0
    for group in commands(lines):
        words = group[0].split()
        if layout and words[:2] == ["source", "/opt/signoff/sdc.tcl"]:
            continue
        arrival = re.match(r"set (\w+)\s+\[at_mean_arrival (\w+)\]\s*$", group[0])
        if layout and arrival:
            variable, clock = arrival.groups()
            if clock not in references:
                sys.exit(f"view_sdc: {layout} has no reference pin for {clock}")
            kept.append(f"# Budgets count from the register of {clock} whose clock arrives nearest")
            kept.append(f"# the mean arrival of {clock} in this layout.")
            kept.append(f"set {variable} [list -clock {clock} -reference_pin {references[clock]}]")
            resolved += 1
            continue
        if words and words[0] == "set_driving_cell":
            dropped += 1
            if dropped > 1:
                continue
            kept.append("# Port drivers are left to the chip, so that no arc of the")
            kept.append("# timing models counts one.")
            continue
        kept.extend(group)

    # A driver named in any other form would reach the models unseen.
    text = "\n".join(kept)
    if layout and re.search(r"at_mean_arrival|/opt/signoff", text):
        sys.exit(f"view_sdc: {source} uses the sign-off helper in a form that is not resolved here")
    if layout and resolved == 0:
        sys.exit(f"view_sdc: {source} has no port budget against a mean clock arrival")
    if re.search(r"\bset_driving_cell\b|\bset_drive\b|\bset_input_transition\b", text):
        sys.exit(f"view_sdc: {source} sets a port driver in a form that is not a plain set_driving_cell")
    if dropped == 0:
        sys.exit(f"view_sdc: {source} has no set_driving_cell; check that the clocks' drivers are still there to remove")

    name = Path(args.out).name
    header = [
        RULE,
        f"# {name}  Hand-off constraints, {mode} mode",
        RULE,
        f"# Generated from {source.as_posix()} by scripts/view_sdc.py (make views).",
        "# Do not edit: make views-update refreshes the committed copy.",
        "",
    ]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(header + kept) + "\n")


if __name__ == "__main__":
    main()
