#!/usr/bin/env python3
# ============================================================
# scan_cells.py  Threshold variants mapped onto the kit's RVT models
# ============================================================
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
MASTER = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
VARIANT = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+", help="the kit's RVT cell models")
    args = parser.parse_args()

    ports = {}
    for path in args.models:
        for name, header, body in MODULE.findall(open(path).read()):
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name] = [(port.strip(), directions.get(port.strip(), "input"))
                           for port in header.split(",") if port.strip()]

    masters = set(MASTER.findall(open(args.netlist).read())) - {"module"}
    missing = []
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for master in sorted(masters):
            match = VARIANT.match(master)
            if master in ports or not match:
                continue
            model = match.group(1) + "R"
            if model not in ports:
                missing.append(master)
                continue
            names = [port for port, _ in ports[model]]
            header = f" ({', '.join(names)})" if names else ""
            out.write(f"\nmodule {master}{header};\n")
            for port, direction in ports[model]:
                out.write(f"    {direction} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in names)
            out.write(f"    {model} base ({connections});\n")
            out.write("endmodule\n")
    if missing:
        sys.exit("no RVT model for " + ", ".join(missing))


if __name__ == "__main__":
    main()
