#!/usr/bin/env python3
# ============================================================
# view_faults.py  Damaged hand-off views that the check must fail
# ============================================================
"""Usage: view_faults.py OUT_DIR CHECK_ARGUMENTS...

Runs scripts/check_views.py on the views as given, which must pass, and
then once for each damaged copy written into OUT_DIR, which must fail with
the expected message.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "check_views.py"


def drop_pin(text, name):
    pattern = re.compile(rf"^\s*PIN {re.escape(name)}\s*$.*?^\s*END {re.escape(name)}\s*$\n", re.M | re.S)
    damaged, count = pattern.subn("", text, count=1)
    assert count == 1, f"no pin {name} in the LEF"
    return damaged


def resize(text):
    damaged, count = re.subn(r"^(\s*SIZE\s+)(\S+)(\s+BY)", lambda m: f"{m.group(1)}{float(m.group(2)) + 0.054:g}{m.group(3)}",
                             text, count=1, flags=re.M)
    assert count == 1, "no SIZE in the LEF"
    return damaged


def shift_arc(text, pin, timing_type, delta):
    """Adds delta to every value of one arc of one pin."""
    start = text.index(f'pin("{pin}")')
    arc = re.compile(rf"timing_type : {timing_type};.*?(?=\n\s*timing\(\)|\n    \}})", re.S)
    match = arc.search(text, start)
    assert match, f"no {timing_type} arc on {pin}"
    body = re.sub(r'values\((.*?)\);',
                  lambda m: "values(" + re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                               lambda v: f"{float(v.group(0)) + delta:.2f}", m.group(1)) + ");",
                  match.group(0), flags=re.S)
    return text[:match.start()] + body + text[match.end():]


def raise_budget(text, group, delay):
    pattern = rf"(set_input_delay\s+\S+\s+-max\s+)\S+(\s+\${group}\b)"
    damaged, count = re.subn(pattern, rf"\g<1>{delay}\g<2>", text)
    assert count == 1, f"no -max input delay on ${group}"
    return damaged


def copy_period(source, text, clock):
    """The least period of one clock, taken from another model."""
    pattern = re.compile(rf'pin\("{clock}"\).*?timing_type : minimum_period;.*?values\("([^"]*)"\)', re.S)
    value = pattern.search(source).group(1)
    match = pattern.search(text)
    assert match, f"no least period on {clock}"
    return text[:match.start(1)] + value + text[match.end(1):]


def drop_liberty_pin(text, pin):
    start = text.index(f'    pin("{pin}")')
    end = text.index("\n    }\n", start) + len("\n    }\n")
    return text[:start] + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    corners = {name: (lib, timing) for name, lib, timing in args.corner}
    lef = Path(args.lef).read_text()
    sdc = Path(args.sdc).read_text()
    libs = {name: Path(lib).read_text() for name, (lib, _) in corners.items()}

    def arguments(lef_path=args.lef, sdc_path=args.sdc, replace=None):
        replace = replace or {}
        words = ["--def", args.def_file, "--lef", lef_path, "--sdc", sdc_path]
        for name, (lib, timing) in corners.items():
            lib, timing = replace.get(name, (lib, timing))
            words += ["--corner", name, lib, timing]
        return words

    def write(name, text):
        path = out / name
        path.write_text(text)
        return str(path)

    ss_lib, ss_timing = corners["ss"]
    ff_lib, ff_timing = corners["ff"]
    cases = [
        ("LEF without pin tx_i[0]", "pin tx_i[0] is in the DEF but not in the LEF",
         arguments(lef_path=write("drop_pin.lef", drop_pin(lef, "tx_i[0]")))),
        ("LEF one site wider", "LEF size differs",
         arguments(lef_path=write("resize.lef", resize(lef)))),
        ("SS setup arc of tx_i[3] 600 ps longer", "tx_inputs setup margin",
         arguments(replace={"ss": (write("setup.lib", shift_arc(libs["ss"], "tx_i[3]", "setup_rising", 600.0)), ss_timing)})),
        ("FF hold arc of rx_in_q[5] 300 ps longer", "rx_inputs hold margin",
         arguments(replace={"ff": (write("hold.lib", shift_arc(libs["ff"], "rx_in_q[5]", "hold_rising", 300.0)), ff_timing)})),
        ("SS clock-to-output of rx_out_i[2] 600 ps longer", "rx_outputs setup margin",
         arguments(replace={"ss": (write("output.lib", shift_arc(libs["ss"], "rx_out_i[2]", "rising_edge", 600.0)), ss_timing)})),
        ("SS model in place of the FF one", "lies outside the model's tree",
         arguments(replace={"ff": (ss_lib, ff_timing)})),
        ("FF model with the SS least period of clk, as written with both corners loaded", "least period of clk is",
         arguments(replace={"ff": (write("two_corners.lib", copy_period(libs["ss"], libs["ff"], "clk")), ff_timing)})),
        ("FF Liberty without pin irq", "pin irq of the LEF is not in the Liberty",
         arguments(replace={"ff": (write("drop_pin.lib", drop_liberty_pin(libs["ff"], "irq")), ff_timing)})),
        ("SS Liberty missing", "is missing",
         arguments(replace={"ss": (str(out / "missing.lib"), ss_timing)})),
        ("SS timing record missing", "is missing",
         arguments(replace={"ss": (ss_lib, str(out / "missing.timing"))})),
        ("SDC budget of the transmit inputs raised to 600 ps", "tx_inputs setup margin",
         arguments(sdc_path=write("budget.sdc", raise_budget(sdc, "tx_inputs", 600)))),
        ("SDC with a command the check does not read", "is not read by this check",
         arguments(sdc_path=write("multicycle.sdc", sdc + "set_multicycle_path 2 -setup -from [get_ports {tx_i[*]}]\n"))),
        ("Liberty with an unknown cell group", "is not read by this check",
         arguments(replace={"ff": (write("group.lib", libs["ff"].replace("    pin(", "    test_cell() {\n    }\n    pin(", 1)), ff_timing)})),
    ]

    failures = 0
    clean = subprocess.run([sys.executable, str(CHECK)] + arguments(), capture_output=True, text=True)
    print(f"{'PASS' if clean.returncode == 0 else 'FAIL'}  views as built pass the check")
    if clean.returncode != 0:
        failures += 1
        print(clean.stdout[-2000:])
    for title, message, words in cases:
        run = subprocess.run([sys.executable, str(CHECK)] + words, capture_output=True, text=True)
        caught = run.returncode == 1 and message in run.stdout
        print(f"{'PASS' if caught else 'FAIL'}  {title}: check {'failed' if run.returncode else 'passed'}"
              + ("" if caught else f", expected '{message}'"))
        if not caught:
            failures += 1
            print(run.stdout[-1500:])
    print(f"view_faults: {len(cases)} cases, {failures} not caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
