#!/usr/bin/env python3
# ============================================================
# rst_tables.py  reStructuredText tables of run 09 from the analysed runs
# ============================================================
import pathlib
import pickle
runs = pickle.load(open(pathlib.Path(__file__).resolve().parents[2] / "build/step_study/runs.pkl", "rb"))


def table(header, rows):
    widths = [max(len(str(x)) for x in col) for col in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    line = lambda cells: "  ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(r) for r in rows] + [rule])


def seeds_text(seeds, total):
    if not seeds:
        return "none"
    if len(seeds) == total:
        return "all"
    return ", ".join(str(s) for s in seeds)


def summary(periods, settings):
    rows = []
    for m, d in settings:
        keys = sorted(k for k in runs if k[:3] == (m, d, periods))
        rs = [runs[k] for k in keys]
        conv = [r["design_db"] for r in rs if not r["diverged"]]
        div = [r["design_db"] for r in rs if r["diverged"]]
        divseeds = [k[3] for k in keys if runs[k]["diverged"]]
        span = lambda l: (f"{min(l):.2f} to {max(l):.2f}" if min(l) != max(l) else f"{l[0]:.2f}") if l else "none"
        rows.append((f"m = {m}, DELTA = {d}", f"{keys[0][3]} to {keys[-1][3]}", len(conv),
                     f"{len(div)} ({seeds_text(divseeds, len(keys))})" if div else "0",
                     span(conv), span(div)))
    return table(("Setting", "Seeds", "Converged", "Diverged (seeds)", "Converged (dB)", "Diverged (dB)"), rows)


print(summary(4000, [(4, 1), (4, 256), (4, 4096), (4, 16384), (4, 65535),
                     (3, 1), (3, 256), (3, 4096), (3, 16384), (3, 65535)]))
print()
print(summary(16000, [(4, 1), (4, 256), (4, 4096), (3, 1), (3, 256), (3, 4096)]))
print()
cols = [(3, 1), (3, 256), (3, 4096), (3, 16384), (3, 65535), (4, 1), (4, 256), (4, 4096), (4, 16384), (4, 65535)]
rows = []
for s in range(1, 49):
    rows.append([s] + [f"{runs[(m, d, 4000, s)]['design_db']:.2f}" for m, d in cols])
print(table(["Seed"] + [f"{m} / {d}" for m, d in cols], rows))
print()
rows = []
for s in range(1, 49):
    r = runs[(3, 4096, 4000, s)]
    c = r["clips"]
    rows.append((s, f"{r['design_db']:.2f}", "yes" if r["diverged"] else "no", len(c),
                 c[0] if c else "none", c[-1] if c else "none", len(r["window_clips"]),
                 r["first_excess"], r["final_excess"] if r["diverged"] else "none"))
print(table(("Seed", "Figure (dB)", "Diverged", "Clips", "First clip", "Last clip", "In window",
             "First excess", "Divergence"), rows))
