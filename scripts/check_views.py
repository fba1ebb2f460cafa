#!/usr/bin/env python3
# ============================================================
# check_views.py  Hand-off views against the routed block
# ============================================================
"""Usage: check_views.py --def DEF --lef LEF --sdc FUNC.sdc
                      --corner NAME LIB TIMING [--corner ...]
                      [--slew PS] [--tolerance PS] [--share PERCENT]
                      [--report FILE]

The abstract must carry the DEF's pins (names, directions, uses, shapes)
and outline. Each timing model must carry the same signal and supply pins,
and its port arcs must fit the port budgets that the functional SDC sets:
inputs and outputs count from the mean clock arrival at the registers,
which the views session records in TIMING beside the slack that it timed
at each port against the clock edge at the pins. The slack that the model
gives in that frame must agree with the session's, within --tolerance or
--share of the arc.

Constraint arcs are read at every clock and data slew up to --slew, and
output arcs at the SDC's load. Any file that is missing, any line of the
SDC or group of the Liberty that is not understood, and any budgeted port
without its arcs fails the check.
"""

import argparse
import re
import sys
from itertools import product
from pathlib import Path


class CheckError(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path.read_text()


# ------------------------------------------------------------
# DEF and LEF
# ------------------------------------------------------------
def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    text = read_text(path, "DEF")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and pins):
        raise CheckError(f"DEF {path}: DESIGN, UNITS, DIEAREA or PINS not found")
    dbu = int(units.group(1))
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    result = {
        "design": design.group(1),
        "dbu": dbu,
        "size": ((x2 - x1) / dbu, (y2 - y1) / dbu),
        "pins": {},
    }
    declared = int(pins.group(1))
    for entry in re.split(r"^\s*-\s+", pins.group(2), flags=re.M)[1:]:
        body = " ".join(entry.split())
        name = body.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        use = re.search(r"\+ USE (\w+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if not (direction and place and shapes):
            raise CheckError(f"DEF {path}: pin {name} has no direction, place or shape that this check reads")
        px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        rects = set()
        for layer, a, b, c, d in shapes:
            ax, ay = orient(int(a), int(b), orientation)
            cx, cy = orient(int(c), int(d), orientation)
            rects.add((layer, min(ax, cx) + px - x1, min(ay, cy) + py - y1,
                       max(ax, cx) + px - x1, max(ay, cy) + py - y1))
        result["pins"][name] = {
            "direction": direction.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "rects": rects,
        }
    if len(result["pins"]) != declared:
        raise CheckError(f"DEF {path}: PINS declares {declared}, {len(result['pins'])} read")
    return result


def read_lef(path, dbu):
    text = read_text(path, "LEF")
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"LEF {path}: no complete MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"LEF {path}: MACRO {macro.group(1)} has no SIZE")
    result = {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))),
        "pins": {},
        "obstructed": [],
    }
    for block in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        result["obstructed"] += re.findall(r"^\s*LAYER\s+(\S+)\s*;", block, re.M)
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body, re.M))
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin, re.M)
        rects = set()
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise CheckError(f"LEF {path}: pin {name} has a RECT that this check does not read")
                a, b, c, d = (round(float(value) * dbu) for value in words[1:])
                rects.add((layer, min(a, c), min(b, d), max(a, c), max(b, d)))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise CheckError(f"LEF {path}: pin {name} has a {words[0]}, which this check does not read")
        if not direction or not rects:
            raise CheckError(f"LEF {path}: pin {name} has no direction or no shape")
        result["pins"][name] = {
            "direction": direction.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "rects": rects,
        }
    if len(result["pins"]) != declared:
        raise CheckError(f"LEF {path}: {declared} PIN statements, {len(result['pins'])} complete pins read")
    return result


# ------------------------------------------------------------
# Liberty
# ------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.\-+\[\]!\']+)|([(){}:;,]))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"Liberty: cannot read near '{text[position:position + 40].strip()}'")
            return
        position = match.end()
        quoted, word, mark = match.groups()
        yield quoted[1:-1] if quoted is not None else (word if word is not None else mark)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise CheckError("Liberty: file ends inside a group")
        token = stream[position]
        position += 1
        return token

    def statements(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = take()
                while stream[position] != ";":
                    value += " " + take()
                take()
                group.attrs[name] = value
            elif mark == "(":
                args = []
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        args.append(token)
                following = take()
                if following == "{":
                    child = Group(name, args)
                    statements(child)
                    group.groups.append(child)
                elif following == ";":
                    group.complex[name] = args
                else:
                    raise CheckError(f"Liberty: unexpected '{following}' after {name}(...)")
            else:
                raise CheckError(f"Liberty: unexpected '{mark}' after {name}")

    if take() != "library" or take() != "(":
        raise CheckError("Liberty: the file does not start with a library group")
    name = take()
    if take() != ")" or take() != "{":
        raise CheckError("Liberty: malformed library header")
    library = Group("library", [name])
    statements(library)
    if position != len(stream):
        raise CheckError("Liberty: text after the library group")
    return library


def unit(text, table, what):
    match = re.fullmatch(r"\s*([0-9.]+)\s*,?\s*(\w+)\s*", text or "")
    if not match or match.group(2) not in table:
        raise CheckError(f"Liberty: {what} '{text}' is not understood")
    return float(match.group(1)) * table[match.group(2)]


class Table:
    def __init__(self, group, templates):
        template = group.args[0] if group.args else "scalar"
        variables, indices = [], []
        if template != "scalar":
            if template not in templates:
                raise CheckError(f"Liberty: template {template} is not defined")
            variables, indices = templates[template]
        indices = list(indices)
        for number in (1, 2):
            key = f"index_{number}"
            if key in group.complex:
                indices[number - 1] = [float(value) for value in group.complex[key][0].split(",")]
        rows = [[float(value) for value in row.split(",")] for row in group.complex.get("values", [])]
        if len(variables) == 1 and len(rows) == 1:
            rows = [[value] for value in rows[0]]
        shape = [len(index) for index in indices] + [1] * (2 - len(indices))
        if len(variables) > 2 or len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
            raise CheckError(f"Liberty: {group.kind}({template}) values do not fit its indices")
        self.variables = variables
        self.indices = indices
        self.values = rows

    @staticmethod
    def interpolate(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        for k in range(len(index) - 1):
            if value <= index[k + 1] or k == len(index) - 2:
                return k, k + 1, (value - index[k]) / (index[k + 1] - index[k])

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        coords = [self.interpolate(index, point[variable]) for variable, index in zip(self.variables, self.indices)]
        if len(coords) == 1:
            low, high, share = coords[0]
            return self.values[low][0] * (1 - share) + self.values[high][0] * share
        (r0, r1, rs), (c0, c1, cs) = coords
        top = self.values[r0][c0] * (1 - cs) + self.values[r0][c1] * cs
        bottom = self.values[r1][c0] * (1 - cs) + self.values[r1][c1] * cs
        return top * (1 - rs) + bottom * rs

    def extreme(self, pick, slew, load):
        """The largest or smallest value over slews up to slew, at load."""
        choices = []
        for variable, index in zip(self.variables, self.indices):
            if variable == "total_output_net_capacitance":
                choices.append([load])
            elif variable in ("related_pin_transition", "constrained_pin_transition", "input_net_transition"):
                choices.append(sorted({value for value in index if value <= slew} | {min(slew, index[-1])}))
            else:
                raise CheckError(f"Liberty: table variable {variable} is not understood")
        values = [self.at(dict(zip(self.variables, combo))) for combo in product(*choices)]
        return pick(values)


def read_liberty(path, cell_name):
    library = parse_liberty(read_text(path, "Liberty"))
    time_ps = unit(library.attrs.get("time_unit", "").replace('"', ""), {"ps": 1.0, "ns": 1000.0}, "time_unit")
    cap = library.complex.get("capacitive_load_unit")
    if not cap or len(cap) != 2:
        raise CheckError("Liberty: capacitive_load_unit is missing")
    cap_ff = float(cap[0]) * {"ff": 1.0, "pf": 1000.0}.get(cap[1].lower(), float("nan"))
    if cap_ff != cap_ff:
        raise CheckError(f"Liberty: capacitive_load_unit {cap} is not understood")
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attrs[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in template.attrs]
        indices = [[float(value) for value in template.complex[f"index_{n}"][0].split(",")]
                   for n in range(1, len(variables) + 1)]
        templates[template.args[0]] = (variables, indices)
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"Liberty: no single cell {cell_name}")
    cell = cells[0]
    known = {"pin", "bus", "pg_pin", "leakage_power"}
    for group in cell.groups:
        if group.kind not in known:
            raise CheckError(f"Liberty: cell group {group.kind} is not read by this check")
    members = [(pin, pin.args[0], None) for pin in cell.find("pin")]
    for bus in cell.find("bus"):
        if [group.kind for group in bus.groups if group.kind != "pin"]:
            raise CheckError(f"Liberty: bus {bus.args[0]} has groups other than pins")
        for pin in bus.find("pin"):
            name = pin.args[0]
            if not name.startswith(bus.args[0] + "["):
                name = f"{bus.args[0]}[{name.strip('[]')}]"
            members.append((pin, name, bus.attrs.get("direction")))
    pins = {}
    for pin, name, bus_direction in members:
        arcs = []
        for timing in pin.find("timing"):
            tables = {}
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    tables[table.kind] = Table(table, templates)
                elif table.kind not in ("rise_transition", "fall_transition"):
                    raise CheckError(f"Liberty: pin {name} has a timing table {table.kind} not read here")
            arcs.append({
                "type": timing.attrs.get("timing_type", "combinational"),
                "related": timing.attrs.get("related_pin", ""),
                "tables": tables,
            })
        if name in pins:
            raise CheckError(f"Liberty: pin {name} appears twice")
        pins[name] = {"direction": pin.attrs.get("direction", bus_direction), "arcs": arcs,
                      "capacitance": float(pin.attrs.get("capacitance", 0.0))}
    supplies = {pin.args[0]: pin.attrs.get("pg_type") for pin in cell.find("pg_pin")}
    return {"time_ps": time_ps, "cap_ff": cap_ff, "pins": pins, "supplies": supplies}


# ------------------------------------------------------------
# Functional constraints
# ------------------------------------------------------------
IGNORED = {"set_load", "source", "set_driving_cell", "set_propagated_clock"}


def sdc_commands(text):
    joined = text.replace("\\\n", " ")
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


class Constraints:
    def __init__(self, path):
        self.path = path
        self.clocks = {}
        self.uncertainty = {}
        self.variables = {}
        self.edges = {}
        self.delays = {}
        self.groups = {}
        self.constant = set()
        self.untimed = set()
        self.no_hold = set()
        self.bounded = {}
        self.load = None
        self.derates = {}
        text = read_text(path, "SDC")
        self.ports_seen = set()
        for number, line in sdc_commands(text):
            try:
                self.command(line)
            except CheckError as error:
                raise CheckError(f"SDC {path}:{number}: {error}: {line}")

    def ports(self, expression):
        """Port patterns of $var, [get_ports ...] or [concat ...]."""
        expression = expression.strip()
        if expression.startswith("$") and expression[1:] in self.variables:
            return list(self.variables[expression[1:]])
        match = re.fullmatch(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", expression)
        if match:
            return (match.group(1) or match.group(2)).split()
        match = re.fullmatch(r"\[concat\s+(.*)\]", expression)
        if match:
            found = []
            for part in re.findall(r"\$\w+|\[get_ports\s+(?:\{[^}]*\}|[^\]]+)\]", match.group(1)):
                found += self.ports(part)
            return found
        raise CheckError("port list not understood")

    def clock_names(self, expression):
        match = re.fullmatch(r"\[get_clocks\s+(?:\{([^}]*)\}|(\S+))\]", expression.strip())
        if not match:
            raise CheckError("clock list not understood")
        return (match.group(1) or match.group(2)).split()

    def command(self, line):
        words = line.split()
        name = words[0]
        if name in IGNORED:
            if name == "set_load":
                match = re.fullmatch(r"set_load\s+(\S+)\s+\[all_outputs\]", line)
                if not match:
                    raise CheckError("set_load not understood")
                self.load = float(match.group(1))
            return
        if name == "set_timing_derate":
            match = re.fullmatch(r"set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay|cell_check)"
                                 r"(\s+\[get_lib_cells\s.*\])?", line)
            if not match:
                raise CheckError("derate not understood")
            if not match.group(4):
                self.derates[(match.group(1), match.group(3))] = float(match.group(2))
            return
        if name == "set":
            match = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", line)
            if match:
                self.edges[match.group(1)] = match.group(2)
                return
            match = re.fullmatch(r"set\s+(\w+)\s+(\[(?:get_ports|concat)\s.*\])", line)
            if match:
                self.variables[match.group(1)] = self.ports(match.group(2))
                return
            raise CheckError("variable not understood")
        if name == "create_clock":
            match = re.fullmatch(r"create_clock\s+-name\s+(\w+)\s+-period\s+([0-9.]+)\s+\[get_ports\s+(\w+)\]", line)
            if not match:
                raise CheckError("clock not understood")
            self.clocks[match.group(1)] = {"period": float(match.group(2)), "port": match.group(3)}
            return
        if name == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+(\[get_clocks.*\])", line)
            if not match:
                raise CheckError("uncertainty not understood")
            for clock in self.clock_names(match.group(3)):
                self.uncertainty[(clock, match.group(1))] = float(match.group(2))
            return
        if name == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis\s+[01]\s+(.*)", line)
            if not match:
                raise CheckError("case analysis not understood")
            self.constant.update(self.ports(match.group(1)))
            return
        if name in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(?:-(max|min)\s+)?([0-9.]+)\s+(.*)", line)
            if not match or match.group(2) not in self.edges:
                raise CheckError("port delay not understood")
            direction, edge, side, value, ports = match.groups()
            group = ports[1:] if ports.startswith("$") else None
            for pattern in self.ports(ports):
                self.groups[pattern] = group or pattern
                for each in ([side] if side else ["max", "min"]):
                    self.delays[(direction, pattern, each)] = (self.edges[edge], float(value))
            return
        if name == "set_false_path":
            match = re.fullmatch(r"set_false_path\s+(-hold\s+)?-from\s+(\[get_clocks[^\]]*\])\s+-to\s+(\[get_clocks[^\]]*\])", line)
            if match:
                self.clock_names(match.group(2))
                self.clock_names(match.group(3))
                return
            match = re.fullmatch(r"set_false_path\s+(-hold\s+)?-(from|to)\s+(.*)", line)
            if not match:
                raise CheckError("false path not understood")
            hold, side, target = match.groups()
            if not hold and side == "to":
                self.untimed.update(self.ports(target))
            elif hold and side == "from":
                self.no_hold.update(self.ports(target))
            else:
                raise CheckError("false path on ports not understood")
            return
        if name == "set_max_delay":
            match = re.fullmatch(r"set_max_delay\s+([0-9.]+)\s+-ignore_clock_latency\s+-from\s+(.*?)(?:\s+-to\s+(.*))?", line)
            if not match:
                raise CheckError("max delay not understood")
            value, source, target = match.groups()
            if source.startswith("[get_clocks"):
                self.clock_names(source)
                return
            for pattern in self.ports(source):
                self.bounded[pattern] = float(value)
            return
        raise CheckError(f"command {name} is not read by this check")

    def match(self, patterns, port):
        return any(pattern_regex(pattern).match(port) for pattern in patterns)

    def delay(self, direction, port, side):
        found = [value for (kind, pattern, each), value in self.delays.items()
                 if kind == direction and each == side and pattern_regex(pattern).match(port)]
        if len(found) > 1:
            raise CheckError(f"{port} has {len(found)} {direction} delays ({side})")
        return found[0] if found else None


# ------------------------------------------------------------
# Session record
# ------------------------------------------------------------
def read_timing(path):
    text = read_text(path, "timing record")
    arrivals, periods, slack = {}, {}, {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "arrival" and len(words) == 3:
            arrivals[words[1]] = float(words[2])
        elif words[0] == "period" and len(words) == 3:
            periods[words[1]] = float(words[2])
        elif words[0] in ("input", "output") and len(words) == 4:
            slack[words[1]] = tuple(None if value == "none" else float(value) for value in words[2:])
        else:
            raise CheckError(f"timing record {path}:{number} not understood: {line}")
    if not arrivals or not periods or not slack:
        raise CheckError(f"timing record {path} lacks arrivals, periods or port slack")
    return arrivals, periods, slack


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------
def check_abstract(lef, block, faults, lines):
    lines.append("1 Abstract against the DEF")
    lines.append("")
    width, height = block["size"]
    lines.append(f"    {'outline':<20} LEF {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, "
                 f"DEF {width:.3f} x {height:.3f} um")
    if lef["name"] != block["design"]:
        faults.append(f"LEF macro {lef['name']} is not the DEF's design {block['design']}")
    if abs(lef["size"][0] - width) > 0.0005 or abs(lef["size"][1] - height) > 0.0005:
        faults.append("LEF size differs from the DEF's die area")

    lef_pins, def_pins = lef["pins"], block["pins"]
    signals = sorted(name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND"))
    supplies = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND"))
    lef_signals = sorted(name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND"))
    lef_supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    lines.append(f"    {'signal pins':<20} LEF {len(lef_signals)}, DEF {len(signals)}")
    lines.append(f"    {'supply pins':<20} LEF {' '.join(lef_supplies) or '-'}, DEF {' '.join(supplies) or '-'}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the LEF but not in the DEF")
    if not supplies:
        faults.append("the DEF has no supply pin")
    shapes = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"]:
            faults.append(f"pin {name}: LEF direction {ours['direction']}, DEF {theirs['direction']}")
        if ours["use"] != theirs["use"]:
            faults.append(f"pin {name}: LEF use {ours['use']}, DEF {theirs['use']}")
        if ours["rects"] != theirs["rects"]:
            faults.append(f"pin {name}: LEF shapes differ from the DEF's")
        shapes += len(ours["rects"])
    layers = sorted({rect[0] for pin in def_pins.values() for rect in pin["rects"]})
    lines.append(f"    {'pin shapes':<20} {shapes} compared, on {' '.join(layers)}")
    lines.append(f"    {'obstructions':<20} {' '.join(lef['obstructed']) or '-'}")
    lines.append("")
    return lef_signals, lef_supplies


def check_liberty_pins(corner, lib, lef, lef_supplies, faults):
    for name in sorted(set(lef["pins"]) - set(lef_supplies) - set(lib["pins"])):
        faults.append(f"{corner}: pin {name} of the LEF is not in the Liberty")
    for name in sorted(set(lib["pins"]) - set(lef["pins"])):
        faults.append(f"{corner}: pin {name} of the Liberty is not in the LEF")
    for name in sorted(set(lib["pins"]) & set(lef["pins"])):
        if (lib["pins"][name]["direction"] or "").upper() != lef["pins"][name]["direction"]:
            faults.append(f"{corner}: pin {name} is {lib['pins'][name]['direction']} in the Liberty")
    if sorted(lib["supplies"]) != lef_supplies:
        faults.append(f"{corner}: Liberty supplies {sorted(lib['supplies'])}, LEF {lef_supplies}")


def arc_value(lib, pin, clock_port, kinds, tables, pick, slew, load):
    # The output tables count the pin's own capacitance in their load.
    load += lib["pins"][pin]["capacitance"]
    values = []
    for arc in lib["pins"][pin]["arcs"]:
        if arc["related"] != clock_port or arc["type"] not in kinds:
            continue
        for name in tables:
            if name in arc["tables"]:
                values.append(arc["tables"][name].extreme(pick, slew, load) * lib["time_ps"])
    return pick(values) if values else None


CONSTRAINTS = ("rise_constraint", "fall_constraint")
DELAYS = ("cell_rise", "cell_fall")


def check_budgets(corner, lib, sdc, arrivals, slack, options, faults, summary):
    """Worst figures by interface; margins count from the mean arrival."""
    load = sdc.load / lib["cap_ff"]
    slew = options.slew / lib["time_ps"]
    clock_ports = {clock["port"] for clock in sdc.clocks.values()}
    for clock in sdc.clocks:
        if clock not in arrivals:
            faults.append(f"{corner}: no mean arrival recorded for {clock}")
    worst = {}
    for pin in sorted(lib["pins"]):
        if pin in clock_ports:
            continue
        kind = "input" if lib["pins"][pin]["direction"] == "input" else "output"
        if sdc.match(sdc.constant, pin) or sdc.match(sdc.untimed, pin):
            summary.setdefault((kind, "not timed in this mode"), set()).add(pin)
            continue
        if sdc.match(list(sdc.bounded), pin):
            summary.setdefault((kind, "asynchronous, bounded inside the block"), set()).add(pin)
            continue
        late = sdc.delay(kind, pin, "max")
        early = sdc.delay(kind, pin, "min")
        if late is None or early is None:
            faults.append(f"{corner}: {pin} has no budget in the SDC")
            continue
        clock = late[0]
        if clock not in sdc.clocks:
            faults.append(f"{corner}: {pin} counts from {clock}, which the SDC does not create")
            continue
        if clock not in arrivals:
            continue
        period = sdc.clocks[clock]["period"]
        port = sdc.clocks[clock]["port"]
        setup_u = sdc.uncertainty.get((clock, "setup"), 0.0)
        hold_u = sdc.uncertainty.get((clock, "hold"), 0.0)
        arrival = arrivals[clock]
        timed = slack.get(pin, (None, None))

        # Slack at the pins' clock edge, at the worst slew and at none
        if kind == "input":
            setup = arc_value(lib, pin, port, {"setup_rising"}, CONSTRAINTS, max, slew, load)
            hold = arc_value(lib, pin, port, {"hold_rising"}, CONSTRAINTS, max, slew, load)
            if setup is None and hold is None and timed == (None, None):
                summary.setdefault((kind, "without a path"), set()).add(pin)
                continue
            if setup is None or hold is None:
                faults.append(f"{corner}: {pin} has no setup or hold arc to {port}")
                continue
            setup_0 = arc_value(lib, pin, port, {"setup_rising"}, CONSTRAINTS, max, 0.0, load)
            hold_0 = arc_value(lib, pin, port, {"hold_rising"}, CONSTRAINTS, max, 0.0, load)
            figures = (setup, hold)
            margins = (period - setup_u - late[1] - setup - arrival, early[1] - hold_u - hold + arrival)
            model = (period - setup_u - late[1] - setup_0, early[1] - hold_u - hold_0)
        else:
            late_out = arc_value(lib, pin, port, {"rising_edge"}, DELAYS, max, slew, load)
            early_out = arc_value(lib, pin, port, {"rising_edge"}, DELAYS, min, slew, load)
            if late_out is None and early_out is None and timed == (None, None):
                summary.setdefault((kind, "without a path"), set()).add(pin)
                continue
            if late_out is None or early_out is None:
                faults.append(f"{corner}: {pin} has no clock-to-output arc from {port}")
                continue
            # The chip derates the model's delay arcs as it does every cell's;
            # the constraint arcs already hold the block's derates.
            late_derate = sdc.derates.get(("late", "cell_delay"), 1.0)
            early_derate = sdc.derates.get(("early", "cell_delay"), 1.0)
            late_out *= late_derate
            early_out *= early_derate
            late_0 = arc_value(lib, pin, port, {"rising_edge"}, DELAYS, max, 0.0, load) * late_derate
            early_0 = arc_value(lib, pin, port, {"rising_edge"}, DELAYS, min, 0.0, load) * early_derate
            figures = (late_out, early_out)
            margins = (period - setup_u - late[1] - late_out + arrival, early_out - early[1] - hold_u - arrival)
            model = (period - setup_u - late[1] - late_0, early_0 - early[1] - hold_u)

        group = interface_of(sdc, pin)
        record = worst.setdefault(group, {"kind": kind, "clock": clock, "ports": 0, "budget": (late[1], early[1]),
                                          "figures": list(figures), "margins": list(margins), "difference": 0.0})
        record["ports"] += 1
        record["figures"][0] = max(record["figures"][0], figures[0])
        record["figures"][1] = max(record["figures"][1], figures[1]) if kind == "input" else min(record["figures"][1], figures[1])
        for side, name in ((0, "setup"), (1, "hold")):
            record["margins"][side] = min(record["margins"][side], margins[side])
            if timed[side] is None:
                faults.append(f"{corner}: {pin} has no {name} slack in the session record")
                continue
            difference = model[side] - timed[side]
            if abs(difference) > abs(record["difference"]):
                record["difference"] = difference
            allowed = max(options.tolerance, options.share / 100 * abs(figures[side]))
            if abs(difference) > allowed:
                faults.append(f"{corner}: {pin} {name}: the model gives {model[side]:.1f} ps of slack, "
                              f"the block {timed[side]:.1f} ps")
    for group, record in worst.items():
        for side, name in ((0, "setup"), (1, "hold")):
            if record["margins"][side] < 0:
                faults.append(f"{corner}: {group} {name} margin {record['margins'][side]:.1f} ps breaks the budget")
    return worst


def clock_value(lib, port, kind, table, pick):
    values = [arc["tables"][table].extreme(pick, 0.0, 0.0) * lib["time_ps"]
              for arc in lib["pins"].get(port, {}).get("arcs", [])
              if arc["type"] == kind and table in arc["tables"]]
    return pick(values) if values else None


def check_clocks(corner, lib, sdc, arrivals, periods, options, faults):
    """Clock tree range and least period of each clock, at no slew."""
    rows = []
    for clock, setting in sorted(sdc.clocks.items()):
        port = setting["port"]
        if port not in lib["pins"]:
            faults.append(f"{corner}: clock pin {port} is not in the Liberty")
            continue
        early = clock_value(lib, port, "min_clock_tree_path", "cell_rise", min)
        late = clock_value(lib, port, "max_clock_tree_path", "cell_rise", max)
        period = clock_value(lib, port, "minimum_period", "rise_constraint", max)
        if early is None or late is None or period is None:
            faults.append(f"{corner}: {port} has no clock tree path or least period")
            continue
        arrival = arrivals.get(clock)
        if arrival is not None and not early <= arrival <= late:
            faults.append(f"{corner}: mean arrival of {clock} ({arrival:.1f} ps) lies outside the model's tree"
                          f" ({early:.1f} to {late:.1f} ps)")
        if period > setting["period"]:
            faults.append(f"{corner}: the model's least period of {clock} ({period:.1f} ps) exceeds"
                          f" its period ({setting['period']:g} ps)")
        timed = periods.get(clock)
        if timed is None:
            faults.append(f"{corner}: no least period of {clock} in the session record")
        elif abs(period - timed) > max(options.tolerance, options.share / 100 * timed):
            faults.append(f"{corner}: the model's least period of {clock} is {period:.1f} ps, the block's {timed:.1f} ps")
        rows.append((clock, early, late, arrival, period, timed, setting["period"]))
    return rows


def interface_of(sdc, pin):
    """The SDC's name for the group of ports whose delay the pin takes."""
    names = {group for pattern, group in sdc.groups.items() if pattern_regex(pattern).match(pin)}
    return names.pop() if len(names) == 1 else pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "LIB", "TIMING"), required=True)
    parser.add_argument("--cell", default=None)
    parser.add_argument("--slew", type=float, default=40.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--share", type=float, default=1.0)
    parser.add_argument("--report", default=None)
    options = parser.parse_args()

    faults, lines = [], []
    try:
        block = read_def(options.def_file)
        lef = read_lef(options.lef, block["dbu"])
        _, supplies = check_abstract(lef, block, faults, lines)
        sdc = Constraints(options.sdc)
        if sdc.load is None:
            raise CheckError(f"SDC {options.sdc} sets no output load")
        lines.append("2 Timing models against the port budgets")
        lines.append("")
        lines.append(f"    Arcs are read at clock and data slews up to {options.slew:g} ps and a load of {sdc.load:g} fF,")
        lines.append("    clock-to-output with the SDC's cell derates. The budget (late/early) counts from the")
        lines.append("    mean clock arrival at the registers. Setup and hold are the worst margins against it;")
        lines.append("    model is the largest difference between the model's slack and the block's own at the")
        lines.append(f"    pins' clock edge, allowed up to {options.tolerance:g} ps or {options.share:g}% of the arc. All times in ps.")
        lines.append("")
        lines.append(f"    {'corner':<6} {'ports':<12} {'count':>5} {'clock':<5} {'budget':>11} {'arrival':>7} "
                     f"{'arc late':>8} {'arc early':>9} {'setup':>7} {'hold':>7} {'model':>6}")
        clocks = []
        for corner, lib_path, timing_path in options.corner:
            lib = read_liberty(lib_path, options.cell or block["design"])
            arrivals, periods, slack = read_timing(timing_path)
            check_liberty_pins(corner, lib, lef, supplies, faults)
            summary = {}
            worst = check_budgets(corner, lib, sdc, arrivals, slack, options, faults, summary)
            if not worst:
                faults.append(f"{corner}: no port was judged")
            for group in sorted(worst, key=lambda name: (worst[name]["kind"], name)):
                record = worst[group]
                budget = f"{record['budget'][0]:g}/{record['budget'][1]:g}"
                lines.append(
                    f"    {corner:<6} {group:<12} {record['ports']:>5} {record['clock']:<5} {budget:>11} "
                    f"{arrivals[record['clock']]:>7.1f} {record['figures'][0]:>8.1f} {record['figures'][1]:>9.1f} "
                    f"{record['margins'][0]:>7.1f} {record['margins'][1]:>7.1f} {record['difference']:>+6.1f}")
            for (kind, reason), pins in sorted(summary.items()):
                lines.append(f"    {corner:<6} {kind}s {reason}: {' '.join(sorted(pins, key=natural))}")
            clocks.extend((corner,) + row for row in check_clocks(corner, lib, sdc, arrivals, periods, options, faults))
        lines.append("")
        lines.append("    For inputs the arcs are setup and hold, for outputs clock-to-output.")
        lines.append("")
        lines.append("3 Clock pins of the timing models")
        lines.append("")
        lines.append("    The mean arrival must lie within the model's clock tree, and the model's least")
        lines.append("    period must equal the block's and fit the clock's period. All times in ps, at")
        lines.append("    no clock slew.")
        lines.append("")
        lines.append(f"    {'corner':<6} {'clock':<5} {'tree early':>10} {'tree late':>9} {'mean':>7} "
                     f"{'least period':>12} {'block':>7} {'period':>7}")
        for corner, clock, early, late, arrival, period, timed, limit in clocks:
            lines.append(f"    {corner:<6} {clock:<5} {early:>10.1f} {late:>9.1f} {fmt(arrival):>7} "
                         f"{period:>12.1f} {fmt(timed):>7} {limit:>7g}")
    except CheckError as error:
        faults.append(str(error))

    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("check_views: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    if options.report:
        Path(options.report).parent.mkdir(parents=True, exist_ok=True)
        Path(options.report).write_text(text)
    sys.stdout.write(text)
    return 1 if faults else 0


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    sys.exit(main())
