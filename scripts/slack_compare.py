#!/usr/bin/env python3
# ============================================================
# slack_compare.py  Flow against sign-off setup slack by endpoint
# ============================================================
import argparse
import math
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"slack_compare: FAILED, {message}")


def flow_slacks(path):
    slacks = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["endpoint", "setup_ps"]:
        fail(f"{path} has no header 'endpoint setup_ps'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number} is not 'endpoint<TAB>slack'")
        slacks[fields[0]] = float(fields[1])
    return slacks


def signoff_slacks(folder):
    """Worst setup slack by endpoint over every mode and corner, in ps."""
    tables = sorted(Path(folder).glob("*/*/sta.tsv"))
    if not tables:
        fail(f"no sta.tsv under {folder}/MODE/CORNER")
    slacks = {}
    for table in tables:
        read = 0
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                fail(f"{table}: slack line with {len(fields)} fields")
            endpoint = fields[5]
            value = 1000.0 * float(fields[4])
            slacks[endpoint] = min(value, slacks.get(endpoint, math.inf))
            read += 1
        if not read:
            fail(f"{table} holds no setup slack")
    return slacks, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="endpoint table of flow/endpoint_slacks.tcl")
    parser.add_argument("signoff", help="sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--window", type=float, default=math.inf,
                        help="only endpoints whose sign-off slack is under this many ps decide the margin")
    parser.add_argument("--least-matched", type=float, default=0.98)
    parser.add_argument("--margin", type=float, help="the ECO's setup margin, which must cover the optimism")
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    signoff, tables = signoff_slacks(args.signoff)
    # Sign-off names a flop's data pin as INSTANCE/D; the flow as well
    common = sorted(set(flow) & set(signoff))
    share = len(common) / max(1, len(signoff))
    if share < args.least_matched:
        fail(f"only {len(common)} of {len(signoff)} sign-off endpoints found in the flow's table")

    differences = [(flow[name] - signoff[name], name) for name in common]
    near = [(difference, name) for difference, name in differences if signoff[name] < args.window]
    if not near:
        fail(f"no endpoint under {args.window} ps of sign-off slack")
    gates = [(difference, name) for difference, name in differences if name.endswith("/ENA")]
    optimism = max(near)
    mean = sum(difference for difference, _ in differences) / len(differences)

    print(f"tables       {len(tables)} ({', '.join(str(t.parent.relative_to(args.signoff)) for t in tables)})")
    print(f"endpoints    {len(common)} matched of {len(signoff)} in sign-off, {len(flow)} in the flow")
    print(f"mean         flow minus sign-off {mean:+.1f} ps")
    print(f"judged       {len(near)} endpoints under {args.window:g} ps of sign-off slack")
    print(f"optimism     flow up to {optimism[0]:+.1f} ps above sign-off, at {optimism[1]}")
    if gates:
        worst_gate = max(gates)
        print(f"gates        {len(gates)} clock gate enables, flow up to {worst_gate[0]:+.1f} ps above sign-off, at {worst_gate[1]}")
    else:
        print("gates        no clock gate enable among the endpoints")
    print("largest optimism:")
    for difference, name in sorted(near, reverse=True)[:10]:
        print(f"  {difference:+7.1f} ps  flow {flow[name]:8.1f}  sign-off {signoff[name]:8.1f}  {name}")
    needed = math.ceil(max(0.0, optimism[0]))
    print(f"figure margin_ps {needed:d}")
    if args.margin is not None and needed > args.margin:
        fail(f"the flow reads up to {needed} ps above sign-off, over the ECO's margin of {args.margin:g} ps")
    if args.margin is not None:
        print(f"slack_compare: PASS, the ECO's margin of {args.margin:g} ps covers {needed} ps")


if __name__ == "__main__":
    main()
