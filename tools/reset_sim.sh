#!/usr/bin/env bash
# ============================================================
# reset_sim.sh  Four-state reset simulation in poppy
# ============================================================
set -euo pipefail

# The design root holds design.json and the RTL that it lists; the fault
# run points it at a damaged copy.
root=${1:-.}
work=${2:-build/reset_sim}
seed=${RESET_SIM_SEED:-1}
threads=${RESET_SIM_THREADS:-4}
limit=${RESET_SIM_TIMEOUT:-600}
bench=(tests/reset/reset_x_gate_probe.sv tests/reset/reset_x_bank_probe.sv tests/reset/reset_x.sv)
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "reset_sim: FAIL, $*"
    exit 1
}

command -v poppy > /dev/null || fail "poppy is not installed"
[[ -f $root/design.json ]] || fail "no design.json in $root"
for file in "${bench[@]}"; do
    [[ -f $file ]] || fail "no testbench file $file"
done
[[ -f $cell_model ]] || fail "no clock gate model $cell_model"

mkdir -p "$work"
rm -f "$work/files.f" "$work/sim.log"

# ------------------------------------------------------------
# File list
# ------------------------------------------------------------
# The clock gate wrapper instantiates the kit's ICG cell, so the kit's
# sequential models are read as a library, without their timing checks.
python3 - "$root" > "$work/files.f" <<'PYTHON' || fail "cannot read the file list of $root/design.json"
import json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))
for name in design["files"] + ["rtl/fakeram_256x64_model.v"]:
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
PYTHON
printf -- '-v %s\n' "$cell_model" >> "$work/files.f"
printf -- '%s\n' "${bench[@]}" >> "$work/files.f"

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------
echo "reset_sim: $root, seed $seed, log $work/sim.log"
status=0
timeout "$limit" poppy sim -f "$work/files.f" --top tb --seed "$seed" --threads "$threads" --timescale 1ns/1ps \
    -nospecify > "$work/sim.log" 2>&1 || status=$?

grep -E '^reset_x: ' "$work/sim.log" || true
grep -E 'unknown after reset|wrong value after reset' "$work/sim.log" | head -n 20 || true

if [[ $status -eq 124 ]]; then
    fail "the simulation did not finish in $limit s"
elif [[ $status -ne 0 ]]; then
    tail -n 20 "$work/sim.log"
    fail "the simulator exited with $status"
elif ! grep -q '^reset_x: PASS' "$work/sim.log"; then
    tail -n 20 "$work/sim.log"
    fail "the testbench did not report a pass"
fi
echo "reset_sim: PASS"
