#!/usr/bin/env python3
# ============================================================
# def_wire_diff.py  Routed wires of two DEFs compared by layer
# ============================================================
"""Lists the nets whose routing differs between two DEFs of one block and
the metal and via layers on which they differ."""

import argparse
import re
import sys
from collections import defaultdict


def read_wiring(path, section):
    text = open(path).read()
    match = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (section, section), text, re.S)
    if not match:
        raise SystemExit("def_wire_diff: FAIL no %s section in %s" % (section, path))
    nets = {}
    for entry in match.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        name = head.group(1)
        layers = defaultdict(set)
        for route in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)([^N]*?)(?=\+|NEW|$)", entry, re.S):
            layer, rest = route.group(1), " ".join(route.group(2).split())
            # the via or rectangle at the end of a segment belongs to its own layer
            via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", rest)
            if via and not via.group(1).startswith(("RECT", "MASK")):
                layers[via.group(1)].add(rest)
                rest = rest[:via.start() + 1]
            layers[layer].add(rest)
        nets[name] = {layer: frozenset(shapes) for layer, shapes in layers.items()}
    return nets


def via_layers(name):
    found = re.findall(r"V\d", name)
    return found[:1] if found else [name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report")
    args = parser.parse_args()
    lines = []
    changed_layers = defaultdict(int)
    changed_nets = []
    for section in ("NETS", "SPECIALNETS"):
        before = read_wiring(args.before, section)
        after = read_wiring(args.after, section)
        if not before and not after:
            raise SystemExit("def_wire_diff: FAIL no nets in %s" % section)
        for name in sorted(set(before) | set(after)):
            old, new = before.get(name, {}), after.get(name, {})
            if old == new:
                continue
            layers = set()
            for layer in set(old) | set(new):
                if old.get(layer) != new.get(layer):
                    layers.update(via_layers(layer) if layer not in ("M1", "M2", "M3", "M4", "M5",
                                                                     "M6", "M7", "M8", "M9") else [layer])
            for layer in layers:
                changed_layers[layer] += 1
            changed_nets.append((section, name, sorted(layers)))
    lines.append("Nets whose wiring changed: %d" % len(changed_nets))
    lines.append("")
    lines.append("%-8s %8s" % ("layer", "nets"))
    for layer in sorted(changed_layers):
        lines.append("%-8s %8d" % (layer, changed_layers[layer]))
    lines.append("")
    for section, name, layers in changed_nets:
        lines.append("%-12s %-60s %s" % (section, name, " ".join(layers)))
    text = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    print("\n".join(lines[:4 + len(changed_layers)]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
