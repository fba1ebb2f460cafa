#!/usr/bin/env bash
# ============================================================
# scan_sim.sh  Scan shift simulation of a netlist with poppy
# ============================================================
set -uo pipefail

netlist=${1:-build/salema_pimc/results/6_final.v}
work=${2:-build/scan_sim/$(basename "$netlist" .v)}
record=${SCAN_RECORD:-build/salema_pimc/reports/scan_chains.rpt}
threads=${SCAN_THREADS:-4}
seed=${SCAN_SEED:-1}
lead_ps=${SCAN_LEAD_PS:-300}
time_limit=${SCAN_TIME_LIMIT:-900}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

report=$work/scan_sim.rpt
log=$work/sim.log

# A check that cannot run fails.
fail() {
    echo "scan shift FAIL: $*" | tee -a "$report"
    exit 1
}

# The work folder may hold the netlist under test, so only this script's
# own files are removed.
mkdir -p "$work"
rm -f "$work"/{scan_chains.svh,trace.rpt,trace.log,cells.v,cells.log,files.f,sim.log,scan_sim.rpt}
[[ -f $netlist ]] || fail "no netlist at $netlist"
[[ -f $record ]] || fail "no chain record at $record"
[[ -d $models ]] || fail "no cell models at $models"

# ------------------------------------------------------------
# Chain trace and cell variants
# ------------------------------------------------------------
python3 scripts/scan_trace.py "$netlist" --record "$record" \
    --include "$work/scan_chains.svh" --report "$work/trace.rpt" > "$work/trace.log" 2>&1
trace_status=$?
[[ -f $work/scan_chains.svh ]] || fail "chain trace wrote no expectations (see $work/trace.log)"

python3 scripts/scan_cells.py "$netlist" "$work/cells.v" "$models"/asap7sc7p5t_*.v "$models/empty.v" \
    > "$work/cells.log" 2>&1 || fail "cell variants: $(tail -n 1 "$work/cells.log")"

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------
{
    echo "+incdir+$work"
    ls "$models"/asap7sc7p5t_*.v
    echo "$models/empty.v"
    echo "$work/cells.v"
    echo "rtl/fakeram_256x64_model.v"
    echo "$netlist"
    echo "tests/scan/scan_flush.sv"
} > "$work/files.f"

start=$(date +%s)
timeout "$time_limit" poppy sim -f "$work/files.f" --top scan_flush --seed "$seed" \
    -nospecify --threads "$threads" --build-threads "$threads" +lead_ps="$lead_ps" > "$log" 2>&1
sim_status=$?
seconds=$(( $(date +%s) - start ))

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------
chain_count=$(sed -n 's/^localparam int CHAIN_COUNT = \([0-9]*\);/\1/p' "$work/scan_chains.svh")
bank_count=$(sed -n 's/^localparam int BANK_COUNT = \([0-9]*\);/\1/p' "$work/scan_chains.svh")
lines=$(grep -c '^SCAN chain' "$log")
bank_lines=$(grep -c '^SCAN bank' "$log")
{
    echo "netlist  $netlist"
    echo "record   $record"
    echo "seed     $seed"
    echo
    echo "Chain trace"
    cat "$work/trace.rpt"
    echo
    echo "Shift simulation ($seconds s, exit $sim_status)"
    grep '^SCAN chain' "$log" | sed 's/^SCAN //'
    echo
    echo "Bank enables during shift"
    grep '^SCAN bank' "$log" | sed 's/^SCAN //'
    grep -h 'SCAN RESULT' "$log" | sed 's/.*SCAN RESULT/result/'
} > "$report"

verdict=PASS
[[ $trace_status -eq 0 ]] || verdict=FAIL
[[ $sim_status -eq 0 ]] || verdict=FAIL
[[ $lines -eq $(( 2 * chain_count )) && $chain_count -eq 8 ]] || verdict=FAIL
[[ $bank_lines -eq ${bank_count:-0} && ${bank_count:-0} -eq 8 ]] || verdict=FAIL
grep -q '^SCAN RESULT PASS' "$log" || verdict=FAIL
grep -q ' FAIL$' "$report" && verdict=FAIL
if [[ $sim_status -eq 124 ]]; then
    echo "the simulation did not finish within $time_limit s" >> "$report"
fi
if [[ $verdict == FAIL && $lines -eq 0 ]]; then
    echo "simulator output:" >> "$report"
    tail -n 20 "$log" >> "$report"
fi
echo "scan shift $verdict" >> "$report"

cat "$report"
[[ $verdict == PASS ]]
