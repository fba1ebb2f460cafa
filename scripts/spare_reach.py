#!/usr/bin/env python3
# ============================================================
# spare_reach.py  Reach of the spare cell modules in a DEF
# ============================================================
import argparse
import math
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Taps, fill, end caps and ties need no spare nearby
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE TIEHIGH", "CORE TIELOW")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")

ROTATED = {"W", "E", "FW", "FE"}


class BadInput(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lef(paths):
    """Class, width and height in um of every macro."""
    macros = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise BadInput(f"cannot read LEF {path}: {error.strerror}")
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not kind or not size:
                raise BadInput(f"macro {name} in {path} has no CLASS or SIZE")
            macros[name] = (" ".join(kind.group(1).split()), float(size.group(1)), float(size.group(2)))
    return macros


def read_components(path):
    """Name, master and lower left in um of every placed component."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise BadInput(f"cannot read DEF {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    start = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS\b", text, re.M)
    if not units or not start or not end or end.start() < start.end():
        raise BadInput(f"{path} has no UNITS or no whole COMPONENTS section")
    scale = float(units.group(1))
    statements = [s.strip() for s in text[start.end():end.start()].split(";") if s.strip()]
    if len(statements) != int(start.group(1)):
        raise BadInput(f"{path} declares {start.group(1)} components and holds {len(statements)}")

    components = []
    pattern = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
    place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in statements:
        match = pattern.match(statement)
        if not match:
            raise BadInput(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        location = place.search(rest)
        if not location:
            raise BadInput(f"component {name} is not placed")
        x, y, orient = location.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    return components


def read_settings(path):
    """Prefix, reach limit and a module's cells {type: (master, count)} from the flow's settings."""
    script = (f"if {{[catch {{source {{{path}}}}} message]}} {{ puts stderr $message; exit 1 }}\n"
              "puts [list prefix $spare_prefix 0]\n"
              "puts [list limit $spare_reach_um 0]\n"
              "foreach {type master count tie} $spare_mix { puts [list $type $master $count] }\n"
              "puts [list tielow $spare_tie_low 1]\n"
              "puts [list tiehigh $spare_tie_high 1]\n")
    try:
        run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise BadInput(f"cannot read settings {path}: {error}")
    if run.returncode != 0:
        raise BadInput(f"cannot read settings {path}: {run.stderr.strip()}")
    settings = {"mix": {}}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[2].isdigit():
            raise BadInput(f"unparsed setting '{line}' from {path}")
        if fields[0] in ("prefix", "limit"):
            settings[fields[0]] = fields[1]
        else:
            settings["mix"][fields[0]] = (fields[1], int(fields[2]))
    if "prefix" not in settings or "limit" not in settings or not settings["mix"]:
        raise BadInput(f"{path} has no spare_prefix, spare_reach_um or spare_mix")
    return settings


def main():
    parser = argparse.ArgumentParser(description="Largest distance from a standard cell to its nearest spare module")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--settings", required=True, help="the flow's settings, for the spare mix and prefix")
    parser.add_argument("--prefix", help="instance prefix of the spares, if not the settings'")
    parser.add_argument("--limit", type=float, help="largest allowed distance in um, if not the settings'")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        macros = read_lef(args.lef)
        components = read_components(args.def_file)
    except BadInput as error:
        fail(str(error))
    mix = settings["mix"]
    prefix = args.prefix or settings["prefix"]
    limit = args.limit if args.limit is not None else float(settings["limit"])

    # Modules
    spare_name = re.compile(rf"^{re.escape(prefix)}_(.+)_([a-z]+)(\d+)$")
    members = defaultdict(list)
    cells = []
    faults = []
    for name, master, x, y, orient in components:
        if master not in macros:
            fail(f"master {master} of {name} is in no LEF given")
        kind, width, height = macros[master]
        if orient in ROTATED:
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        match = spare_name.match(name)
        if match:
            module, kind_name = match.group(1), match.group(2)
            if kind_name not in mix:
                faults.append(f"spare {name} is of no type of the mix")
            elif master != mix[kind_name][0]:
                faults.append(f"spare {name} is {master}, not {mix[kind_name][0]}")
            members[module].append((kind_name, master, centre))
        elif kind == "BLOCK" or kind.startswith(PHYSICAL_CLASSES) or PHYSICAL_NAMES.match(master):
            continue
        else:
            cells.append((name, centre))

    if not members:
        fail(f"no spare cell named {prefix}_* in {args.def_file}")
    if not cells:
        fail(f"no standard cell in {args.def_file}")

    table = []
    for module in sorted(members, key=lambda m: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", m)]):
        spares = members[module]
        counts = Counter(kind_name for kind_name, _, _ in spares)
        missing = [kind_name for kind_name in mix if counts[kind_name] == 0]
        short = [f"{kind_name} {counts[kind_name]}/{count}" for kind_name, (_, count) in mix.items()
                 if 0 < counts[kind_name] < count]
        if missing:
            faults.append(f"module {module} has no {', '.join(missing)}")
        x = sum(centre[0] for _, _, centre in spares) / len(spares)
        y = sum(centre[1] for _, _, centre in spares) / len(spares)
        table.append((module, x, y, len(spares), ", ".join(short + [f"no {m}" for m in missing])))

    # Reach
    reach, farthest, nearest_module = -1.0, None, None
    for name, (x, y) in cells:
        distance, module = min((math.hypot(x - mx, y - my), module) for module, mx, my, _, _ in table)
        if distance > reach:
            reach, farthest, nearest_module = distance, (name, x, y), module

    # Report
    spare_total = sum(len(spares) for spares in members.values())
    placed = len(cells) + spare_total
    print(f"def       {args.def_file}")
    print(f"spares    {spare_total} cells in {len(members)} modules, {100.0 * spare_total / placed:.2f}% "
          f"of {placed} logic and spare cells")
    print()
    print(f"{'type':<8} {'master':<24} {'cells':>6}")
    by_type = Counter((kind_name, master) for spares in members.values() for kind_name, master, _ in spares)
    for (kind_name, master), count in sorted(by_type.items()):
        print(f"{kind_name:<8} {master:<24} {count:>6}")
    print()
    print(f"{'module':<14} {'x_um':>8} {'y_um':>8} {'cells':>6}  short")
    for module, x, y, count, short in table:
        print(f"{module:<14} {x:8.2f} {y:8.2f} {count:6d}  {short}")
    print()
    name, x, y = farthest
    print(f"reach     {reach:.2f} um from {name} at ({x:.2f}, {y:.2f}) to module {nearest_module} "
          f"(limit {limit:.1f} um)")

    if reach > limit:
        faults.append(f"reach {reach:.2f} um is over the limit of {limit:.1f} um at {name}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
