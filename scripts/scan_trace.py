#!/usr/bin/env python3
# ============================================================
# scan_trace.py  Scan chains traced through a gate netlist
# ============================================================
import argparse
import re
import sys

FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def plain(name):
    return name.replace("\\", "").strip()


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.aliases = {}
        for match in INSTANCE.finditer(text):
            master, name, connections = match.groups()
            if master in KEYWORDS:
                continue
            name = name.strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
            self.cells[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = (name, pin)
        for target, source in ASSIGN.findall(text):
            self.aliases[target.strip()] = source.strip()

    def kind(self, name):
        master = self.cells[name]
        for kind, pattern in (("flop", FLOP), ("latch", LATCH), ("buffer", BUFFER),
                              ("inverter", INVERTER), ("gate", CLOCK_GATE)):
            if pattern.match(master):
                return kind
        return "other"

    def flops(self):
        return [name for name in self.cells if self.kind(name) == "flop"]

    def source(self, net, gates=False):
        """Follow a net back through buffers and inverters, and through clock
        gates if asked. Give the port or cell it ends at, and its inversion."""
        inverts = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                return net, inverts
            name = self.drivers[net][0]
            kind = self.kind(name)
            if kind == "inverter":
                inverts ^= 1
            if kind in ("buffer", "inverter"):
                net = self.pins[name]["A"]
            elif kind == "gate" and gates:
                net = self.pins[name]["CLK"]
            else:
                return name, inverts
        return "loop", inverts


# ------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------
def trace_chain(netlist, chain):
    """Walk from scan_out back to scan_in. Stages are listed from scan_in."""
    target = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    stages = []
    inverts = 0
    seen = set()

    def result(broken):
        return {"stages": stages[::-1], "inverts": inverts, "broken": broken}

    while net != target:
        where = plain(stages[-1][1]) if stages else f"scan_out[{chain}]"
        if net in seen:
            return result(f"loop at net {plain(net)}")
        seen.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if not net:
            return result(f"the scan input of {where} is open")
        if re.match(r"^\d*'[bBhHdD]", net):
            return result(f"the scan input of {where} is tied to {net}")
        if re.match(r"^scan_in\[\d+\]$", net):
            return result(f"it starts at {net}")
        if net not in netlist.drivers:
            return result(f"net {plain(net)} has no driver")
        name = netlist.drivers[net][0]
        kind = netlist.kind(name)
        if kind == "flop":
            stages.append(("flop", name))
            inverts ^= 1
            net = netlist.pins[name].get("SI", "")
        elif kind == "latch":
            stages.append(("latch", name))
            net = netlist.pins[name].get("D", "")
        elif kind in ("buffer", "inverter"):
            inverts ^= kind == "inverter"
            net = netlist.pins[name].get("A", "")
        else:
            return result(f"net {plain(net)} is driven by {netlist.cells[name]} {plain(name)}")
    return result(None)


def read_record(path):
    record = {}
    for line in open(path):
        match = re.match(r"^(\d+)\s+(\d+)\s+(\d+)\s+\S+\s+(\S+)\s*/\s*(\S+)", line)
        if match:
            chain, flops, lockups, first, last = match.groups()
            record[int(chain)] = {"flops": int(flops), "lockups": int(lockups),
                                  "first": plain(first), "last": plain(last)}
    return record


def check(netlist, chain_count, record):
    chains = []
    findings = []
    clock_of = {}
    for name in netlist.flops():
        clock, clock_inverts = netlist.source(netlist.pins[name].get("CLK", ""), gates=True)
        clock_of[name] = clock if clock in ("clk", "pclk") and not clock_inverts else None
        if clock_of[name] is None:
            findings.append(f"flop {plain(name)} is clocked from {plain(clock)}{' inverted' if clock_inverts else ''}")
        enable, enable_inverts = netlist.source(netlist.pins[name].get("SE", ""))
        if enable != "scan_en" or enable_inverts:
            findings.append(f"flop {plain(name)} takes SE from {plain(enable)}{' inverted' if enable_inverts else ''}")

    owner = {}
    for chain in range(chain_count):
        trace = trace_chain(netlist, chain)
        flops = [name for kind, name in trace["stages"] if kind == "flop"]
        if trace["broken"]:
            findings.append(f"chain {chain} does not reach scan_in[{chain}]: {trace['broken']}")
        for name in flops:
            if name in owner:
                findings.append(f"flop {plain(name)} is on chains {owner[name]} and {chain}")
            owner[name] = chain

        # Lockup latches between clocks
        lockups = 0
        previous = None
        between = []
        for kind, name in trace["stages"]:
            if kind == "latch":
                between.append(name)
                continue
            if previous is not None and clock_of.get(previous) != clock_of.get(name):
                if len(between) != 1:
                    findings.append(f"chain {chain} passes from {clock_of.get(previous)} to "
                                    f"{clock_of.get(name)} at {plain(name)} through {len(between)} lockup latches")
            for latch in between:
                lockups += 1
                root, inverts = netlist.source(netlist.pins[latch].get("CLK", ""), gates=True)
                if previous is None or root != clock_of.get(previous) or inverts:
                    findings.append(f"lockup latch {plain(latch)} is clocked from {plain(root)}, "
                                    f"not from the launching flop's clock")
            between = []
            previous = name

        entry = {"chain": chain, "flops": flops, "length": len(flops), "lockups": lockups,
                 "inverts": trace["inverts"], "broken": trace["broken"]}
        expected = record.get(chain)
        if record and expected is None:
            findings.append(f"chain {chain} is not in the chain record")
        if expected:
            if expected["flops"] != len(flops):
                findings.append(f"chain {chain} holds {len(flops)} flops, the record {expected['flops']}")
            if expected["lockups"] != lockups:
                findings.append(f"chain {chain} holds {lockups} lockup latches, the record {expected['lockups']}")
            if flops and (plain(flops[0]) != expected["first"] or plain(flops[-1]) != expected["last"]):
                findings.append(f"chain {chain} runs from {plain(flops[0])} to {plain(flops[-1])}, "
                                f"the record from {expected['first']} to {expected['last']}")
        chains.append(entry)

    unchained = [name for name in netlist.flops() if name not in owner]
    if unchained:
        findings.append(f"{len(unchained)} scan flops are on no chain, first {plain(unchained[0])}")
    return chains, findings


# ------------------------------------------------------------
# Banks
# ------------------------------------------------------------
BANK_PINS = ("ce_in", "we_in")


def find_banks(netlist, master, count):
    """Every instance of the bank macro, in name order, with the nets on
    its enable pins."""
    banks = []
    findings = []
    for name in sorted((name for name, cell in netlist.cells.items() if cell == master), key=plain):
        nets = {pin: netlist.pins[name].get(pin, "") for pin in BANK_PINS}
        for pin, net in nets.items():
            if not net:
                findings.append(f"bank {plain(name)} has no net on {pin}")
        banks.append({"name": name, "nets": nets})
    if len(banks) != count:
        findings.append(f"{len(banks)} instances of {master} found, {count} expected")
    return banks, findings


def reference(name, pin):
    """Hierarchical path from the testbench to a pin inside the macro model."""
    return f"dut.{name} .{pin}" if name.startswith("\\") else f"dut.{name}.{pin}"


# ------------------------------------------------------------
# Outputs
# ------------------------------------------------------------
def expectations(chains, record):
    """The recorded length is expected where a record is given. The
    inversion is the traced one, or one per flop for a broken chain."""
    lengths = []
    inverts = []
    for entry in chains:
        length = record[entry["chain"]]["flops"] if entry["chain"] in record else entry["length"]
        lengths.append(length)
        inverts.append(entry["inverts"] if not entry["broken"] else length % 2)
    return lengths, inverts


def write_include(path, lengths, inverts, banks):
    with open(path, "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {len(lengths)};\n")
        out.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{" + ", ".join(map(str, inverts)) + "};\n")
        out.write(f"localparam int CHAIN_LONGEST = {max(lengths)};\n")

        # The probes read the pins inside each macro, so an open pin shows
        # as unknown rather than taking the value of some other net.
        out.write(f"localparam int BANK_COUNT = {len(banks)};\n")
        out.write("localparam string BANK_NAME [BANK_COUNT] = '{"
                  + ", ".join(f'"{plain(bank["name"])}"' for bank in banks) + "};\n")
        out.write("wire [BANK_COUNT-1:0] bank_ce;\n")
        out.write("wire [BANK_COUNT-1:0] bank_we;\n")
        for index, bank in enumerate(banks):
            out.write(f"assign bank_ce[{index}] = {reference(bank['name'], 'ce_in')};\n")
            out.write(f"assign bank_we[{index}] = {reference(bank['name'], 'we_in')};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--bank-cell", default="fakeram_256x64")
    parser.add_argument("--record", help="chain report of the stitch stage")
    parser.add_argument("--include", help="SystemVerilog include with the expected chains and bank probes")
    parser.add_argument("--report", help="trace report")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    record = read_record(args.record) if args.record else {}
    if args.record and not record:
        sys.exit(f"no chains in {args.record}")
    chains, findings = check(netlist, args.chains, record)
    banks, bank_findings = find_banks(netlist, args.bank_cell, args.banks)
    findings += bank_findings
    lengths, inverts = expectations(chains, record)
    if args.include:
        write_include(args.include, lengths, inverts, banks)

    lines = [f"{'chain':<6} {'traced':>7} {'recorded':>9} {'lockups':>8} {'inverts':>8}  status"]
    for entry in chains:
        recorded = record.get(entry["chain"], {}).get("flops", "-")
        status = "broken" if entry["broken"] else "traced"
        lines.append(f"{entry['chain']:<6} {entry['length']:>7} {recorded:>9} {entry['lockups']:>8} "
                     f"{entry['inverts']:>8}  {status}")
    lines.append(f"scan flops in netlist {len(netlist.flops())}, on chains {sum(e['length'] for e in chains)}")
    lines.append("")
    lines.append(f"{'bank':<34} {'ce_in':<20} we_in")
    for bank in banks:
        lines.append(f"{plain(bank['name']):<34} {plain(bank['nets']['ce_in']) or '-':<20} "
                     f"{plain(bank['nets']['we_in']) or '-'}")
    lines += [f"FAIL {finding}" for finding in findings[:50]]
    if len(findings) > 50:
        lines.append(f"FAIL and {len(findings) - 50} more findings")
    lines.append("trace " + ("FAIL" if findings else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    sys.stdout.write(text)
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
