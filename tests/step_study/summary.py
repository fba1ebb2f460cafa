#!/usr/bin/env python3
# ============================================================
# summary.py  Summary tables of the step study
# ============================================================
import pathlib
import pickle
runs = pickle.load(open(pathlib.Path(__file__).resolve().parents[2] / "build/step_study/runs.pkl", "rb"))
settings = sorted({k[:3] for k in runs})
print("setting            runs conv div  conv_dB_range     div_dB_range     conv_with_clip div_with_clip div_window_clip conv_window_clip other_mismatch")
for st in settings:
    rs = [runs[k] for k in runs if k[:3] == st]
    conv = [r for r in rs if not r["diverged"]]
    div = [r for r in rs if r["diverged"]]
    rng = lambda l: f"{min(r['design_db'] for r in l):6.2f}..{max(r['design_db'] for r in l):6.2f}" if l else "-"
    print(f"m{st[0]} D{st[1]:5d} P{st[2]:5d} {len(rs):4d} {len(conv):4d} {len(div):3d}  {rng(conv):16s} {rng(div):16s} "
          f"{sum(1 for r in conv if r['clips']):4d} {sum(1 for r in div if r['clips']):4d} "
          f"{sum(1 for r in div if r['window_clips']):4d} {sum(1 for r in conv if r['window_clips']):4d} "
          f"{sum(1 for r in rs if r['others'])} seeds_div={[k[3] for k in runs if k[:3]==st and runs[k]['diverged']][:12]}")
