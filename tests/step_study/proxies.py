#!/usr/bin/env python3
# ============================================================
# proxies.py  Cheaper residual-against-input tests over the measurement window, for every run
# ============================================================
import pathlib
import pickle
import re

here = pathlib.Path(__file__).resolve().parents[2] / "build/step_study"
runs = pickle.load(open(here / "runs.pkl", "rb"))
rows = []
for key, r in sorted(runs.items()):
    periods = r["periods"]
    first = periods - 500
    l1_in = l1_out = 0
    above = count = 0
    peak_in = peak_out = 0
    sat_out = 0
    for line in (here / "bench" / f"{r['name']}.trace").read_text().splitlines():
        f = line.split()
        if f[0] != "P":
            continue
        n = int(f[1])
        if not (first <= n < periods) or f[5] != "1" or f[11] != "1":
            continue
        ri, rq, oi, oq = int(f[6]), int(f[7]), int(f[12]), int(f[13])
        a = abs(ri) + abs(rq)
        b = abs(oi) + abs(oq)
        l1_in += a
        l1_out += b
        above += b > a
        count += 1
        sat_out += oi in (32767, -32768) or oq in (32767, -32768)
    rows.append((key, r["diverged"], l1_out > l1_in, above > count // 2, sat_out))
pickle.dump(rows, open(here / "proxies.pkl", "wb"))
for name, index in (("L1 sum", 2), ("majority of samples", 3)):
    wrong = [row[0] for row in rows if row[1] != row[index]]
    print(name, "disagrees with the power test in", len(wrong), "runs", wrong[:10])
print("diverged runs with rx_out saturated in the window:", sum(1 for row in rows if row[1] and row[4]), "of", sum(1 for row in rows if row[1]))
print("converged runs with rx_out saturated in the window:", sum(1 for row in rows if not row[1] and row[4]))
