#!/usr/bin/env python3
# ============================================================
# spare_faults.py  Damaged DEFs that the spare reach check must fail
# ============================================================
"""Usage: spare_faults.py OUT_DIR DEF CHECK_ARGUMENTS...

Runs scripts/spare_reach.py on the DEF as given, which must pass, and then
once for each damaged copy written into OUT_DIR, which must fail with the
expected message.
"""

import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "spare_reach.py"
PREFIX = "spare"


def components(text):
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    assert start and end, "no COMPONENTS section"
    return start, end


def spare_modules(text):
    """Location of each module's first cell, by module name."""
    start, end = components(text)
    modules = defaultdict(list)
    pattern = re.compile(rf"^\s*- ({PREFIX}_(\S+)_[a-z]+\d+) \S+ .*?\( (-?\d+) (-?\d+) \)", re.M)
    for match in pattern.finditer(text, start.end(), end.start()):
        modules[match.group(2)].append((match.group(1), int(match.group(3)), int(match.group(4))))
    assert modules, "no spare modules in the DEF"
    return modules


def remove_components(text, names):
    """Drops the named components and their pins on nets."""
    start, end = components(text)
    section = text[start.end():end.start()]
    kept, count = [], 0
    for statement in re.split(r"(?<=;)\n", section):
        match = re.match(r"\s*- (\S+) ", statement)
        if match and match.group(1) in names:
            count += 1
            continue
        kept.append(statement)
    assert count == len(names), f"found {count} of {len(names)} components"
    total = int(start.group(1)) - count
    text = text[:start.start()] + f"COMPONENTS {total} ;" + "\n".join(kept) + text[end.start():]
    pins = re.compile(r"\( (" + "|".join(re.escape(name) for name in names) + r") \S+ \)")
    return pins.sub("", text)


def drop_corner_module(text):
    """The module nearest the core's south-west corner, which no other reaches."""
    modules = spare_modules(text)
    corner = min(modules, key=lambda module: min(x + y for _, x, y in modules[module]))
    return remove_components(text, {name for name, _, _ in modules[corner]})


def drop_flops(text):
    modules = spare_modules(text)
    module = sorted(modules)[0]
    return remove_components(text, {name for name, _, _ in modules[module] if re.search(r"_flop\d+$", name)})


def swap_flavour(text):
    damaged, count = re.subn(rf"^(\s*- {PREFIX}_\S+_nand0 NAND2x1_ASAP7_75t_)R ", r"\1L ", text, count=1, flags=re.M)
    assert count == 1, "no spare NAND2 to swap"
    return damaged


def rename_spares(text):
    damaged, count = re.subn(rf"^(\s*- ){PREFIX}_", r"\1unused_", text, flags=re.M)
    assert count, "no spare to rename"
    return damaged


def cut_off(text):
    start, end = components(text)
    return text[:(start.end() + end.start()) // 2]


CASES = [
    ("corner_module", drop_corner_module, r"FAIL reach .* over the limit"),
    ("missing_flops", drop_flops, r"FAIL module \S+ has no flop"),
    ("swapped_flavour", swap_flavour, r"FAIL spare \S+ is NAND2x1_ASAP7_75t_L, not"),
    ("no_spares", rename_spares, r"FAIL no spare cell named"),
    ("cut_off", cut_off, r"FAIL \S+ has no UNITS or no whole COMPONENTS"),
]


def run_check(def_file, arguments):
    run = subprocess.run([sys.executable, str(CHECK), str(def_file), *arguments], capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out_dir = Path(sys.argv[1])
    def_file = Path(sys.argv[2])
    arguments = sys.argv[3:]
    out_dir.mkdir(parents=True, exist_ok=True)

    failures = 0
    status, output = run_check(def_file, arguments)
    if status != 0:
        print(output)
        print(f"FAIL the check fails on the DEF as given, {def_file}")
        sys.exit(1)
    print(f"as given          passes")

    text = def_file.read_text()
    for name, damage, expected in CASES:
        damaged = out_dir / f"{name}.def"
        damaged.write_text(damage(text))
        status, output = run_check(damaged, arguments)
        lines = [line for line in output.splitlines() if line.startswith("FAIL")]
        if status == 1 and re.search(expected, output):
            print(f"{name:<17} fails as it must: {lines[0]}")
        else:
            failures += 1
            print(f"{name:<17} FAIL: exit {status}, no line matching '{expected}'")
            print(output)
        damaged.unlink()

    print(f"{len(CASES) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
