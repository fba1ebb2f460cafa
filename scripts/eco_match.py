#!/usr/bin/env python3
# ============================================================
# eco_match.py  Functional patch of a netlist against a resynthesis
# ============================================================
"""Compares the registers of a base netlist with those of the resynthesized
patched RTL, and cuts the cone of every new or changed register where its
nets already exist in the base. The part left over is the patch's logic,
which is written as a small Verilog module over base nets."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402
import eco_prove  # noqa: E402


def liberty_paths(lib_dir, corner="SS"):
    import glob
    paths = []
    for vt in ("RVT", "LVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            paths += sorted(glob.glob(os.path.join(
                lib_dir, "asap7sc7p5t_%s_%s_%s_nldm_2[12]*.lib.gz" % (group, vt, corner))))
        paths.append(os.path.join(lib_dir, "asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (vt, corner)))
    missing = [p for p in paths if not os.path.exists(p)]
    if missing or not paths:
        raise SystemExit("eco_match: FAIL missing Liberty: %s" % missing)
    return paths


# Nets of equal signature that are offered to the proofs, for each tap
PROVED_ALTERNATIVES = 40
# Rounds of counterexamples for a register whose forms fail their proofs;
# from the third on, early nets of the resynthesis may stand in a form
ROUNDS = 16
EARLY_LEVELS = 9


def read_def_places(path):
    """Places in um of the components of a DEF, by instance name."""
    text = open(path).read()
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not section or not units:
        sys.exit("eco_match: FAIL no COMPONENTS or UNITS in %s" % path)
    scale = int(units.group(1))
    places = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return places


def popcount(value):
    return bin(value).count("1")


def verilog_expression(function, pins):
    python = netlist_sim.compile_function(function)
    for pin, net in sorted(pins.items(), key=lambda item: -len(item[0])):
        python = python.replace("v[%r]" % pin, net)
    return python.replace("-1", "1'b1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="netlist of the database to patch")
    parser.add_argument("patched", help="netlist synthesized from the patched RTL")
    parser.add_argument("--out", required=True, help="folder for the patch")
    parser.add_argument("--lib-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--width", type=int, default=32768)
    parser.add_argument("--ignore-prefix", default="spare_",
                        help="base instances that the comparison leaves out")
    parser.add_argument("--def", dest="def_path",
                        help="DEF of the base, whose placement keeps taps within a target's unit")
    parser.add_argument("--local-margin", type=float, default=10.0,
                        help="um around a unit's cells within which its taps are sought first")
    parser.add_argument("--balance", type=int, default=64,
                        help="least ones or zeros that a net's signature needs to be a cut point")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    library = netlist_sim.read_liberty(liberty_paths(args.lib_dir))
    held = {"scan_en": 0}
    base = netlist_sim.Simulation(netlist_sim.Netlist(args.base), library, args.width, held=held)
    patched = netlist_sim.Simulation(netlist_sim.Netlist(args.patched), library, args.width, held=held)
    mask = base.mask

    # Registers
    base_registers = {n for n in base.registers if not n.startswith(args.ignore_prefix)}
    patched_registers = set(patched.registers)
    removed = sorted(base_registers - patched_registers)
    added = sorted(patched_registers - base_registers)
    changed = []
    enable_changed = []
    for name in sorted(base_registers & patched_registers):
        if base.next_state(name) != patched.next_state(name):
            changed.append(name)
            base_pins = base.netlist.instances[name][1]
            patched_pins = patched.netlist.instances[name][1]
            if base.clock_enable(base_pins["CLK"]) != patched.clock_enable(patched_pins["CLK"]):
                enable_changed.append(name)
    failures = []
    if removed:
        failures.append("registers of the base missing from the patched netlist: %s" % removed[:10])
    if enable_changed:
        failures.append("registers whose clock enable changed: %s" % enable_changed)
    for name in added:
        pins = patched.netlist.instances[name][1]
        if patched.clock_enable(pins["CLK"]) != mask:
            failures.append("new register %s is behind a clock gate" % name)

    # Base nets by signature
    index = {}
    for net, value in base.values.items():
        if net.startswith("1'b") or value in (0, mask):
            continue
        driver = base.driver.get(net)
        if driver is None and net not in base.netlist.inputs:
            continue
        if driver is not None and driver[0].startswith(args.ignore_prefix):
            continue
        index.setdefault(value, []).append(net)
    register_output = {}
    for name in base.registers:
        for pin in ("QN", "Q"):
            if pin in base.netlist.instances[name][1]:
                register_output[name] = (base.netlist.instances[name][1][pin], pin)

    def base_match(value):
        for polarity, key in ((1, value), (0, ~value & mask)):
            nets = index.get(key)
            if nets:
                # register outputs and ports first, then the shortest name
                nets = sorted(nets, key=lambda n: (base.driver.get(n, ("", ""))[1] not in ("QN", "Q"),
                                                   len(n), n))
                return polarity, nets
        return None

    # A register is first written as a few taps combined by AND and OR (a
    # changed one with its old data net among them, which keeps its old
    # logic in place). The taps may only read
    # sources that the register reads, and the result must hold on a second
    # set of states as well.
    source_index = {}
    base_support = base.supports(source_index)
    patched_support = patched.supports(source_index)
    for name in added:
        base_support["new:" + name] = 1 << source_index.setdefault(name, len(source_index))
    candidates = [(net, value) for value, nets in index.items() for net in nets]
    candidates += [("new:" + name, patched.registers[name]) for name in added]

    space = {"mask": mask, "picks": 3}

    def find_leaf(on, care, scope):
        for net, value in scope:
            if (value ^ on) & care == 0:
                return ("leaf", net, 1)
            if (~value ^ on) & care & space["mask"] == 0:
                return ("leaf", net, 0)
        return None

    def cover(on, care, kind, scope):
        picks = space["picks"]
        off = ~on & care & space["mask"] if kind == "and" else on & care
        chosen, combined = [], space["mask"] if kind == "and" else 0
        while off and len(chosen) < picks:
            best, best_gain = None, 0
            for net, value in scope:
                for polarity, signal in ((1, value), (0, ~value & space["mask"])):
                    if kind == "and":
                        if on & ~signal & care:
                            continue
                        gain = (off & ~signal).bit_count()
                    else:
                        if signal & ~on & care:
                            continue
                        gain = (off & signal).bit_count()
                    if gain > best_gain:
                        best, best_gain = (net, polarity, signal), gain
            if best is None:
                break
            net, polarity, signal = best
            chosen.append(("leaf", net, polarity))
            if kind == "and":
                off &= signal
                combined &= signal
            else:
                off &= ~signal
                combined |= signal
        return chosen, combined, off

    def size(expression):
        if expression[0] in ("leaf", "const"):
            return 0
        return len(expression[1]) - 1 + sum(size(e) for e in expression[1])

    def decompose(on, care, depth, scope):
        on &= care
        if on == 0:
            return ("const", 0)
        if on == care:
            return ("const", 1)
        leaf = find_leaf(on, care, scope)
        if leaf or depth == 0:
            return leaf
        best = None
        for kind in ("and", "or"):
            chosen, combined, left = cover(on, care, kind, scope)
            if not chosen:
                continue
            if left:
                rest_care = care & combined if kind == "and" else care & ~combined & space["mask"]
                rest = decompose(on, rest_care, depth - 1, scope)
                if rest is None:
                    continue
                chosen = chosen + [rest]
            expression = (kind, chosen)
            if best is None or size(expression) < size(best):
                best = expression
        return best

    def evaluate(expression, lookup, full):
        if expression[0] == "const":
            return full if expression[1] else 0
        if expression[0] == "leaf":
            value = lookup(expression[1])
            return value if expression[2] else ~value & full
        result = full if expression[0] == "and" else 0
        for part in expression[1]:
            value = evaluate(part, lookup, full)
            result = result & value if expression[0] == "and" else result | value
        return result

    # Random states of further seeds: a decomposition found on one set of
    # states must hold on the next set, which it has not seen.
    checks = {}

    def state_set(seed):
        if seed not in checks:
            checks[seed] = (netlist_sim.Simulation(base.netlist, library, 8192, seed=seed, held=held),
                            netlist_sim.Simulation(patched.netlist, library, 8192, seed=seed, held=held))
        return checks[seed]

    def signature(net, seed):
        check_base_set, check_patched_set = state_set(seed)
        if net.startswith("new:"):
            return check_patched_set.registers[net[4:]]
        if net.startswith("cut:"):
            return check_patched_set.values.get(net[4:], 0)
        return check_base_set.values[net]

    def holds(expression, name, seed):
        check_base_set, check_patched_set = state_set(seed)
        full = (1 << 8192) - 1
        check_pins = check_patched_set.netlist.instances[name][1]
        check_on = check_patched_set.values.get(check_pins["D"], 0)
        check_care = check_patched_set.clock_enable(check_pins["CLK"])
        found = evaluate(expression, lambda net: signature(net, seed), full)
        return found & check_care == check_on & check_care

    def candidate_forms(name, scope, on, care):
        """AND/OR forms found on one set of states and holding on the next,
        then on sets joined, up to three; each is proved afterwards."""
        forms = []
        space["mask"] = mask
        expression = decompose(on, care, 3, scope)
        if expression is not None and size(expression) <= 6 and holds(expression, name, 2):
            forms.append(expression)
        joined_scope, joined_on, joined_care, shift = scope, on, care, args.width
        for seed in (2, 3, 4):
            seed_base, seed_patched = state_set(seed)
            seed_pins = seed_patched.netlist.instances[name][1]
            joined_scope = [(net, value | (signature(net, seed) << shift)) for net, value in joined_scope]
            joined_on |= seed_patched.values.get(seed_pins["D"], 0) << shift
            joined_care |= seed_patched.clock_enable(seed_pins["CLK"]) << shift
            shift += 8192
            space["mask"] = (1 << shift) - 1
            expression = decompose(joined_on, joined_care, 3, joined_scope)
            space["mask"] = mask
            if (expression is not None and size(expression) <= 6 and expression not in forms
                    and holds(expression, name, seed + 1)):
                forms.append(expression)
        return forms

    def form_verilog(expression, base_cones, patched_cones):
        if expression[0] == "const":
            return "1'b%d" % expression[1]
        if expression[0] == "leaf":
            net, polarity = expression[1], expression[2]
            if net.startswith("new:"):
                register = net[4:]
                pins = patched.netlist.instances[register][1]
                signal = patched_cones.build(pins.get("QN", pins.get("Q")))
                signal = "~" + signal if "QN" in pins else signal
            elif net.startswith("cut:"):
                signal = patched_cones.build(net[4:])
            else:
                signal = base_cones.build(net)
            return signal if polarity else "~" + signal
        joiner = " & " if expression[0] == "and" else " | "
        return "(" + joiner.join(form_verilog(e, base_cones, patched_cones) for e in expression[1]) + ")"

    def form_cuts(expression):
        if expression[0] == "leaf":
            return {expression[1][4:]} if expression[1].startswith("cut:") else set()
        if expression[0] == "const":
            return set()
        return set().union(*(form_cuts(e) for e in expression[1]))

    # Early nets of the patched cone (at most EARLY_LEVELS gates from a
    # register or port) may stand in a form too: the patch then builds them
    # from the resynthesis, cut where base nets have their function. A late
    # net, at the end of an adder, would put that adder's logic into spares.
    levels = {}
    for instance in patched.order:
        if instance.startswith("assign:"):
            continue
        cell, pins = patched.netlist.instances[instance]
        outputs = library[cell]["outputs"]
        level = 1 + max([levels.get(n, 0) for q, n in pins.items() if q not in outputs] or [0])
        for q in outputs:
            if q in pins:
                levels[pins[q]] = level

    def early_cone_nets(name):
        pins = patched.netlist.instances[name][1]
        found = []
        for instance in patched.data_cone(pins["D"]):
            cell, cell_pins = patched.netlist.instances[instance]
            for q in library[cell]["outputs"]:
                net = cell_pins.get(q)
                if net and net != pins["D"] and levels.get(net, 99) <= EARLY_LEVELS:
                    value = patched.values.get(net, 0)
                    if value not in (0, mask):
                        found.append(("cut:" + net, value))
                        base_support["cut:" + net] = patched_support.get(net, 0)
        return found

    # With the base's placement, taps are first sought among the nets driven
    # within the target's unit (its cells' extent and a margin), so that no
    # patch wire crosses the block; the whole block is the fallback.
    # A unit's extent is the middle 90% of its cells in x and in y, since
    # a few of its cells sit far out, beside the ports or other units.
    places = read_def_places(args.def_path) if args.def_path else {}
    unit_points = {}
    for instance, (x, y) in places.items():
        if "." in instance:
            unit_points.setdefault(instance.rsplit(".", 1)[0], []).append((x, y))
    unit_boxes = {}
    for unit, points in unit_points.items():
        xs, ys = sorted(p[0] for p in points), sorted(p[1] for p in points)
        low, high = len(points) // 20, len(points) - 1 - len(points) // 20
        unit_boxes[unit] = [xs[low], ys[low], xs[high], ys[high]]

    def local(net, box):
        if net.startswith("new:"):
            return True
        driver = base.driver.get(net)
        if driver is None or driver[0] not in places:
            return False
        x, y = places[driver[0]]
        return (box[0] - args.local_margin <= x <= box[2] + args.local_margin
                and box[1] - args.local_margin <= y <= box[3] + args.local_margin)

    prover = eco_prove.Prover(base, patched, held)
    pending_forms = {}
    settings = {}
    decomposed = {}
    for name in changed + added:
        pins = patched.netlist.instances[name][1]
        allowed = patched_support.get(pins["D"], 0)
        if name in changed:
            allowed |= base_support.get(base.netlist.instances[name][1]["D"], 0)
        for added_name in added:
            allowed |= 1 << source_index[added_name]
        scope = [(net, value) for net, value in candidates if base_support.get(net, -1) & ~allowed == 0]
        scope.sort(key=lambda item: (base_support[item[0]].bit_count(), len(item[0])))
        on, care = patched.values.get(pins["D"], 0), patched.clock_enable(pins["CLK"])
        box = unit_boxes.get(netlist_sim.register_base(name).rsplit(".", 1)[0]) if "." in name else None
        forms = candidate_forms(name, [item for item in scope if local(item[0], box)], on, care) if box else []
        forms += [f for f in candidate_forms(name, scope, on, care) if f not in forms]
        proofs = [prover.register(name, lambda b, p, f=form: form_verilog(f, b, p)) for form in forms]
        pending_forms[name] = list(zip(proofs, forms))
        settings[name] = (scope, on, care)

    # Each register takes the first of its forms that is proved. Where none
    # is, the counterexamples of the failed proofs join the states, and the
    # form is sought again, for up to eight rounds.
    verdicts = prover.run(os.path.join(args.out, "proofs", "forms"))
    counterexamples = prover.counterexamples
    tried = {name: len(entries) for name, entries in pending_forms.items()}
    extra = []
    for round_number in range(ROUNDS):
        failed = []
        for name, entries in pending_forms.items():
            if name in decomposed:
                continue
            for proof, form in entries:
                if verdicts[proof]:
                    decomposed[name] = form
                    break
            else:
                failed.append(name)
                extra += [counterexamples[proof] for proof, form in entries if counterexamples[proof]]
        if not failed or not extra:
            break
        width = max(64, len(extra))
        states = {}
        for key in sorted({key for example in extra for key in example}):
            states[key] = sum(extra[i % len(extra)].get(key, 0) << i for i in range(width))
        example_base = netlist_sim.Simulation(base.netlist, library, width, seed=100 + round_number,
                                              held=held, states=states)
        example_patched = netlist_sim.Simulation(patched.netlist, library, width, seed=100 + round_number,
                                                 held=held, states=states)
        pending_forms = {}
        for name in failed:
            scope, on, care = settings[name]
            if round_number >= 2:
                scope = scope + [item for item in early_cone_nets(name) if item[0] not in {n for n, _ in scope}]
            pins = example_patched.netlist.instances[name][1]

            def example_value(net):
                if net.startswith("new:"):
                    return example_patched.registers[net[4:]]
                if net.startswith("cut:"):
                    return example_patched.values.get(net[4:], 0)
                return example_base.values[net]
            shift = args.width
            joined_scope = [(net, value | (example_value(net) << shift)) for net, value in scope]
            joined_on = on | (example_patched.values.get(pins["D"], 0) << shift)
            joined_care = care | (example_patched.clock_enable(pins["CLK"]) << shift)
            # later rounds allow larger forms
            space["mask"] = (1 << (shift + width)) - 1
            space["picks"] = 3 if round_number < 3 else 4
            form = decompose(joined_on, joined_care, 3 if round_number < 3 else 4, joined_scope)
            space["mask"], space["picks"] = mask, 3
            if form is None or size(form) > (8 if round_number < 3 else 12):
                continue
            pending_forms[name] = [(prover.register(name, lambda b, p, f=form: form_verilog(f, b, p)), form)]
            tried[name] += 1
        if not pending_forms:
            break
        verdicts = prover.run(os.path.join(args.out, "proofs", "round_%d" % round_number))
        counterexamples = prover.counterexamples
    for name in tried:
        print("eco_match: %-52s %2d forms tried, %s" % (name, tried[name],
              "one proved" if name in decomposed else "none proved, cut"))

    # Cones of the new and changed registers, cut where a net of the base
    # has the same function
    # Cones of the new and changed registers (or the early nets that their
    # forms take from the resynthesis), cut where a net of the base has the
    # same function. Each cut point is proved; one that is not is built
    # from the resynthesis instead, and the cut is made again.
    def build_cut(no_cut):
        leaves, gates, targets = {}, {}, []
        for name in added + changed:
            cell, pins = patched.netlist.instances[name]
            targets.append({"register": name, "kind": "new" if name in added else "changed",
                            "data": pins["D"]})
            if name in decomposed:
                targets[-1]["expression"] = decomposed[name]
                stack = sorted(form_cuts(decomposed[name]))
            else:
                stack = [pins["D"]]
            while stack:
                net = stack.pop()
                if net in leaves or net in gates:
                    continue
                if net in ("1'b0", "1'b1"):
                    leaves[net] = {"kind": "constant", "value": int(net[-1])}
                    continue
                driver = patched.driver.get(net)
                if driver is not None and driver[0] in patched.registers:
                    register = driver[0]
                    if register in base.registers:
                        base_net, base_pin = register_output[register]
                        leaves[net] = {"kind": "register", "register": register, "nets": [base_net],
                                       "polarity": 1 if base_pin == driver[1] else 0}
                    else:
                        # a new register's own output; its spare flop gives QN
                        leaves[net] = {"kind": "new_register", "register": register,
                                       "polarity": 1 if driver[1] == "QN" else 0}
                    continue
                if driver is None:
                    if net in base.netlist.inputs:
                        leaves[net] = {"kind": "port", "nets": [net], "polarity": 1}
                    else:
                        failures.append("undriven net %s in the cone of %s" % (net, name))
                    continue
                value = patched.values[net]
                if net not in no_cut and min(value.bit_count(), args.width - value.bit_count()) >= args.balance:
                    match = base_match(value)
                    if match:
                        leaves[net] = {"kind": "net", "nets": match[1][:400], "polarity": match[0]}
                        continue
                if driver[0].startswith("assign:"):
                    failures.append("assign in the cone of %s" % name)
                    continue
                gate_cell, gate_pins = patched.netlist.instances[driver[0]]
                if patched.is_sequential(gate_cell):
                    failures.append("%s (%s) in the cone of %s" % (driver[0], gate_cell, name))
                    continue
                outputs = library[gate_cell]["outputs"]
                gates[net] = {"cell": gate_cell, "function": outputs[driver[1]],
                              "inputs": {p: n for p, n in gate_pins.items() if p not in outputs}}
                stack.extend(gates[net]["inputs"].values())
                if len(gates) > 400:
                    failures.append("the patch exceeds 400 gates")
                    stack = []
        return leaves, gates, targets

    # Patch logic as Verilog. Inputs are nets of the base (b_) and the QN
    # outputs of the new registers' flops (qn_); d_ outputs feed their D pins.
    def sanitize(text):
        return "".join(c if c.isalnum() else "_" for c in text)

    inputs = {}

    def base_port(net, alternatives=None, register=False):
        entry = inputs.setdefault("b_" + sanitize(net), {"net": net, "alternatives": [net],
                                                          "is_register": register})
        for other in alternatives or []:
            if other not in entry["alternatives"]:
                entry["alternatives"].append(other)
        return "b_" + sanitize(net)

    def new_port(register):
        name = "qn_" + sanitize(netlist_sim.register_base(register))
        inputs[name] = {"register": register}
        return name

    def inner(net):
        return "n_" + sanitize(net)

    def output_port(register):
        return "d_" + sanitize(netlist_sim.register_base(register))

    no_cut = set()
    for attempt in range(12):
        leaves, gates, targets = build_cut(no_cut)
        cut_checks = []
        for net, leaf in sorted(leaves.items()):
            if leaf["kind"] != "net":
                continue
            for base_net in leaf["nets"][:PROVED_ALTERNATIVES]:
                cut_checks.append((net, base_net, prover.equal_across(net, base_net, leaf["polarity"])))
        verdicts = prover.run(os.path.join(args.out, "proofs", "cuts_%d" % attempt))
        proved_nets = {}
        for net, base_net, proof in cut_checks:
            if verdicts[proof]:
                proved_nets.setdefault(net, []).append(base_net)
        unproved = {net for net, leaf in leaves.items() if leaf["kind"] == "net" and net not in proved_nets}
        if not unproved:
            break
        no_cut |= unproved
    for net, leaf in sorted(leaves.items()):
        if leaf["kind"] == "net":
            leaf["nets"] = proved_nets.get(net, [])
            if not leaf["nets"]:
                failures.append("cut point %s has no base net of proved function" % net)
                leaf["nets"] = ["1'b0"]

    body = []
    for net, leaf in sorted(leaves.items()):
        kind = leaf["kind"]
        if kind == "constant":
            text = "1'b%d" % leaf["value"]
        elif kind == "new_register":
            text = ("" if leaf["polarity"] else "~") + new_port(leaf["register"])
        else:
            text = ("" if leaf["polarity"] else "~") + base_port(
                leaf["nets"][0], leaf["nets"], leaf["kind"] == "register")
        body.append("    assign %s = %s;" % (inner(net), text))
    for net, gate in sorted(gates.items()):
        pins = {p: inner(n) for p, n in gate["inputs"].items()}
        body.append("    assign %s = %s;" % (inner(net), verilog_expression(gate["function"], pins)))

    def verilog(expression):
        if expression[0] == "const":
            return "1'b%d" % expression[1]
        if expression[0] == "leaf":
            net = expression[1]
            if net.startswith("new:"):
                # the state is the complement of the flop's QN
                return ("~" if expression[2] else "") + new_port(net[4:])
            if net.startswith("cut:"):
                return ("" if expression[2] else "~") + inner(net[4:])
            return ("" if expression[2] else "~") + base_port(net, index.get(base.values[net], [net])[:400])
        joiner = " & " if expression[0] == "and" else " | "
        return "(" + joiner.join(verilog(e) for e in expression[1]) + ")"

    for target in targets:
        line = verilog(target["expression"]) if "expression" in target else inner(target["data"])
        body.append("    assign %s = %s;" % (output_port(target["register"]), line))
    for target in targets:
        target["output"] = output_port(target["register"])
        target.pop("expression", None)

    lines = ["module eco_logic ("]
    ports = sorted(inputs) + [t["output"] for t in targets]
    lines.append("    " + ",\n    ".join(ports))
    lines.append(");")
    lines += ["    input %s;" % name for name in sorted(inputs)]
    lines += ["    output %s;" % t["output"] for t in targets]
    lines += ["    wire %s;" % inner(net) for net in sorted(set(leaves) | set(gates))]
    lines += body
    lines.append("endmodule")
    open(os.path.join(args.out, "eco_logic.v"), "w").write("\n".join(lines) + "\n")
    # The equal nets offered for each tap of an AND/OR form are proved equal
    # to the tap; the rest are dropped.
    alternative_checks = []
    cut_nets = {net for nets in proved_nets.values() for net in nets}
    for port, info in sorted(inputs.items()):
        if "net" not in info or info.get("is_register") or info["net"] in cut_nets:
            continue
        for other in info["alternatives"][:PROVED_ALTERNATIVES]:
            if other != info["net"]:
                alternative_checks.append((port, other, prover.equal_nets(info["net"], other)))
    verdicts = prover.run(os.path.join(args.out, "proofs", "alternatives"))
    kept = {}
    for port, other, proof in alternative_checks:
        if verdicts[proof]:
            kept.setdefault(port, []).append(other)
    for port, info in inputs.items():
        if "net" in info and not info.get("is_register") and info["net"] not in cut_nets:
            info["alternatives"] = [info["net"]] + kept.get(port, [])
    candidates = sorted({net for info in inputs.values() for net in info.get("alternatives", [])})
    open(os.path.join(args.out, "eco_candidates.txt"), "w").write("\n".join(candidates) + "\n")

    report = {"base": args.base, "patched": args.patched, "width": args.width,
              "registers": {"base": len(base_registers), "patched": len(patched_registers),
                            "added": added, "removed": removed, "changed": changed},
              "targets": targets, "inputs": inputs,
              "gates": len(gates), "gate_cells": sorted(g["cell"] for g in gates.values()),
              "failures": failures}
    json.dump(report, open(os.path.join(args.out, "eco_match.json"), "w"), indent=1)

    print("eco_match: registers base %d, patched %d, added %d, changed %d, removed %d"
          % (len(base_registers), len(patched_registers), len(added), len(changed), len(removed)))
    for name in added:
        print("  added   %s" % name)
    for name in changed:
        print("  changed %s" % name)
    print("eco_match: %d cut points, %d gates of the resynthesis left to build" % (len(leaves), len(gates)))
    for net, leaf in sorted(leaves.items()):
        print("  cut %-44s %-12s %s%s" % (inner(net)[:44], leaf["kind"],
                                          "" if leaf.get("polarity", 1) else "~",
                                          leaf.get("nets", [leaf.get("register", leaf.get("value"))])[0]))
    for failure in failures:
        print("eco_match: FAIL %s" % failure)
    if failures:
        return 1
    print("eco_match: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
