# ============================================================
# netlist_sim.py  Bit-parallel simulation of flat gate netlists
# ============================================================
"""Reads a flat structural Verilog netlist and the kit's Liberty files, and
evaluates every net for many random register states at once, so that nets
and register next states of two netlists can be compared by signature."""

import gzip
import random
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------
# Liberty
# ------------------------------------------------------------
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Returns {cell: {"inputs": [...], "outputs": {pin: function or None}}}."""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            inputs, outputs = [], {}
            pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[match.group(1)] = {"inputs": inputs, "outputs": outputs}
    return cells


def compile_function(expression):
    """Liberty boolean function to a Python expression over pin names."""
    tokens = re.findall(r"\w+|[!'()*+&|^ ]", expression)
    tokens = [t for t in tokens if t != " "]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "(~" + parse_unary() + ")"
        if peek() == "(":
            take()
            inner = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function: " + expression)
            result = inner
        else:
            name = take()
            if name in ("0", "1"):
                result = "0" if name == "0" else "-1"
            else:
                result = "v[%r]" % name
        while peek() == "'":
            take()
            result = "(~" + result + ")"
        return result

    python = parse_or()
    if position != len(tokens):
        raise ValueError("unparsed function: " + expression)
    return python


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------
def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\w+)", text)
        if not module:
            raise ValueError(path + ": no module")
        self.name = module.group(1)
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.assigns = []
        body = text[module.end():]
        body = re.sub(r"//[^\n]*", "", body)
        statements = self._statements(body)[1:]
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                self._declare(keyword, words[1])
            elif keyword in ("wire", "inout", "endmodule", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.assigns.append((clean_name(left), self._net(right)))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError("unparsed statement: " + statement[:120])
                cell, name, pins = match.group(1), clean_name(match.group(2)), match.group(3)
                connections = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^)]*?)\s*\)", pins):
                    net = pin.group(2).strip()
                    if net:
                        connections[pin.group(1)] = self._net(net)
                self.instances[name] = (cell, connections)

    @staticmethod
    def _statements(body):
        # Statements end at ';', except inside escaped names, which end at a space.
        statements, current, index = [], [], 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if char == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        if "".join(current).strip() not in ("", "endmodule"):
            statements.append("".join(current).strip())
        return statements

    def _declare(self, direction, declaration):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", declaration)
        names = match.group(3) if match else declaration
        for name in names.split(","):
            name = clean_name(name)
            if not name:
                continue
            target = self.inputs if direction == "input" else self.outputs
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.append("%s[%d]" % (name, bit))
            else:
                target.append(name)

    @staticmethod
    def _net(text):
        text = text.strip()
        if re.fullmatch(r"1'b[01]", text):
            return text
        return clean_name(text)


# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------
class Simulation:
    """Values of every net for `width` random patterns, each an int of that
    many bits. Register states and inputs are drawn per name, so that two
    netlists with the same register names see the same states."""

    def __init__(self, netlist, library, width=4096, seed=1, held=None, states=None):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held = held or {}
        self.states = states or {}
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.functions = {}
        self._build()

    def random_value(self, name):
        # The patterns come in segments, and in each segment every source has
        # its own bias, from mostly zeros to mostly ones, so that rare
        # conjunctions of many sources are exercised too.
        rng = random.Random("%d:%s" % (self.seed, name))
        segments = 16 if self.width >= 1024 else 1
        length = self.width // segments
        value = 0
        for segment in range(segments):
            bias = rng.choice((-3, -2, -1, 0, 0, 1, 2, 3)) if segment else 0
            word = rng.getrandbits(length)
            for _ in range(abs(bias)):
                if bias > 0:
                    word |= rng.getrandbits(length)
                else:
                    word &= rng.getrandbits(length)
            value |= word << (segment * length)
        return value

    def is_sequential(self, cell):
        return cell.startswith(SEQUENTIAL_PREFIXES) or cell not in self.library

    def _build(self):
        netlist = self.netlist
        for name in netlist.inputs:
            if name in self.held:
                self.values[name] = self.mask if self.held[name] else 0
            elif "input:" + name in self.states:
                self.values[name] = self.states["input:" + name] & self.mask
            else:
                self.values[name] = self.random_value("input:" + name)
        pending = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
            if self.is_sequential(cell):
                self._source_outputs(name, cell, pins)
                continue
            outputs = self.library[cell]["outputs"]
            inputs = [net for pin, net in pins.items() if pin not in outputs]
            pending[name] = inputs
            for pin in outputs:
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)
        for left, right in netlist.assigns:
            pending["assign:" + left] = [right]
            self.driver[left] = ("assign:" + left, None)
        self._evaluate(pending)

    def _source_outputs(self, name, cell, pins):
        if cell.startswith(("DFF", "SDF")):
            state = self.states.get(name)
            if state is None:
                state = self.random_value("state:" + name)
            self.registers[name] = state
            for pin, net in pins.items():
                if pin == "QN":
                    self.values[net] = ~state & self.mask
                    self.driver[net] = (name, pin)
                elif pin == "Q":
                    self.values[net] = state
                    self.driver[net] = (name, pin)
        elif cell.startswith("ICG"):
            for pin, net in pins.items():
                if pin == "GCLK":
                    self.values[net] = 0
                    self.driver[net] = (name, pin)
        else:
            # latches and macros: outputs are free
            outputs = self.library.get(cell, {}).get("outputs")
            for pin, net in pins.items():
                if outputs is None or pin in outputs or pin.startswith(("Q", "rd_out")):
                    if outputs is not None and pin not in outputs:
                        continue
                    key = "free:%s/%s" % (name, pin)
                    self.values[net] = self.states[key] & self.mask if key in self.states \
                        else self.random_value(key)
                    self.driver[net] = (name, pin)

    def _evaluate(self, pending):
        order = []
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, inputs in pending.items():
            missing = {net for net in inputs if net not in self.values and net in self.driver}
            for net in inputs:
                if net not in self.values and net not in self.driver:
                    # an undriven net reads 0
                    self.values[net] = 0
            if missing:
                waiting[name] = missing
                for net in missing:
                    users[net].append(name)
            else:
                ready.append(name)
        while ready:
            name = ready.pop()
            order.append(name)
            for net in self._fire(name):
                for user in users.get(net, ()):
                    remaining = waiting.get(user)
                    if remaining is None:
                        continue
                    remaining.discard(net)
                    if not remaining:
                        del waiting[user]
                        ready.append(user)
        if waiting:
            raise RuntimeError("combinational loop or unresolved nets at %d cells, e.g. %s"
                               % (len(waiting), sorted(waiting)[:5]))
        self.order = order

    def _fire(self, name):
        if name.startswith("assign:"):
            left = name[len("assign:"):]
            right = [r for l, r in self.netlist.assigns if l == left][0]
            self.values[left] = self.values[right]
            return [left]
        cell, pins = self.netlist.instances[name]
        outputs = self.library[cell]["outputs"]
        view = {pin: self.values.get(net, 0) for pin, net in pins.items() if pin not in outputs}
        fired = []
        for pin, function in outputs.items():
            if pin not in pins:
                continue
            if function is None:
                raise RuntimeError("%s: output %s of %s has no function" % (name, pin, cell))
            code = self.functions.get((cell, pin))
            if code is None:
                code = compile(compile_function(function), cell + "/" + pin, "eval")
                self.functions[(cell, pin)] = code
            self.values[pins[pin]] = eval(code, {}, {"v": view}) & self.mask
            fired.append(pins[pin])
        return fired

    def supports(self, source_index):
        """Sources (registers by name, ports, free outputs) behind each net, as
        bit sets over source_index, which is extended with unseen sources."""
        support = {}
        for net, (name, pin) in self.driver.items():
            if name.startswith("assign:"):
                continue
            cell = self.netlist.instances[name][0]
            if self.is_sequential(cell):
                key = name if name in self.registers else "%s/%s" % (name, pin)
                if cell.startswith("ICG"):
                    continue
                support[net] = 1 << source_index.setdefault(key, len(source_index))
        for net in self.netlist.inputs:
            support[net] = 1 << source_index.setdefault(net, len(source_index))
        for name in self.order:
            if name.startswith("assign:"):
                left = name[len("assign:"):]
                right = [r for l, r in self.netlist.assigns if l == left][0]
                support[left] = support.get(right, 0)
                continue
            cell, pins = self.netlist.instances[name]
            outputs = self.library[cell]["outputs"]
            combined = 0
            for pin, net in pins.items():
                if pin not in outputs:
                    combined |= support.get(net, 0)
            for pin in outputs:
                if pin in pins:
                    support[pins[pin]] = combined
        return support

    # --------------------------------------------------------
    # Register next states
    # --------------------------------------------------------
    def clock_enable(self, net, depth=0):
        """Enable of the clock gate that drives a clock net, through buffers
        and inverters, or all ones for a free clock."""
        if depth > 64:
            raise RuntimeError("clock trace too deep at " + net)
        driver = self.driver.get(net)
        if driver is None:
            return self.mask
        name, pin = driver
        if name.startswith("assign:"):
            return self.clock_enable(self.netlist.assigns and
                                     [r for l, r in self.netlist.assigns if l == name[7:]][0], depth + 1)
        cell, pins = self.netlist.instances[name]
        if cell.startswith("ICG"):
            enable = self.values.get(pins.get("ENA"), 0) | self.values.get(pins.get("SE"), 0)
            return enable & self.clock_enable(pins["CLK"], depth + 1)
        inputs = [p for p in pins if p not in self.library.get(cell, {}).get("outputs", {})]
        if len(inputs) == 1:
            return self.clock_enable(pins[inputs[0]], depth + 1)
        raise RuntimeError("clock net %s driven by %s (%s)" % (net, name, cell))

    def next_state(self, name):
        cell, pins = self.netlist.instances[name]
        data = self.values.get(pins.get("D"), 0)
        if "SE" in pins:
            select = self.values.get(pins["SE"], 0)
            data = (data & ~select) | (self.values.get(pins.get("SI"), 0) & select)
        enable = self.clock_enable(pins["CLK"])
        return ((enable & data) | (~enable & self.registers[name])) & self.mask

    def data_cone(self, net, stop=lambda net: False, limit=100000):
        """Cells of the combinational cone behind a net."""
        cone, stack, seen = [], [net], set()
        while stack:
            net = stack.pop()
            if net in seen or stop(net):
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0].startswith("assign:"):
                continue
            name, _ = driver
            cell, pins = self.netlist.instances[name]
            if self.is_sequential(cell):
                continue
            cone.append(name)
            if len(cone) > limit:
                raise RuntimeError("cone of %s exceeds %d cells" % (net, limit))
            outputs = self.library[cell]["outputs"]
            stack.extend(n for p, n in pins.items() if p not in outputs)
        return cone


def register_base(name):
    """Register name without the synthesis suffix ($_SDFFE_PP0P_ and the like)."""
    return re.sub(r"\$_\w+_$", "", name)


if __name__ == "__main__":
    sys.exit("netlist_sim.py is a module")
