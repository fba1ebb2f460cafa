#!/usr/bin/env python3
# ============================================================
# eco_prove.py  Proofs of a metal-only patch's logic, cone by cone
# ============================================================
"""The match of eco_match.py rests on random states, which can take a net
for another that differs only in rare states. This module proves each
choice: the combinational cones behind two nets, or behind a register's
data pin in the patched netlist and behind the patch's logic over base
nets, are written as one miter over the registers' states and the ports,
and a prover proves the miter's output 1 for every input: the equivalence
tool's hook that ECO_PROVER names, or Yosys's SAT solver where it names
none. Scan enable is held at 0, as in the functional mode."""

import json
import os
import re
import subprocess
import tempfile

import netlist_sim


def sanitize(text):
    return re.sub(r"\W", "_", text)


class Cones:
    """Verilog of the combinational cones behind nets of one netlist, cut at
    register outputs (named by register, shared between netlists), ports
    and the free outputs of macros and latches."""

    def __init__(self, sim, prefix, held):
        self.sim = sim
        self.prefix = prefix
        self.held = held
        self.names = {}
        self.lines = []
        self.variables = set()
        self.sources = {}
        self.done = set()

    def wire(self, net):
        if net not in self.names:
            self.names[net] = "%s%d" % (self.prefix, len(self.names))
        return self.names[net]

    def source(self, net):
        """Expression of a net that no gate drives, or None for a gate."""
        sim = self.sim
        if net in ("1'b0", "1'b1"):
            return net
        driver = sim.driver.get(net)
        if driver is None:
            if net in sim.netlist.inputs:
                if net in self.held:
                    return "1'b1" if self.held[net] else "1'b0"
                variable = "in_" + sanitize(net)
                self.variables.add(variable)
                self.sources[variable] = "input:" + net
                return variable
            return "1'b0"
        name, pin = driver
        if name.startswith("assign:"):
            return None
        cell = sim.netlist.instances[name][0]
        if not sim.is_sequential(cell):
            return None
        if cell.startswith(("DFF", "SDF")):
            variable = "r_" + sanitize(name)
            self.variables.add(variable)
            self.sources[variable] = name
            return "~" + variable if pin == "QN" else variable
        variable = "f_" + sanitize("%s/%s" % (name, pin))
        self.variables.add(variable)
        self.sources[variable] = "free:%s/%s" % (name, pin)
        return variable

    def build(self, root):
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.done:
                continue
            text = self.source(net)
            if text is not None:
                self.lines.append("    assign %s = %s;" % (self.wire(net), text))
                self.done.add(net)
                continue
            name, pin = self.sim.driver[net]
            if name.startswith("assign:"):
                right = [r for l, r in self.sim.netlist.assigns if l == name[len("assign:"):]][0]
                inputs = {None: right}
            else:
                cell, pins = self.sim.netlist.instances[name]
                outputs = self.sim.library[cell]["outputs"]
                inputs = {p: n for p, n in pins.items() if p not in outputs}
            if not expanded:
                stack.append((net, True))
                stack.extend((n, False) for n in inputs.values() if n not in self.done)
                continue
            if name.startswith("assign:"):
                text = self.wire(inputs[None])
            else:
                cell, pins = self.sim.netlist.instances[name]
                function = self.sim.library[cell]["outputs"][pin]
                python = netlist_sim.compile_function(function)
                for port, inner in sorted(inputs.items(), key=lambda item: -len(item[0])):
                    python = python.replace("v[%r]" % port, self.wire(inner))
                text = python.replace("-1", "1'b1")
            self.lines.append("    assign %s = %s;" % (self.wire(net), text))
            self.done.add(net)
        return self.wire(root)

    def enable(self, clock_net, depth=0):
        """Expression of the clock enable behind a register's clock pin."""
        if depth > 64:
            raise RuntimeError("clock trace too deep at " + clock_net)
        driver = self.sim.driver.get(clock_net)
        if driver is None:
            return "1'b1"
        name, pin = driver
        cell, pins = self.sim.netlist.instances[name]
        if cell.startswith("ICG"):
            parts = [self.build(pins[p]) for p in ("ENA", "SE") if p in pins]
            own = "(" + " | ".join(parts) + ")" if parts else "1'b1"
            return "(%s & %s)" % (own, self.enable(pins["CLK"], depth + 1))
        inputs = [p for p in pins if p not in self.sim.library.get(cell, {}).get("outputs", {})]
        if len(inputs) != 1:
            raise RuntimeError("clock net %s driven by %s (%s)" % (clock_net, name, cell))
        return self.enable(pins[inputs[0]], depth + 1)


class Prover:
    """Collects miters and proves them in one Yosys run."""

    def __init__(self, base, patched, held):
        self.base = base
        self.patched = patched
        self.held = held
        self.checks = []
        self.sources = []
        self.counterexamples = []

    def _module(self, index, body_builder):
        base_cones = Cones(self.base, "b%d_" % index, self.held)
        patched_cones = Cones(self.patched, "p%d_" % index, self.held)
        ok = body_builder(base_cones, patched_cones)
        variables = sorted(base_cones.variables | patched_cones.variables)
        self.sources.append({**base_cones.sources, **patched_cones.sources})
        wires = sorted(set(base_cones.names.values()) | set(patched_cones.names.values()))
        lines = ["module miter_%d (%s);" % (index, ", ".join(variables + ["ok"]))]
        lines += ["    input %s;" % v for v in variables]
        lines.append("    output ok;")
        lines += ["    wire %s;" % w for w in wires]
        lines += base_cones.lines + patched_cones.lines
        lines.append("    assign ok = %s;" % ok)
        lines.append("endmodule")
        return "\n".join(lines)

    def equal_nets(self, first, second, polarity=1):
        """Two base nets have the same function (or the opposite one)."""
        def body(base_cones, patched_cones):
            a, b = base_cones.build(first), base_cones.build(second)
            return "~(%s ^ %s%s)" % (a, "" if polarity else "~", b)
        self.checks.append(body)
        return len(self.checks) - 1

    def register(self, register, expression_of):
        """The patched register's data, where its clock is enabled, equals an
        expression that expression_of builds over base cones (a function of
        Cones for the base and the patched netlist)."""
        def body(base_cones, patched_cones):
            cell, pins = self.patched.netlist.instances[register]
            data = patched_cones.build(pins["D"])
            enable = patched_cones.enable(pins["CLK"])
            implementation = expression_of(base_cones, patched_cones)
            return "~(%s & (%s ^ %s))" % (enable, data, implementation)
        self.checks.append(body)
        return len(self.checks) - 1

    def equal_across(self, patched_net, base_net, polarity=1):
        """A net of the patched netlist has the function of a base net (or
        the opposite one)."""
        def body(base_cones, patched_cones):
            a, b = patched_cones.build(patched_net), base_cones.build(base_net)
            return "~(%s ^ %s%s)" % (a, "" if polarity else "~", b)
        self.checks.append(body)
        return len(self.checks) - 1

    def run(self, work):
        """Proves every miter, each in a file of its own; returns a list of
        True (proved) or False (a counterexample exists)."""
        if not self.checks:
            return []
        os.makedirs(work, exist_ok=True)
        for index, body in enumerate(self.checks):
            path = os.path.join(work, "miter_%d.v" % index)
            with open(path, "w") as out:
                out.write(self._module(index, body) + "\n")
        prover = os.environ.get("ECO_PROVER", "")
        results = self._run_hook(prover, work) if prover else self._run_yosys(work)
        self.checks = []
        self.sources = []
        return results

    def _run_hook(self, prover, work):
        """The equivalence tool's hook proves the miters and writes
        verdicts.json: for each miter, proved or not, and a witness."""
        verdicts_path = os.path.join(work, "verdicts.json")
        if os.path.exists(verdicts_path):
            os.remove(verdicts_path)
        run = subprocess.run(prover.split() + [work, str(len(self.checks))],
                             capture_output=True, text=True)
        open(os.path.join(work, "miters.log"), "w").write(run.stdout + run.stderr)
        if run.returncode != 0:
            raise RuntimeError("the prover failed on the miters: " + (run.stdout + run.stderr)[-600:])
        verdicts = json.load(open(verdicts_path))
        if len(verdicts) != len(self.checks):
            raise RuntimeError("the prover gave %d verdicts for %d miters" % (len(verdicts), len(self.checks)))
        results = []
        self.counterexamples = []
        for index, verdict in enumerate(verdicts):
            results.append(bool(verdict["proved"]))
            found = None
            if not verdict["proved"]:
                found = {self.sources[index][name]: value
                         for name, value in verdict["witness"].items() if name in self.sources[index]}
            self.counterexamples.append(found)
        return results

    def _run_yosys(self, work):
        script = []
        for index in range(len(self.checks)):
            path = os.path.join(work, "miter_%d.v" % index)
            trace = os.path.join(work, "counterexample_%d.json" % index)
            if os.path.exists(trace):
                os.remove(trace)
            script += ["read_verilog %s" % path,
                       "sat -prove ok 1 -dump_json %s miter_%d" % (trace, index), "design -reset"]
        script_path = os.path.join(work, "miters.ys")
        open(script_path, "w").write("\n".join(script) + "\n")
        run = subprocess.run(["yosys", "-q", "-s", script_path, "-l", os.path.join(work, "miters.log")],
                             capture_output=True, text=True,
                             env=dict(os.environ, TMPDIR=tempfile.gettempdir()))
        text = open(os.path.join(work, "miters.log")).read()
        if run.returncode != 0:
            raise RuntimeError("yosys failed on the miters: " + (run.stdout + run.stderr)[-600:])
        verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS!|model found: FAIL!)", text)
        if len(verdicts) != len(self.checks):
            raise RuntimeError("yosys gave %d verdicts for %d miters" % (len(verdicts), len(self.checks)))
        results = [verdict.startswith("no model") for verdict in verdicts]
        # A failed proof leaves its counterexample: the value of each source
        # (register by name, input:PORT, free:INSTANCE/PIN) as 0 or 1.
        self.counterexamples = []
        for index, proved in enumerate(results):
            found = None
            trace = os.path.join(work, "counterexample_%d.json" % index)
            if not proved:
                if not os.path.exists(trace):
                    raise RuntimeError("no counterexample written for miter %d" % index)
                found = {}
                for signal in json.load(open(trace)).get("signal", []):
                    name = signal.get("name", "").lstrip("\\")
                    if name in self.sources[index] and signal.get("wave", "")[:1] in "01":
                        found[self.sources[index][name]] = int(signal["wave"][0])
            self.counterexamples.append(found)
        return results
