#!/usr/bin/env bash
# ============================================================
# flow.sh  Synthesis through placement, with its checks, for CI
# ============================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# ------------------------------------------------------------
# Environment
# ------------------------------------------------------------
if [ -z "${HOME:-}" ] || [ ! -w "${HOME:-/nonexistent}" ]; then
    export HOME=$(mktemp -d)
fi
export TMPDIR=/tmp

missing=()
command -v make    >/dev/null || missing+=(make)
command -v tclsh   >/dev/null || missing+=(tcl)
command -v python3 >/dev/null || missing+=(python3)
if [ ${#missing[@]} -gt 0 ]; then
    apt-get update -qq && apt-get install -y -qq "${missing[@]}" || exit 1
fi
make tools-check || exit 1
command -v signoff >/dev/null || { echo "flow: signoff is not installed"; exit 1; }

threads=${FLOW_THREADS:-4}
passed=0
failed=0
step() {
    local name=$1
    shift
    echo "---- $name"
    if "$@"; then
        echo "PASS $name"
        passed=$((passed + 1))
        return 0
    fi
    echo "FAIL $name"
    failed=$((failed + 1))
    return 1
}

# A check run on a damaged input passes only when the check fails there
# and says so with the given words; a crash or a missing tool is no catch.
must_fail() {
    local name=$1
    local says=$2
    shift 2
    echo "---- $name"
    local output
    if output=$("$@" 2>&1); then
        echo "FAIL $name: the check passed a damaged input"
        failed=$((failed + 1))
    elif ! grep -q -e "$says" <<< "$output"; then
        echo "FAIL $name: the check failed without saying '$says'"
        echo "$output" | tail -n 5
        failed=$((failed + 1))
    else
        echo "PASS $name"
        passed=$((passed + 1))
    fi
}

# ------------------------------------------------------------
# Flow
# ------------------------------------------------------------
# Placement fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
if step synthesis make synth THREADS="$threads" \
    && step floorplan make floorplan THREADS="$threads" \
    && step placement make place THREADS="$threads"; then

    # The proof runs beside the other checks, which need little of the machine.
    proof_log=build/salema_pimc/logs/equivalence.out
    make equivalence THREADS="$threads" > "$proof_log" 2>&1 &
    proof=$!

    step early-signoff make early
    step floorplan-check make check-floorplan THREADS="$threads"

    must_fail floorplan-check-faults "^FAIL " make check-floorplan CHECK_CASE=tests/cases/floorplan_faults.tcl \
        REPORTS=build/salema_pimc/reports/faults
    must_fail floorplan-check-outline "^FAIL outline of RTL freeze" make check-floorplan \
        CHECK_CASE=tests/cases/outline_fault.tcl REPORTS=build/salema_pimc/reports/faults

    # Reach of the spare cells, on the placed design
    step spare-reach make spare-reach SPARE_DEF=build/salema_pimc/results/3_3_place.def
    step spare-reach-faults make spare-reach-fault SPARE_DEF=build/salema_pimc/results/3_3_place.def

    # Own checks of targets and of the chains on the placed design, and of
    # the reset behaviour on the RTL; each must also fail on a damaged input.
    placed=build/salema_pimc/results/3_3_place
    step target-check make check-targets TARGETS_DEF=$placed.def THREADS="$threads"
    must_fail target-check-faults "^FAIL placed standard cells" make check-targets TARGETS_DEF=$placed.def \
        CHECK_CASE=tests/cases/target_faults.tcl REPORTS=build/salema_pimc/reports/faults
    step scan-shift make scan-sim NETLIST=$placed.v THREADS="$threads"
    must_fail scan-shift-faults "scan shift FAIL" make scan-sim-fault NETLIST=$placed.v THREADS="$threads"
    must_fail scan-shift-bank-faults "^bank [0-9].* FAIL" make scan-sim-fault NETLIST=$placed.v THREADS="$threads" \
        SCAN_FAULT=bank_enable
    must_fail scan-shift-gate-faults "scan shift FAIL" make scan-sim-fault NETLIST=$placed.v THREADS="$threads" \
        SCAN_FAULT=gate_enable
    step reset-simulation make reset-sim
    step reset-simulation-faults make reset-sim-fault
    step freeze-proof make freeze-proof
    must_fail freeze-proof-fault "case slot_past_end failed as expected" make freeze-proof-fault

    echo "---- equivalence"
    wait "$proof"
    proof_status=$?
    cat "$proof_log"
    if [ "$proof_status" -eq 0 ]; then
        echo "PASS equivalence"
        passed=$((passed + 1))
    else
        echo "FAIL equivalence"
        failed=$((failed + 1))
    fi
fi

echo "flow: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
