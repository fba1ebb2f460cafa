#!/usr/bin/env python3
# ============================================================
# scan_fault.py  Netlist copy with one scan chain fault
# ============================================================
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_trace import OUTPUT_PINS, Netlist, plain, trace_chain

FAULTS = {
    "swap": "two flops of chain 3 exchange their scan inputs, which cuts a loop out of the chain",
    "cross": "flops at the same place in chains 0 and 6 exchange their scan inputs",
    "open": "one flop of chain 5 has its scan input left open",
    "tie": "one flop of chain 7 takes its scan input from a constant",
    "lockup": "the lockup latch of chain 3 is bypassed",
    "enable": "one flop of chain 1 has its scan enable tied low",
    "bank_enable": "the chip enable of every bank is no longer held off by scan_en",
    "gate_enable": "one clock gate that synthesis inferred has its test enable tied low",
}


def connect(text, name, pin, net):
    """Reconnect one pin of one instance in the netlist text."""
    start = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"instance {plain(name)} not found")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    written = net + " " if net.startswith("\\") else net
    changed, count = re.subn(r"\.(" + pin + r")\s*\(\s*(\\\S+\s|[^()]*?)\s*\)",
                             lambda match: f".{pin}({written})", statement)
    if count != 1:
        sys.exit(f"pin {pin} of {plain(name)} not found")
    return text[:start.start()] + changed + text[end:]


def chain_flops(netlist, chain):
    trace = trace_chain(netlist, chain)
    if trace["broken"]:
        sys.exit(f"chain {chain} is already broken: {trace['broken']}")
    return trace["stages"]


def hold_off_gate(netlist, bank):
    """The gate nearest the bank's ce_in, and its input that comes from
    scan_en with the value that input has in functional mode."""
    net = netlist.pins[bank].get("ce_in", "")
    for _ in range(len(netlist.cells)):
        if net in netlist.aliases:
            net = netlist.aliases[net]
        elif net in netlist.drivers and netlist.kind(netlist.drivers[net][0]) in ("buffer", "inverter"):
            net = netlist.pins[netlist.drivers[net][0]]["A"]
        else:
            break
    if net not in netlist.drivers:
        sys.exit(f"ce_in of {plain(bank)} is driven by no gate")
    gate = netlist.drivers[net][0]
    inputs = []
    for pin, source in netlist.pins[gate].items():
        if pin in OUTPUT_PINS:
            continue
        root, inverts = netlist.source(source)
        if root == "scan_en":
            inputs.append((pin, inverts))
    if len(inputs) != 1:
        sys.exit(f"{netlist.cells[gate]} {plain(gate)} before ce_in of {plain(bank)} "
                 f"has {len(inputs)} inputs from scan_en, not one")
    return gate, inputs[0][0], inputs[0][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=sorted(FAULTS), default="swap")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    text = open(args.netlist).read()

    if args.fault == "swap":
        flops = [name for kind, name in chain_flops(netlist, 3) if kind == "flop"]
        first, second = flops[100], flops[1200]
        first_in, second_in = netlist.pins[first]["SI"], netlist.pins[second]["SI"]
        text = connect(text, first, "SI", second_in)
        text = connect(text, second, "SI", first_in)
        detail = f"{plain(first)} and {plain(second)}"
    elif args.fault == "cross":
        first = [name for kind, name in chain_flops(netlist, 0) if kind == "flop"][1000]
        second = [name for kind, name in chain_flops(netlist, 6) if kind == "flop"][1000]
        first_in, second_in = netlist.pins[first]["SI"], netlist.pins[second]["SI"]
        text = connect(text, first, "SI", second_in)
        text = connect(text, second, "SI", first_in)
        detail = f"{plain(first)} and {plain(second)}"
    elif args.fault in ("open", "tie"):
        chain, net = (5, "") if args.fault == "open" else (7, "1'b0")
        victim = [name for kind, name in chain_flops(netlist, chain) if kind == "flop"][700]
        text = connect(text, victim, "SI", net)
        detail = plain(victim)
    elif args.fault == "enable":
        victim = [name for kind, name in chain_flops(netlist, 1) if kind == "flop"][1500]
        text = connect(text, victim, "SE", "1'b0")
        detail = plain(victim)
    elif args.fault == "gate_enable":
        gates = sorted((name for name, cell in netlist.cells.items()
                        if cell.startswith("ICG") and "clockgate" in name), key=plain)
        if not gates:
            sys.exit("no clock gate of synthesis found")
        victim = gates[len(gates) // 2]
        text = connect(text, victim, "SE", "1'b0")
        detail = plain(victim)
    elif args.fault == "bank_enable":
        # Each bank has its own gate for ce & ~scan_en (an AND2 of the access
        # and the inverted scan_en tree). Its scan_en input is tied to the
        # value it has in functional mode, so the access reaches ce_in in
        # shift too, while the scan_en tree and every other load stay as
        # they are.
        banks = sorted((name for name, cell in netlist.cells.items() if cell == "fakeram_256x64"), key=plain)
        if len(banks) != 8:
            sys.exit(f"{len(banks)} bank macros found, 8 expected")
        edits = []
        for bank in banks:
            gate, pin, functional = hold_off_gate(netlist, bank)
            if (gate, pin) not in edits:
                text = connect(text, gate, pin, f"1'b{functional}")
                edits.append((gate, pin))
        detail = ", ".join(f"{plain(gate)}.{pin}" for gate, pin in edits)
    else:
        stages = chain_flops(netlist, 3)
        index = next(i for i, (kind, _) in enumerate(stages) if kind == "latch")
        latch = stages[index][1]
        after = stages[index + 1][1]
        text = connect(text, after, "SI", netlist.pins[latch]["D"])
        detail = f"{plain(latch)} before {plain(after)}"

    open(args.output, "w").write(text)
    print(f"fault {args.fault}: {FAULTS[args.fault]} ({detail})")


if __name__ == "__main__":
    main()
