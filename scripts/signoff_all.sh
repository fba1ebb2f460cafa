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
skipped=()

# SIGNOFF_CONFIGS names the configurations whose sign-off runs; every
# build step and own check runs whatever it holds.
configs=${SIGNOFF_CONFIGS:-salema_pimc_clamp salema_pimc_clamp_vt}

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

# A sign-off that SIGNOFF_CONFIGS leaves out is listed as not run.
signoff_step() {
    local name=$1
    local config=$2
    if [[ " $configs " == *" $config "* ]]; then
        step "$name" signoff run "signoff/$config.toml" -j "${SIGNOFF_CORES:-4}" ${SIGNOFF_FLAGS:-}
    else
        echo "---- $name"
        echo "NOT RUN $name: $config is not in SIGNOFF_CONFIGS"
        skipped+=("$name")
    fi
}

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------
# The block is laid out from the patched copy that holds the NLMS_SAT and
# clamp patches; run gives every target of the block that run's folders
# and sources.
files=$(python3 -c 'import json; print(" ".join(json.load(open("eco/clamp/design.json"))["files"]))') || exit 1
block=build/salema_pimc_clamp
run=(BUILD=$block "RTL_FILES=$files" VT_KEEP= THREADS="$threads")
faults=$block/reports/faults

if ! step layout make run-gds THREADS="$threads"; then
    echo "signoff: no layout, so nothing else runs"
    exit 1
fi

# ------------------------------------------------------------
# Own checks
# ------------------------------------------------------------
step routed-check make check-routed "${run[@]}"
must_fail routed-check-faults "^FAIL setup func_ss" make check-routed "${run[@]}" \
    CHECK_CASE=tests/cases/routed_faults.tcl REPORTS=$faults
step floorplan-check make check-floorplan "${run[@]}"
must_fail floorplan-check-faults "^FAIL " make check-floorplan "${run[@]}" CHECK_CASE=tests/cases/floorplan_faults.tcl \
    REPORTS=$faults
must_fail floorplan-check-outline "^FAIL outline of RTL freeze" make check-floorplan "${run[@]}" \
    CHECK_CASE=tests/cases/outline_fault.tcl REPORTS=$faults
step spare-reach make spare-reach "${run[@]}"
step spare-reach-faults make spare-reach-fault "${run[@]}"
step target-check make check-targets "${run[@]}"
must_fail target-check-faults "^FAIL placed standard cells" make check-targets "${run[@]}" \
    CHECK_CASE=tests/cases/target_faults.tcl REPORTS=$faults
step scan-shift make scan-sim "${run[@]}"
must_fail scan-shift-faults "scan shift FAIL" make scan-sim-fault "${run[@]}"
must_fail scan-shift-bank-faults "^bank [0-9].* FAIL" make scan-sim-fault "${run[@]}" SCAN_FAULT=bank_enable
must_fail scan-shift-gate-faults "scan shift FAIL" make scan-sim-fault "${run[@]}" SCAN_FAULT=gate_enable
step reset-simulation make clamp-reset-sim
step reset-simulation-faults make reset-sim-fault
step freeze-proof make freeze-proof
must_fail freeze-proof-fault "case slot_past_end failed as expected" make freeze-proof-fault
step mutant-proofs make mutant-proof
must_fail mutant-proof-faults "prove: [0-9]* of [0-9]* proved" python3 tests/mutants/prove.py cancel_pair_q \
    --work build/mutant_proof_case --patch cancel_pair_q=tests/cases/mutant_faults/cancel_pair_q.patch

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------
signoff_step signoff salema_pimc_clamp

# The Vt ECO's setup margin rests on the flow's timer reading no more than
# that margin above sign-off's near the limit, so it needs that sign-off.
if [[ " $configs " == *" salema_pimc_clamp "* ]]; then
    step slack-compare make slack-compare "${run[@]}" SLACK_SIGNOFF=build/signoff/salema_pimc_clamp/timing
    must_fail slack-compare-faults "slack_compare: FAILED" make slack-compare "${run[@]}" \
        SLACK_TABLE=tests/cases/slack_table_fault.tsv SLACK_SIGNOFF=build/signoff/salema_pimc_clamp/timing REPORTS=$faults
else
    echo "NOT RUN slack-compare: it reads the sign-off of salema_pimc_clamp"
    skipped+=(slack-compare slack-compare-faults)
fi

# ------------------------------------------------------------
# Vt-recovery ECO and hand-off views
# ------------------------------------------------------------
eco=${block}_vt/results/6_final
if step eco make run-eco THREADS="$threads"; then
    step eco-floorplan-check make check-floorplan "${run[@]}" CHECK_DB=$eco.odb REPORTS=${block}_vt/reports/floorplan
    step eco-target-check make check-targets "${run[@]}" TARGETS_DEF=$eco.def REPORTS=${block}_vt/reports/targets
    step eco-scan-shift make scan-sim "${run[@]}" NETLIST=$eco.v
    step views make views
    step views-check make check-views
    step views-check-faults make check-views-fault
    signoff_step signoff-eco salema_pimc_clamp_vt
fi

echo "signoff: $passed passed, $failed failed${failures:+ (${failures[*]})}, ${#skipped[@]} not run${skipped:+ (${skipped[*]})}"
[ "$failed" -eq 0 ]
