#!/usr/bin/env python3
# ============================================================
# register_inverters.py  Inverters on register outputs, by class
# ============================================================
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
FLOP = re.compile(r"^(DFF|SDF)")
CLASSES = ["port", "bank pin", "register input", "clock gate enable", "logic"]


def parse(path):
    text = open(path).read()
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        sys.exit(f"register_inverters: FAILED, no module in {path}")
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in match.group(2).split(","):
            outputs.add(name.strip())
    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append((name, pin))
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    port_nets = {net for net, source in assigns.items() if net.split("[")[0] in outputs}
    port_nets |= {source for net, source in assigns.items() if net.split("[")[0] in outputs}
    return cells, loads, outputs, port_nets


def classify(net, cells, loads, outputs, port_nets, depth=0):
    kinds = set()
    if net.split("[")[0] in outputs or net in port_nets:
        kinds.add("port")
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if master.startswith(("BUF", "HB")) and depth < 8:
            kinds |= classify(pins.get("Y", ""), cells, loads, outputs, port_nets, depth + 1)
        elif master.startswith("fakeram"):
            kinds.add("bank pin")
        elif FLOP.match(master) and pin in ("D", "SI"):
            kinds.add("register input")
        elif master.startswith("ICG"):
            kinds.add("clock gate enable")
        else:
            kinds.add("logic")
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells, loads, outputs, port_nets = parse(args.netlist)

    register_outputs = {pins["QN"] for master, pins in cells.values() if FLOP.match(master) and "QN" in pins}
    registers = sum(1 for master, _ in cells.values() if FLOP.match(master))
    inverters = [(name, pins) for name, (master, pins) in cells.items() if master.startswith("INV")]
    if not registers or not inverters:
        sys.exit(f"register_inverters: FAILED, {registers} registers and {len(inverters)} inverters read")

    counts = collections.Counter()
    on_outputs = 0
    for name, pins in inverters:
        if pins.get("A") not in register_outputs:
            continue
        on_outputs += 1
        kinds = classify(pins["Y"], cells, loads, outputs, port_nets)
        # A class is counted by the first reader kind that holds it
        first = next((kind for kind in CLASSES if kind in kinds), "unread")
        counts[first] += 1

    print(f"netlist {args.netlist}")
    print(f"{'registers':34s} {registers:8d}")
    print(f"{'inverters':34s} {len(inverters):8d}")
    print(f"{'inverters on register outputs':34s} {on_outputs:8d}")
    for kind in CLASSES + ["unread"]:
        print(f"{'  reading ' + kind:34s} {counts[kind]:8d}")


if __name__ == "__main__":
    main()
