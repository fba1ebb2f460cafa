#!/usr/bin/env python3
# ============================================================
# analyse.py  Per-run figures of the step study from the bench logs and traces
# ============================================================
import math
import pathlib
import pickle
import re
import sys

here = pathlib.Path(__file__).resolve().parents[2] / "build/step_study"
SPAN = 100


def read_run(name, periods):
    log = (here / "bench" / f"{name}.log").read_text()
    run = {"name": name, "periods": periods}
    m = re.search(r"cancellation (-?[\d.]+) dB, model (-?[\d.]+) dB", log)
    if not m:
        sys.exit(f"{name}: no cancellation line")
    run["design_db"] = float(m.group(1))
    run["model_db"] = float(m.group(2))
    run["phase"] = int(re.search(r"receive phase (\d+)", log).group(1))
    run["others"] = [l for l in log.splitlines()
                     if l.startswith("FIRST MISMATCH") and "below 6.0 dB" not in l]
    run["pass"] = "BENCH PASS" in log
    run["rtl_clips"] = sorted(int(p) for p in re.findall(r"CLIP rtl cluster \d+ period (\d+)", log))
    run["model_clips"] = sorted(int(p) for p in re.findall(r"CLIP model period (\d+)", log))
    if not re.search(r"CLIPS model (\d+) parts in (\d+) commits", log):
        sys.exit(f"{name}: no clip summary")

    # Receive-in and residual power per period, at the ports
    power_in = [0] * periods
    power_out = [0] * periods
    for line in (here / "bench" / f"{name}.trace").read_text().splitlines():
        f = line.split()
        if f[0] != "P":
            continue
        n = int(f[1])
        if n < periods and f[5] == "1" and f[11] == "1":
            power_in[n] = int(f[6]) ** 2 + int(f[7]) ** 2
            power_out[n] = int(f[12]) ** 2 + int(f[13]) ** 2

    # Periods that end SPAN periods with more residual than receive-in power
    excess = []
    sum_in = 0
    sum_out = 0
    for n in range(periods):
        sum_in += power_in[n]
        sum_out += power_out[n]
        if n >= SPAN:
            sum_in -= power_in[n - SPAN]
            sum_out -= power_out[n - SPAN]
        excess.append(n >= SPAN - 1 and sum_out > sum_in)
    run["first_excess"] = excess.index(True) if True in excess else -1
    # start of the excess that lasts to the end of the run
    run["final_excess"] = -1
    if excess[-1]:
        n = periods - 1
        while n > 0 and excess[n - 1]:
            n -= 1
        run["final_excess"] = n
    run["excess_periods"] = sum(excess)

    run["blocks"] = []
    for b in range(0, periods, SPAN):
        i = sum(power_in[b:b + SPAN])
        o = sum(power_out[b:b + SPAN])
        run["blocks"].append(10 * math.log10(i / o) if o > 0 else 99.0)

    clips = [p for p in run["model_clips"] if p < periods]
    run["clips"] = clips
    run["window_clips"] = [p for p in clips if p >= periods - 500]
    run["diverged"] = run["design_db"] < 0.0
    return run


if __name__ == "__main__":
    runs = {}
    for log in sorted((here / "bench").glob("*.log")):
        m = re.fullmatch(r"m(\d+)_d(\d+)_s(\d+)(?:_p(\d+))?", log.stem)
        step, delta, seed = int(m.group(1)), int(m.group(2)), int(m.group(3))
        periods = int(m.group(4)) if m.group(4) else 4000
        runs[(step, delta, periods, seed)] = read_run(log.stem, periods)
    pickle.dump(runs, open(here / "runs.pkl", "wb"))
    print(len(runs), "runs read")
