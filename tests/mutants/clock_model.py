#!/usr/bin/env python3
# ============================================================
# clock_model.py  Clock gates as load enables, one step a clk edge
# ============================================================
# The kit's gate latches its enable while clk is low, so a flop behind it
# loads at an edge exactly when the gate's enable or test enable is high
# in that step. Bank SRAMs are cut: their read data become inputs and
# their pins outputs.

import argparse
import itertools
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("top")
args = parser.parse_args()

design = json.load(open(args.source))
module = design["modules"][args.top]
cells, ports = module["cells"], module["ports"]
fresh = itertools.count(1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)))
names = itertools.count()


def new_bits(width):
    return [next(fresh) for _ in range(width)]


def add_cell(kind, parameters, inputs, outputs):
    cells[f"$clock_model${next(names)}"] = {
        "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
        "port_directions": {**dict.fromkeys(inputs, "input"), **dict.fromkeys(outputs, "output")},
        "connections": {**inputs, **outputs}}


def add_port(name, direction, bits):
    ports[name] = {"direction": direction, "bits": bits}
    module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}


# Clocks
if "pclk" in ports:
    sys.exit("clock_model: the unit has pclk, and the model takes clk alone")
core_clock = ports["clk"]["bits"][0]
load = {core_clock: "1"}

# Clock gates
for name, cell in list(cells.items()):
    if cell["type"] == "ICGx1_ASAP7_75t_R":
        pins = cell["connections"]
        if pins["CLK"] != [core_clock]:
            sys.exit(f"clock_model: {name} is not on clk")
        enable = new_bits(1)
        add_cell("$_OR_", {}, {"A": pins["ENA"], "B": pins["SE"]}, {"Y": enable})
        load[pins["GCLK"][0]] = enable[0]
        del cells[name]

# Bank SRAMs
for name, cell in list(cells.items()):
    if cell["type"] == "fakeram_256x64":
        pins = cell["connections"]
        add_port(f"{name}.rd_out", "input", pins["rd_out"])
        add_port(f"{name}.clock", "output", [load[pins["clk"][0]]])
        for pin in ("ce_in", "we_in", "addr_in", "wd_in"):
            add_port(f"{name}.{pin}", "output", pins[pin])
        del cells[name]

# Flip-flops
for name, cell in list(cells.items()):
    kind = cell["type"]
    if kind == "$dff":
        pins = cell["connections"]
        if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1 or pins["CLK"][0] not in load:
            sys.exit(f"clock_model: {name} has a clock that the model does not know")
        width = len(pins["Q"])
        d = new_bits(width)
        add_cell("$mux", {"WIDTH": width}, {"A": pins["Q"], "B": pins["D"], "S": [load[pins["CLK"][0]]]}, {"Y": d})
        cell.update(type="$ff", parameters={"WIDTH": width}, connections={"D": d, "Q": pins["Q"]},
                    port_directions={"D": "input", "Q": "output"})
    elif not kind.startswith("$") or any(word in kind for word in ("dff", "latch", "mem", "sr")):
        sys.exit(f"clock_model: {name} is a {kind}, which the model does not take")

# A clock that is still read as data would escape the model
clocks = set(load)
readers = [name for name, cell in cells.items() for pin, bits in cell["connections"].items()
           if cell["port_directions"].get(pin) == "input" and clocks & set(bits)]
readers += [name for name, port in ports.items() if port["direction"] == "output" and clocks & set(port["bits"])]
if readers:
    sys.exit(f"clock_model: clocks read as data by {readers[:5]}")

design["modules"] = {args.top: module}
json.dump(design, open(args.target, "w"))
