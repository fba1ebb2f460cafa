#!/usr/bin/env bash
# ============================================================
# signoff_all.sh  Layout to GDS, sign-off and the own checks
# ============================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "---- $name"
    if "$@"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name"
        failed=$((failed + 1))
        failures+=("$name")
    fi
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
        failures+=("$name")
    elif ! grep -q -e "$says" <<< "$output"; then
        echo "FAIL $name: the check failed without saying '$says'"
        echo "$output" | tail -n 5
        failed=$((failed + 1))
        failures+=("$name")
    else
        echo "PASS $name"
        passed=$((passed + 1))
    fi
}

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------
if ! step layout make gds THREADS="$threads"; then
    echo "signoff: no layout, so nothing else runs"
    exit 1
fi

# ------------------------------------------------------------
# Own checks
# ------------------------------------------------------------
step floorplan-check make check-floorplan THREADS="$threads"
must_fail floorplan-check-faults "^FAIL " make check-floorplan CHECK_CASE=tests/cases/floorplan_faults.tcl \
    REPORTS=build/salema_pimc/reports/faults
must_fail floorplan-check-outline "^FAIL outline of RTL freeze" make check-floorplan \
    CHECK_CASE=tests/cases/outline_fault.tcl REPORTS=build/salema_pimc/reports/faults
step spare-reach make spare-reach
step spare-reach-faults make spare-reach-fault
step target-check make check-targets THREADS="$threads"
must_fail target-check-faults "^FAIL placed standard cells" make check-targets CHECK_CASE=tests/cases/target_faults.tcl \
    REPORTS=build/salema_pimc/reports/faults
step scan-shift make scan-sim
must_fail scan-shift-faults "scan shift FAIL" make scan-sim-fault
must_fail scan-shift-bank-faults "^bank [0-9].* FAIL" make scan-sim-fault SCAN_FAULT=bank_enable
must_fail scan-shift-gate-faults "scan shift FAIL" make scan-sim-fault SCAN_FAULT=gate_enable
step reset-simulation make reset-sim
step reset-simulation-faults make reset-sim-fault
step freeze-proof make freeze-proof
must_fail freeze-proof-fault "case slot_past_end failed as expected" make freeze-proof-fault
step mutant-proofs make mutant-proof
must_fail mutant-proof-faults "prove: [0-9]* of [0-9]* proved" python3 tests/mutants/prove.py cancel_pair_q \
    --work build/mutant_proof_case --patch cancel_pair_q=tests/cases/mutant_faults/cancel_pair_q.patch

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------
step signoff signoff run signoff/salema_pimc.toml -j "${SIGNOFF_CORES:-4}" ${SIGNOFF_FLAGS:-}

# The Vt ECO's setup margin rests on the flow's timer reading no more than
# that margin above sign-off's near the limit.
step slack-compare make slack-compare THREADS="$threads"
must_fail slack-compare-faults "slack_compare: FAILED" make slack-compare \
    SLACK_TABLE=tests/cases/slack_table_fault.tsv REPORTS=build/salema_pimc/reports/faults

# ------------------------------------------------------------
# Vt-recovery ECO and hand-off views
# ------------------------------------------------------------
# The metal-only patch's trial on the block before its Vt ECO, whose taps
# that ECO keeps, and the patch's own checks on damaged inputs
step eco-trial make eco-trial THREADS="$threads"
step eco-faults make eco-faults

eco=build/salema_pimc_vt/results/6_final
if step eco make eco; then
    step eco-floorplan-check make check-floorplan CHECK_DB=$eco.odb REPORTS=build/salema_pimc_vt/reports/floorplan
    step eco-target-check make check-targets TARGETS_DEF=$eco.def REPORTS=build/salema_pimc_vt/reports/targets
    step eco-scan-shift make scan-sim NETLIST=$eco.v THREADS="$threads"
    step signoff-eco signoff run signoff/salema_pimc_vt.toml -j "${SIGNOFF_CORES:-4}" ${SIGNOFF_FLAGS:-}
fi

# ------------------------------------------------------------
# Metal-only ECO (NLMS_SAT) and the hand-off views
# ------------------------------------------------------------
# The patch of the Vt-recovered block, its checks on the patched
# database and copy, the views from it, and its sign-off
meco=build/salema_pimc_meco/results/6_final
if step meco make meco; then
    step meco-floorplan-check make check-floorplan CHECK_DB=$meco.odb REPORTS=build/salema_pimc_meco/reports/floorplan
    step meco-target-check make check-targets TARGETS_DEF=$meco.def REPORTS=build/salema_pimc_meco/reports/targets
    step meco-scan-shift make scan-sim NETLIST=$meco.v THREADS="$threads"
    step meco-reset-simulation make eco-reset-sim
    step views make views
    step views-check make check-views
    step views-check-faults make check-views-fault
    step signoff-meco signoff run signoff/salema_pimc_meco.toml -j "${SIGNOFF_CORES:-4}" ${SIGNOFF_FLAGS:-}
fi

echo "signoff: $passed passed, $failed failed${failures:+ (${failures[*]})}"
[ "$failed" -eq 0 ]
