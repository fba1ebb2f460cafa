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
# The block is laid out from the patched copy that holds the NLMS_SAT and
# clamp patches; run gives every target that run's folders and sources.
make clamp-sources > /dev/null || exit 1
files=$(python3 -c 'import json; print(" ".join(json.load(open("eco/clamp/design.json"))["files"]))') || exit 1
block=build/salema_pimc_clamp
run=(BUILD=$block "RTL_FILES=$files" VT_KEEP= THREADS="$threads" SIGNOFF_CONFIG=signoff/salema_pimc_clamp.toml)
faults=$block/reports/faults

# Placement fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
if step synthesis make synth "${run[@]}" \
    && step floorplan make floorplan "${run[@]}" \
    && step placement make place "${run[@]}"; then

    # The proof runs beside the other checks, which need little of the machine.
    mkdir -p $block/logs
    proof_log=$block/logs/equivalence.out
    make equivalence "${run[@]}" > "$proof_log" 2>&1 &
    proof=$!

    step early-signoff make early "${run[@]}"
    step floorplan-check make check-floorplan "${run[@]}"

    must_fail floorplan-check-faults "^FAIL " make check-floorplan "${run[@]}" \
        CHECK_CASE=tests/cases/floorplan_faults.tcl REPORTS=$faults
    must_fail floorplan-check-outline "^FAIL outline of RTL freeze" make check-floorplan "${run[@]}" \
        CHECK_CASE=tests/cases/outline_fault.tcl REPORTS=$faults

    # Reach of the spare cells, on the placed design
    placed=$block/results/3_3_place
    step spare-reach make spare-reach "${run[@]}" SPARE_DEF=$placed.def
    step spare-reach-faults make spare-reach-fault "${run[@]}" SPARE_DEF=$placed.def

    # Own checks of targets and of the chains on the placed design, and of
    # the reset behaviour on the RTL; each must also fail on a damaged input.
    step target-check make check-targets "${run[@]}" TARGETS_DEF=$placed.def
    must_fail target-check-faults "^FAIL placed standard cells" make check-targets "${run[@]}" TARGETS_DEF=$placed.def \
        CHECK_CASE=tests/cases/target_faults.tcl REPORTS=$faults
    step scan-shift make scan-sim "${run[@]}" NETLIST=$placed.v
    must_fail scan-shift-faults "scan shift FAIL" make scan-sim-fault "${run[@]}" NETLIST=$placed.v
    must_fail scan-shift-bank-faults "^bank [0-9].* FAIL" make scan-sim-fault "${run[@]}" NETLIST=$placed.v \
        SCAN_FAULT=bank_enable
    must_fail scan-shift-gate-faults "scan shift FAIL" make scan-sim-fault "${run[@]}" NETLIST=$placed.v \
        SCAN_FAULT=gate_enable
    step reset-simulation make clamp-reset-sim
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
