#!/usr/bin/env python3
# ============================================================
# eco_spares.py  Patch logic mapped onto placed spare cells
# ============================================================
"""Maps the patch logic that eco_match.py writes onto the spare mix, picks
the nearest free spare cell of each type, and writes the database edits as
a Tcl script of plain odb calls. No cell is added, removed or moved."""

import argparse
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

# Gates of the mapper's library: spare type, mapper pins to cell pins, output,
# area and delay. The delays are in stages of about 100 ps at the slow
# corner, which is what a spare of drive 1 takes with its wire.
GATES = {
    "INV":   ("inv",  {"A": "A"}, "Y", 1.0, 0.8),
    "BUF":   ("buf",  {"A": "A"}, "Y", 1.0, 1.0),
    "NAND2": ("nand", {"A": "A", "B": "B"}, "Y", 1.5, 1.0),
    "NOR2":  ("nor",  {"A": "A", "B": "B"}, "Y", 1.5, 1.2),
    "AOI21": ("aoi",  {"A1": "A1", "A2": "A2", "B": "B"}, "Y", 2.0, 1.3),
    "OAI21": ("oai",  {"A1": "A1", "A2": "A2", "B": "B"}, "Y", 2.0, 1.3),
    "XOR2":  ("xor",  {"A": "A", "B": "B"}, "Y", 3.0, 1.8),
    "XNOR2": ("xnor", {"A": "A", "B": "B"}, "Y", 3.0, 1.8),
}
FUNCTIONS = {
    "INV": "!A", "BUF": "A", "NAND2": "!(A*B)", "NOR2": "!(A+B)",
    "AOI21": "!((A1*A2)+B)", "OAI21": "!((A1+A2)*B)",
    "XOR2": "(A*!B)+(!A*B)", "XNOR2": "(A*B)+(!A*!B)",
}
STAGE_PS = 100.0
WIRE_PS_PER_UM = 2.2
# Of nets with the same function, one whose worst path keeps less than
# SLACK_GUARD_PS of slack under the patch's load costs SHORT_WEIGHT ps for
# each ps it lacks. The guard leaves room for the Vt ECO's margin of 30 ps
# on paths through a tap, whose cells that ECO may still swap.
SLACK_GUARD_PS = 80.0
SHORT_WEIGHT = 10.0
# Rough delay that a load adds behind a drive-1 cell (cautious: a tap on an
# INVx1 lost 140 ps to a patch on trial), and the load of a
# patch wire and of a spare's input
PS_PER_FF_X1 = 15.0
WIRE_FF_PER_UM = 0.2
PIN_FF = 0.6


def fail(message):
    print("eco_spares: FAIL " + message)
    sys.exit(1)


def read_def_components(path):
    text = open(path).read()
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail("no COMPONENTS in " + path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return components


def order_by_arrival(expression, arrival):
    """Rewrites an AND/OR expression of names so that each AND or OR is
    built by joining its two earliest operands first, as in a Huffman tree,
    which puts the latest operand at the last gate. Returns None for an
    expression of another form."""
    tokens = re.findall(r"\w+|[~&|()]|\S", expression)
    position = 0

    def parse_or():
        nonlocal position
        items = [parse_and()]
        while position < len(tokens) and tokens[position] == "|":
            position += 1
            items.append(parse_and())
        return items[0] if len(items) == 1 else ("|", items)

    def parse_and():
        nonlocal position
        items = [parse_unary()]
        while position < len(tokens) and tokens[position] == "&":
            position += 1
            items.append(parse_unary())
        return items[0] if len(items) == 1 else ("&", items)

    def parse_unary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "~":
            return ("~", [parse_unary()])
        if token == "(":
            inner = parse_or()
            if tokens[position] != ")":
                raise ValueError("unbalanced")
            position += 1
            return inner
        if not re.fullmatch(r"\w+", token):
            raise ValueError("unexpected " + token)
        return token

    try:
        tree = parse_or()
        if position != len(tokens):
            return None
    except (ValueError, IndexError):
        return None

    def emit(node):
        if isinstance(node, str):
            return node, arrival(node)
        operator, items = node
        if operator == "~":
            text, time = emit(items[0])
            return "~" + text, time
        parts = sorted((emit(item)[::-1] for item in items), key=lambda part: part[0])
        while len(parts) > 1:
            (first_time, first), (second_time, second) = parts[0], parts[1]
            joined = (max(first_time, second_time) + 1.0, "(%s %s %s)" % (first, operator, second))
            parts = sorted(parts[2:] + [joined], key=lambda part: part[0])
        return parts[0][1], parts[0][0]

    return emit(tree)[0]


# Rough delays in ps of the spare gates at the slow corner under a light
# load, by which the AND/OR mapper below compares its choices
GATE_PS = {"INV": 18.0, "NAND2": 25.0, "NOR2": 35.0, "AOI21": 40.0, "OAI21": 38.0}


def parse_and_or(expression):
    """Parses an expression of names, ~, &, | and brackets into nested
    tuples: a name, ("~", [x]), ("&", [...]) or ("|", [...]). Returns None
    for any other form."""
    tokens = re.findall(r"\w+|[~&|()]|\S", expression)
    position = 0

    def parse_or():
        nonlocal position
        items = [parse_and()]
        while position < len(tokens) and tokens[position] == "|":
            position += 1
            items.append(parse_and())
        return items[0] if len(items) == 1 else ("|", items)

    def parse_and():
        nonlocal position
        items = [parse_unary()]
        while position < len(tokens) and tokens[position] == "&":
            position += 1
            items.append(parse_unary())
        return items[0] if len(items) == 1 else ("&", items)

    def parse_unary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "~":
            return ("~", [parse_unary()])
        if token == "(":
            inner = parse_or()
            if tokens[position] != ")":
                raise ValueError("unbalanced")
            position += 1
            return inner
        if not re.fullmatch(r"\w+", token):
            raise ValueError("unexpected " + token)
        return token

    try:
        tree = parse_or()
    except (ValueError, IndexError):
        return None
    return tree if position == len(tokens) else None


def map_and_or(tree, output, arrival_ps, kinds):
    """Maps an AND/OR tree onto NAND2, NOR2, AOI21, OAI21 and INV for the
    least arrival at the output, each input at its own arrival in ps. Each
    AND and OR is first made binary by joining its two earliest operands,
    so that the latest operand meets the last gate; each node is then built
    in the polarity that its parent needs, trying every gate that fits."""
    allowed = {"INV": "inv", "NAND2": "nand", "NOR2": "nor", "AOI21": "aoi", "OAI21": "oai"}
    usable = {gate for gate, kind in allowed.items() if kind in kinds}
    if not {"INV", "NAND2", "NOR2"} <= usable:
        return None

    # Binary nodes: ("leaf", name, polarity) or (op, left, right)
    def binary(node):
        if isinstance(node, str):
            return ("leaf", node, 1), arrival_ps(node)
        operator, items = node
        if operator == "~":
            inner, time = binary(items[0])
            if inner[0] == "leaf":
                return ("leaf", inner[1], 1 - inner[2]), time
            # De Morgan: push the complement into the operands
            flipped = "|" if inner[0] == "&" else "&"
            return binary((flipped, [("~", [unbinary(inner[1])]), ("~", [unbinary(inner[2])])]))
        parts = sorted((binary(item) for item in items), key=lambda part: part[1])
        while len(parts) > 1:
            (first, first_time), (second, second_time) = parts[0], parts[1]
            joined = ((operator, first, second), max(first_time, second_time) + 30.0)
            parts = sorted(parts[2:] + [joined], key=lambda part: part[1])
        return parts[0]

    def unbinary(node):
        if node[0] == "leaf":
            return node[1] if node[2] else ("~", [node[1]])
        return (node[0], [unbinary(node[1]), unbinary(node[2])])

    root, _ = binary(tree)
    memo = {}

    # best(node, polarity) gives (arrival, recipe); a recipe is a leaf name
    # or (gate, [input recipes])
    def best(node, polarity, allow_inverter=True):
        key = (id(node), polarity, allow_inverter)
        if key in memo:
            return memo[key]
        options = []
        if node[0] == "leaf":
            time = arrival_ps(node[1])
            if node[2] == polarity:
                options.append((time, node[1]))
            else:
                options.append((time + GATE_PS["INV"], ("INV", [node[1]])))
        else:
            operator, left, right = node

            def gate(name, inputs):
                if name not in usable:
                    return
                built = [best(n, p) for n, p in inputs]
                options.append((max(t for t, _ in built) + GATE_PS[name], (name, [r for _, r in built])))

            for first, second in ((left, right), (right, left)):
                if operator == "&" and polarity == 0:
                    gate("NAND2", [(first, 1), (second, 1)])
                    if first[0] == "|":
                        gate("OAI21", [(first[1], 1), (first[2], 1), (second, 1)])
                if operator == "&" and polarity == 1:
                    gate("NOR2", [(first, 0), (second, 0)])
                    if first[0] == "|":
                        gate("AOI21", [(first[1], 0), (first[2], 0), (second, 0)])
                if operator == "|" and polarity == 0:
                    gate("NOR2", [(first, 1), (second, 1)])
                    if first[0] == "&":
                        gate("AOI21", [(first[1], 1), (first[2], 1), (second, 1)])
                if operator == "|" and polarity == 1:
                    gate("NAND2", [(first, 0), (second, 0)])
                    if first[0] == "&":
                        gate("OAI21", [(first[1], 0), (first[2], 0), (second, 0)])
            if allow_inverter:
                time, recipe = best(node, 1 - polarity, False)
                options.append((time + GATE_PS["INV"], ("INV", [recipe])))
        memo[key] = min(options, key=lambda option: option[0])
        return memo[key]

    time, recipe = best(root, 1)
    pins_of = {"INV": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"],
               "AOI21": ["A1", "A2", "B"], "OAI21": ["A1", "A2", "B"]}
    gates = []
    counter = [0]

    def emit(recipe, name=None):
        if isinstance(recipe, str):
            if name is None:
                return recipe
            # the output is an input itself: a buffer carries it
            gates.append(("BUF", {"A": recipe, "Y": name}))
            return name
        gate, inputs = recipe
        signals = [emit(item) for item in inputs]
        if name is None:
            counter[0] += 1
            name = "%s_new_n%d" % (output, counter[0])
        pins = dict(zip(pins_of[gate], signals))
        pins["Y"] = name
        gates.append((gate, pins))
        return name

    emit(recipe, output)
    return gates, time


def map_logic(logic_path, work, kinds, arrival, output):
    """Maps one output of the patch onto the spare types with ABC, each input
    arriving at its own time, so that late taps meet the last gates of a
    cone. Outputs are mapped apart, so that no gate is shared between flops
    that may lie far apart."""
    text = open(logic_path).read()
    body = text[text.index(");") + 2:]
    ports = re.findall(r"input\s+(\w+);", body)
    for line in body.splitlines():
        match = re.match(r"\s*assign\s+%s\s*=\s*(.*);\s*$" % re.escape(output), line)
        if not match:
            continue
        tree = parse_and_or(match.group(1))
        if tree is None or isinstance(tree, str) or not set(re.findall(r"\w+", match.group(1))) <= set(ports):
            break
        mapped = map_and_or(tree, output, lambda name: arrival(name) * STAGE_PS, kinds)
        if mapped is None:
            break
        gates, time = mapped
        stats = "mapping : i/o = %d/ 1 gates = %d arrival = %.1f ps (AND/OR by arrival)" % (len(ports), len(gates), time)
        return gates, ports, [output], stats
    single = os.path.join(work, "logic_%s.v" % output)
    lines = []
    ordered_any = False
    for line in body.splitlines():
        if re.match(r"\s*output\s", line) and (" %s;" % output) not in line:
            continue
        match = re.match(r"(\s*assign\s+%s\s*=\s*)(.*);\s*$" % re.escape(output), line)
        if match:
            ordered = order_by_arrival(match.group(2), arrival)
            if ordered and re.search(r"[&|]", ordered):
                line = match.group(1) + ordered + ";"
                ordered_any = True
        lines.append(line + "\n")
    open(single, "w").write("module eco_logic (%s, %s);\n" % (", ".join(ports), output) + "".join(lines))
    blif = os.path.join(work, "logic_%s.blif" % output)
    run = subprocess.run(["yosys", "-q", "-p", "read_verilog %s; hierarchy -top eco_logic; proc; opt; "
                          "techmap; opt -fast; opt_clean -purge; write_blif %s" % (single, blif)],
                         capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if run.returncode != 0:
        fail("reading the patch logic failed: " + run.stderr[-400:])
    lines = open(blif).read().splitlines()
    inputs = []
    for line in lines:
        if line.startswith(".inputs"):
            inputs += line.split()[1:]
    timed = []
    for line in lines:
        timed.append(line)
        if line.startswith(".outputs"):
            for name in inputs:
                timed.append(".input_arrival %s %.2f %.2f" % (name, arrival(name), arrival(name)))
    open(blif, "w").write("\n".join(timed) + "\n")
    genlib = os.path.join(work, "spares.genlib")
    gate_lines = []
    for name, (kind, pins, gate_output, area, delay) in GATES.items():
        if kind not in kinds:
            continue
        gate_lines.append("GATE %s %.1f Y=%s; PIN * %s 1 999 %.1f 0 %.1f 0"
                          % (name, area, FUNCTIONS[name], "NONINV" if name == "BUF" else
                             "UNKNOWN" if name.startswith("X") else "INV", delay, delay))
    gate_lines += ["GATE ZERO 0 Y=CONST0;", "GATE ONE 0 Y=CONST1;"]
    open(genlib, "w").write("\n".join(gate_lines) + "\n")
    mapped = os.path.join(work, "mapped_%s.blif" % output)
    # An ordered expression keeps its structure through a plain mapping; the
    # resynthesized cones are rewritten by choice first.
    script = "strash; map" if ordered_any else "strash; dch; map"
    run = subprocess.run(["yosys-abc", "-c", "read_genlib %s; read_blif %s; %s; "
                          "print_stats; write_blif %s" % (genlib, blif, script, mapped)],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(mapped):
        fail("mapping failed: " + (run.stdout + run.stderr)[-400:])
    stats = [l for l in run.stdout.splitlines() if "area" in l and "delay" in l]
    gates, outputs = [], []
    text = open(mapped).read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == ".outputs":
            outputs += words[1:]
        elif words[0] == ".gate":
            pins = dict(w.split("=", 1) for w in words[2:])
            for pin, signal in pins.items():
                if signal.startswith("new_"):
                    pins[pin] = "%s_%s" % (output, signal)
            if words[1] in ("ZERO", "ONE"):
                fail("a constant in the mapped patch")
            gates.append((words[1], pins))
        elif words[0] == ".names":
            fail("unmapped logic in the patch: " + line)
    return gates, inputs, outputs, (stats[-1] if stats else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("match", help="folder written by eco_match.py")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the database to patch")
    parser.add_argument("--netlist", required=True, help="netlist of the same database")
    parser.add_argument("--slacks", help="setup slack of the candidate taps, from eco_slacks.tcl")
    parser.add_argument("--mix", required=True,
                        help="spare types as type=master pairs, comma separated")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--net-prefix", default="eco",
                        help="prefix of the nets that the patch creates, which must be new to the database")
    parser.add_argument("--reach", type=float, default=25.0,
                        help="distance in um beyond which a pick is reported")
    parser.add_argument("--buffer-step", type=float, default=45.0,
                        help="longest patch wire in um before a spare buffer is put in")
    parser.add_argument("--prefer-taps",
                        help="taps of an earlier trial, taken first where a tap has equal nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    mix = dict(item.split("=") for item in args.mix.split(","))
    for kind in ("inv", "buf", "flop", "nand", "nor"):
        if kind not in mix:
            fail("the mix has no %s" % kind)
    match = json.load(open(os.path.join(args.match, "eco_match.json")))
    if match["failures"]:
        fail("the match has failures")
    components = read_def_components(args.def_path)
    netlist = netlist_sim.Netlist(args.netlist)
    driver_of = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "CON", "SN", "H", "L"):
                driver_of[net] = name
    preferred = set()
    if args.prefer_taps:
        preferred = set(open(args.prefer_taps).read().split())
        if not preferred:
            fail("no taps in %s" % args.prefer_taps)
    arrivals = {}
    slacks = {}
    if args.slacks:
        for line in open(args.slacks):
            words = line.split()
            if len(words) != 3:
                fail("unparsed slack line: " + line.strip())
            arrivals[words[0]] = float(words[2])
            slacks[words[0]] = float(words[1])

    # Free spares by type. A spare that an earlier patch used keeps its
    # name, so only one whose data inputs are all still tied is free.
    def tied(name):
        cell, pins = netlist.instances.get(name, (None, {}))
        if cell is None:
            fail("spare %s is in the DEF but not in the netlist" % name)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "CLK", "SE", "SI"):
                continue
            driver = driver_of.get(net)
            if driver is None or not netlist.instances[driver][0].startswith("TIE"):
                return False
        return True

    free = {kind: [] for kind in mix}
    taken_before = 0
    for name, (master, x, y) in components.items():
        if not name.startswith(args.prefix):
            continue
        for kind, spare_master in mix.items():
            if master == spare_master:
                if tied(name):
                    free[kind].append((name, x, y))
                else:
                    taken_before += 1
    if not any(free.values()):
        fail("no spare cell found with prefix %s" % args.prefix)
    spare_spot = {name: (x, y) for kind in free for name, x, y in free[kind]}
    used = set()

    # A flop that is clocked later gives its D path more time, so each ps of
    # clock arrival counts as much as a ps of spare wire.
    def pick(kind, x, y):
        best = None
        for name, sx, sy in free[kind]:
            if name in used:
                continue
            distance = math.hypot(sx - x, sy - y)
            cost = distance
            if kind == "flop":
                cost = distance - arrivals.get("clock:" + name, 0.0) / WIRE_PS_PER_UM
            if best is None or cost < best[-1]:
                best = (distance, name, sx, sy, cost)
        if best is None:
            fail("no free spare of type %s" % kind)
        used.add(best[1])
        return best[:4]

    def centroid(points):
        points = [p for p in points if p]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # A tap joins its net wherever the net comes nearest: at its driver or
    # at any of its loads, since the router rebuilds the whole net.
    net_pins = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            net_pins.setdefault(net, []).append(name)

    def nearest_place(net, point):
        if point is None:
            return driver_place(net)
        places = [components[name][1:] for name in net_pins.get(net, []) if name in components]
        if not places:
            return driver_place(net)
        return min(places, key=lambda place: math.hypot(place[0] - point[0], place[1] - point[1]))

    def drive(net):
        """Drive strength of a net's driver, from its cell name (INVx3 gives 3)."""
        driver = driver_of.get(net)
        if driver is None or driver not in netlist.instances:
            return 1.0
        found = re.match(r"[A-Za-z0-9]*?x(\d+)", netlist.instances[driver][0])
        return float(found.group(1)) if found else 1.0

    def driver_place(net):
        driver = driver_of.get(net)
        return components[driver][1:] if driver in components else None

    # Inputs of the patch logic that read each target, by the logic's text
    logic = open(os.path.join(args.match, "eco_logic.v")).read()
    assigns = dict(re.findall(r"assign\s+(\w+)\s*=\s*(.*?);", logic))

    def support(name, seen=None):
        seen = seen if seen is not None else set()
        if name in seen:
            return set()
        seen.add(name)
        if name in match["inputs"]:
            return {name}
        found = set()
        for word in re.findall(r"[A-Za-z_]\w*", assigns.get(name, "")):
            found |= support(word, seen)
        return found

    # Each target belongs to a unit of the RTL (g_cluster[1].u_cluster, u_regs).
    # Of the base nets with a tap's function, the one that would reach the
    # unit's centre first is taken, counting its arrival and the spare wire.
    unit_points = {}
    for name, (master, x, y) in components.items():
        if "$_" in name and "." in name:
            unit_points.setdefault(name.rsplit(".", 1)[0], []).append((x, y))
    anchors = {}
    target_inputs = {}
    for target in match["targets"]:
        inputs = support(target["output"])
        target_inputs[target["output"]] = inputs
        unit = target["register"].rsplit(".", 1)[0]
        if unit not in unit_points:
            fail("no placed register of unit %s" % unit)
        anchor = centroid(unit_points[unit])
        if target["kind"] == "changed" and target["register"] in components:
            anchor = components[target["register"]][1:]
        target["anchor"] = anchor
        for port in inputs:
            anchors.setdefault(port, []).append(anchor)

    # A base signal that several targets read gets a tap of its own for
    # each target, chosen from its equal nets near that target's unit, so
    # that no single net carries the loads of units far apart.
    own_port = {}
    shared = {port for port, points in anchors.items()
              if len(points) > 1 and "net" in match["inputs"][port]}
    for number, target in enumerate(match["targets"]):
        for port in target_inputs[target["output"]]:
            if port not in shared:
                continue
            copy = "%s__t%d" % (port, number)
            match["inputs"][copy] = dict(match["inputs"][port])
            anchors[copy] = [target["anchor"]]
            own_port[(target["output"], port)] = copy
    for port in shared:
        del match["inputs"][port]
        del anchors[port]
    port_anchor = {}
    for port, points in anchors.items():
        info = match["inputs"][port]
        anchor = centroid(points)
        port_anchor[port] = anchor
        if "net" not in info:
            continue
        options = []
        for net in info.get("alternatives", [info["net"]]):
            place = nearest_place(net, anchor)
            if place:
                distance = math.hypot(place[0] - anchor[0], place[1] - anchor[1])
                # A tap loads its net and slows every path through it, the
                # more the weaker its driver. Of equal nets, one whose slack
                # after that load falls below the guard is taken last.
                loading = PS_PER_FF_X1 * (WIRE_FF_PER_UM * distance + PIN_FF * len(points)) / drive(net)
                short = max(0.0, SLACK_GUARD_PS - (slacks.get(net, 1e9) - loading))
                cost = arrivals.get(net, 0.0) + WIRE_PS_PER_UM * distance + SHORT_WEIGHT * short
                # the taps of an earlier trial, whose cones were kept, come first
                options.append((net not in preferred, cost, net))
        if options:
            info["net"] = min(options)[-1]

    # Mapping, with each tap arriving by its slack
    def arrival(port):
        info = match["inputs"].get(port, {})
        if "net" not in info:
            return 0.0
        return arrivals.get(info["net"], 0.0) / STAGE_PS

    gates, stats = [], ""
    for target in match["targets"]:
        output = target["output"]
        mapped, _, _, target_stats = map_logic(
            os.path.join(args.match, "eco_logic.v"), args.out, set(mix),
            lambda port: arrival(own_port.get((output, port), port)), output)
        for name, pins in mapped:
            for pin, signal in pins.items():
                pins[pin] = own_port.get((output, signal), signal)
        gates += mapped
        stats += "%s: %s\n" % (target["output"], " ".join(target_stats.split()[3:]))
    for name, pins in gates:
        if name not in GATES:
            fail("mapped gate %s is no spare type" % name)
    driver_gate = {pins["Y"]: index for index, (name, pins) in enumerate(gates)}

    # Places: the taps' drivers and changed registers stay where they are;
    # gates and new flops settle at the mean of what they connect to, as in
    # a force-directed placement, and then take the nearest free spare.
    fixed = {}
    for port, info in match["inputs"].items():
        if "net" in info:
            fixed[port] = nearest_place(info["net"], port_anchor.get(port))
    movable = {}
    for target in match["targets"]:
        if target["kind"] == "changed":
            if target["register"] not in components:
                fail("register %s not in the DEF" % target["register"])
            fixed["D:" + target["output"]] = components[target["register"]][1:]
        else:
            movable["flop:" + target["register"]] = target["anchor"]
    edges = {}

    def connect(a, b):
        edges.setdefault(a, []).append(b)
        edges.setdefault(b, []).append(a)

    flop_node = {}
    for target in match["targets"]:
        flop_node[target["output"]] = ("D:" + target["output"]) if target["kind"] == "changed" \
            else "flop:" + target["register"]
    qn_node = {port: "flop:" + info["register"] for port, info in match["inputs"].items()
               if "register" in info and not isinstance(info["register"], bool)}
    for index, (name, pins) in enumerate(gates):
        node = "gate:%d" % index
        movable[node] = None
        for pin, signal in pins.items():
            if pin == "Y":
                continue
            if signal in driver_gate:
                connect(node, "gate:%d" % driver_gate[signal])
            elif signal in qn_node:
                connect(node, qn_node[signal])
            elif signal in fixed:
                connect(node, signal)
    for target in match["targets"]:
        signal = target["output"]
        if signal in driver_gate:
            connect(flop_node[signal], "gate:%d" % driver_gate[signal])
        elif signal in qn_node:
            connect(flop_node[signal], qn_node[signal])
        elif signal in fixed:
            connect(flop_node[signal], signal)
    position = dict(fixed)
    for node, start in movable.items():
        neighbours = [fixed[n] for n in edges.get(node, []) if n in fixed and fixed[n]]
        position[node] = start or centroid(neighbours) or centroid([t["anchor"] for t in match["targets"]])
    for _ in range(40):
        for node in movable:
            points = [position[n] for n in edges.get(node, []) if position.get(n)]
            if points:
                position[node] = centroid(points)

    placement = {}
    flop_of = {}
    for target in match["targets"]:
        port = target["output"]
        if target["kind"] == "changed":
            placement[port] = (target["register"], components[target["register"]][1:])
        else:
            distance, name, sx, sy = pick("flop", *position["flop:" + target["register"]])
            placement[port] = (name, (sx, sy))
            flop_of[target["register"]] = name
    gate_spot = {}
    picks = []
    for index, (name, pins) in enumerate(gates):
        distance, spare, sx, sy = pick(GATES[name][0], *position["gate:%d" % index])
        gate_spot[index] = (sx, sy)
        picks.append((index, name, spare, distance))

    # Signals: base nets, the new flops' QN nets, and new nets
    def signal_net(signal):
        if signal in match["inputs"]:
            info = match["inputs"][signal]
            if "net" in info:
                return info["net"]
            return "$q(%s)" % flop_of[info["register"]]
        for target in match["targets"]:
            if signal == target["output"] and signal not in driver_gate:
                fail("output %s has no gate" % signal)
        return "%s_%s" % (args.net_prefix, signal)

    def signal_spot(signal, toward=None):
        if signal in driver_gate:
            return gate_spot[driver_gate[signal]]
        info = match["inputs"].get(signal, {})
        if "net" in info:
            return nearest_place(info["net"], toward)
        if "register" in info:
            return spare_spot[flop_of[info["register"]]]
        return None

    loads = []
    for index, name, spare, distance in picks:
        for pin, spare_pin in GATES[name][1].items():
            loads.append((spare, spare_pin, gates[index][1][pin], spare_spot[spare]))
    for target in match["targets"]:
        instance, spot = placement[target["output"]]
        signal = target["output"]
        if signal not in driver_gate and signal not in match["inputs"]:
            fail("no driver for %s" % signal)
        loads.append((instance, "D", signal, spot))

    def tcl_word(text):
        if text.startswith("$q("):
            return '"' + text + '"'
        return "{" + text + "}"

    tcl = ["set block [ord::get_db_block]", ""]
    tcl += [
        "proc eco_net {name} {",
        "    set block [ord::get_db_block]",
        "    set net [$block findNet $name]",
        "    if {$net eq \"NULL\"} { set net [odb::dbNet_create $block $name] }",
        "    return $net",
        "}",
        "",
        "# dont_touch guards the spares and their ties against the flow's repairs,",
        "# not against this patch.",
        "proc eco_connect {instance pin net_name} {",
        "    set block [ord::get_db_block]",
        "    set inst [$block findInst $instance]",
        "    if {$inst eq \"NULL\"} { error \"eco: no instance $instance\" }",
        "    set iterm [$inst findITerm $pin]",
        "    if {$iterm eq \"NULL\"} { error \"eco: no pin $instance/$pin\" }",
        "    set old [$iterm getNet]",
        "    if {$old ne \"NULL\"} { lappend ::eco_old_nets [$old getName] }",
        "    set net [eco_net $net_name]",
        "    set guarded [$inst isDoNotTouch]",
        "    $inst setDoNotTouch 0",
        "    if {$old ne \"NULL\"} {",
        "        set old_guarded [$old isDoNotTouch]",
        "        $old setDoNotTouch 0",
        "    }",
        "    $iterm disconnect",
        "    $iterm connect $net",
        "    if {$old ne \"NULL\"} { $old setDoNotTouch $old_guarded }",
        "    $inst setDoNotTouch $guarded",
        "    lappend ::eco_nets $net_name",
        "}",
        "",
        "# A spare flop's QN drives its scan chain; the patch adds loads to it.",
        "proc eco_output_net {instance pin name} {",
        "    set block [ord::get_db_block]",
        "    set iterm [[$block findInst $instance] findITerm $pin]",
        "    set net [$iterm getNet]",
        "    if {$net eq \"NULL\"} {",
        "        set net [eco_net $name]",
        "        $iterm connect $net",
        "    }",
        "    lappend ::eco_nets [$net getName]",
        "    return [$net getName]",
        "}",
        "set ::eco_nets {}",
        "set ::eco_old_nets {}",
        "",
    ]
    for name in flop_of.values():
        tcl.append("set q(%s) [eco_output_net %s QN %s]" % (name, tcl_word(name),
                                                               tcl_word("%s_q_%s" % (args.net_prefix, name))))

    # The loads of a signal that lie far from its driver share one chain of
    # spare buffers, laid towards their centre.
    buffers = []
    tap_points = {}
    by_signal = {}
    for instance, pin, signal, spot in loads:
        by_signal.setdefault(signal, []).append((instance, pin, spot))
    for signal, sinks in by_signal.items():
        net = signal_net(signal)
        start = signal_spot(signal, centroid([sink[2] for sink in sinks]))
        far = [sink for sink in sinks if start is not None and
               math.hypot(sink[2][0] - start[0], sink[2][1] - start[1]) > args.buffer_step]
        near = [sink for sink in sinks if sink not in far]
        for instance, pin, spot in near:
            tcl.append("eco_connect %s %s %s" % (tcl_word(instance), pin, tcl_word(net)))
            if signal in match["inputs"] and "net" in match["inputs"][signal]:
                tap_points.setdefault(net, []).append(spot)
        if not far:
            continue
        end = centroid([sink[2] for sink in far])
        length = math.hypot(end[0] - start[0], end[1] - start[1])
        stages = max(1, int(length // args.buffer_step))
        for stage in range(1, stages + 1):
            fraction = stage / (stages + 1)
            distance, name, sx, sy = pick("buf", start[0] + (end[0] - start[0]) * fraction,
                                          start[1] + (end[1] - start[1]) * fraction)
            new_net = "%s_buffer_%d" % (args.net_prefix, len(buffers))
            tcl.append("eco_connect %s A %s" % (tcl_word(name), tcl_word(net)))
            tcl.append("eco_connect %s Y %s" % (tcl_word(name), tcl_word(new_net)))
            if stage == 1 and signal in match["inputs"] and "net" in match["inputs"][signal]:
                tap_points.setdefault(net, []).append((sx, sy))
            buffers.append((name, distance))
            net = new_net
        for instance, pin, spot in far:
            tcl.append("eco_connect %s %s %s" % (tcl_word(instance), pin, tcl_word(net)))
    for index, name, spare, distance in picks:
        tcl.append("eco_connect %s Y %s" % (tcl_word(spare), tcl_word(signal_net(gates[index][1]["Y"]))))

    # A net that the patch creates must not exist yet: an earlier patch's
    # net of the same name would be joined to this one.
    created = sorted({word.strip("{}") for line in tcl if line.startswith("eco_connect ")
                      for word in [line.split()[-1]] if word.strip("{}").startswith(args.net_prefix + "_")})
    check = ["foreach name {%s} {" % " ".join(created),
             "    if {[$block findNet $name] ne \"NULL\"} { error \"eco: net $name exists before the patch\" }",
             "}", ""]
    edits = tcl.index("set ::eco_nets {}")
    tcl[edits:edits] = check
    for register, spare in flop_of.items():
        # The database keeps the brackets of a flattened name escaped, as
        # the netlist's escaped identifiers and the DEF write them; an
        # unescaped name reads as a bus bit in DEF and SPEF.
        escaped = register.replace("[", "\\[").replace("]", "\\]")
        tcl.append("[$block findInst %s] rename %s" % (tcl_word(spare), tcl_word(escaped)))
    tcl.append("set ::eco_registers {}")
    for target in match["targets"]:
        tcl.append("lappend ::eco_registers %s" % tcl_word(target["register"]))
    open(os.path.join(args.out, "eco_patch.tcl"), "w").write("\n".join(tcl) + "\n")

    # Report
    counts = {}
    for index, name, spare, distance in picks:
        counts[GATES[name][0]] = counts.get(GATES[name][0], 0) + 1
    counts["buf"] = counts.get("buf", 0) + len(buffers)
    counts["flop"] = len(flop_of)
    far = sum(1 for p in picks if p[3] > args.reach) + sum(1 for b in buffers if b[1] > args.reach)
    lines = ["Spare cells taken by the patch", "", "Mapping, output by output:"] + stats.splitlines() + [""]
    lines.append("%-8s %-28s %8s" % ("type", "spare", "distance"))
    for index, name, spare, distance in picks:
        lines.append("%-8s %-28s %8.1f" % (GATES[name][0], spare, distance))
    for name, distance in buffers:
        lines.append("%-8s %-28s %8.1f" % ("buf", name, distance))
    for register, spare in flop_of.items():
        lines.append("%-8s %-28s -> %s" % ("flop", spare, register))
    lines.append("")
    lines.append("used by type: " + ", ".join("%s %d" % item for item in sorted(counts.items())))
    lines.append("free by type: " + ", ".join("%s %d" % (k, sum(1 for n, _, _ in v if n not in used))
                                              for k, v in sorted(free.items())))
    lines.append("taken by earlier patches: %d" % taken_before)
    lines.append("picks beyond %.0f um: %d" % (args.reach, far))
    open(os.path.join(args.out, "eco_spares.rpt"), "w").write("\n".join(lines) + "\n")
    taps = sorted({info["net"] for port, info in match["inputs"].items() if "net" in info})
    open(os.path.join(args.out, "eco_taps.txt"), "w").write("\n".join(taps) + "\n")

    # The load that the patch adds to each tapped net, in fF: each new pin
    # joins the nearest pin of the net or of the pins joined before it,
    # with the wire counted half as long again for the router's detours.
    # The Vt ECO times the block with these loads on, so that it leaves the
    # paths through the taps the slack they need under the patch.
    load_lines = []
    for net in sorted(tap_points):
        points = [components[name][1:] for name in net_pins.get(net, []) if name in components]
        if not points:
            fail("tapped net %s has no placed pin" % net)
        length = 0.0
        for spot in sorted(tap_points[net], key=lambda p: min(math.hypot(p[0] - q[0], p[1] - q[1]) for q in points)):
            length += min(math.hypot(spot[0] - q[0], spot[1] - q[1]) for q in points)
            points.append(spot)
        load = 1.5 * WIRE_FF_PER_UM * length + PIN_FF * len(tap_points[net])
        load_lines.append("%s\t%.2f" % (net, load))
    open(os.path.join(args.out, "eco_tap_loads.txt"), "w").write("\n".join(load_lines) + "\n")
    for target in match["targets"]:
        target.pop("anchor", None)
    json.dump({"flops": flop_of, "gates": [p[2] for p in picks], "buffers": [b[0] for b in buffers],
               "counts": counts, "taps": taps}, open(os.path.join(args.out, "eco_spares.json"), "w"), indent=1)
    print("\n".join(lines[-3:]))
    print("eco_spares: PASS %d gates, %d buffers and %d flops" % (len(picks), len(buffers), len(flop_of)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
