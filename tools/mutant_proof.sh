#!/usr/bin/env bash
# ============================================================
# mutant_proof.sh  Mutated RTL against the RTL with eqcheck
# ============================================================
set -euo pipefail

patch_file=$(realpath "$1")
name=$(basename "$patch_file" .patch)
work=${2:-build/mutant_proof/$name}
mode=${3:-strict}
top=${DESIGN_TOP:-salema_pimc}
settings=${FLOW_SETTINGS:-flow/settings.tcl}
threads=${FLOW_THREADS:-4}
budget=${MUTANT_PROOF_BUDGET_S:-1800}
root=$(pwd)

# A proof that cannot be set up exits 3, so that it is never read as the
# checker's own 1 (a difference) or 2 (no answer).
fail() {
    echo "mutant_proof: FAILED $name, $*"
    exit 3
}

for tool in gatesyn eqcheck yosys; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ $mode == strict || $mode == reset ]] || fail "mode is strict or reset, not $mode"

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real work folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/mutant" "$work/golden" "$work/candidate"
work=$(realpath "$work")
cp -r rtl "$work/mutant/rtl"
patch -s -d "$work/mutant" -p1 -i "$patch_file" > "$work/patch.log" 2>&1 || fail "the patch does not apply"
diff -rq rtl "$work/mutant/rtl" > /dev/null && fail "the patch changes no RTL file"

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t libs < <(printf 'source %s\nputs [join [corner_libs SS] \\n]\n' "$settings" | tclsh)

# ------------------------------------------------------------
# References
# ------------------------------------------------------------
# In strict mode the bank model is part of the design, so a change at a
# bank's clock pin is judged by what the bank stores and reads. In reset
# mode the banks are boxes compared at their pins.
kept=()
for lib in "${libs[@]}"; do
    [[ $mode == strict && $lib == *fakeram* ]] && continue
    kept+=("$lib")
done
lib_flags=()
for lib in "${kept[@]}"; do
    lib_flags+=(--lib "$lib")
done
lib_list=$(printf "'%s', " "${kept[@]}" | sed 's/, $//')
sources=()
[[ $mode == strict ]] && sources=(rtl/fakeram_256x64_model.v)

for side in golden candidate; do
    source_root=$root
    [[ $side == candidate ]] && source_root=$work/mutant
    gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out --findings "$work/$side/findings.txt" \
        -o "$work/$side/ref.v" "${sources[@]/#/$source_root/}" "${files[@]/#/$source_root/}" \
        > "$work/$side/ref.log" 2>&1 || { tail -n 20 "$work/$side/ref.log"; fail "no reference for the $side"; }
done

# Both sides become gate netlists with x read as 0, since eqcheck takes
# word-level cells on the golden side only. They stay alike but for the
# mutation.
printf '(* blackbox *)\nmodule ICGx1_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE);\nendmodule\n' > "$work/boxes.v"
printf '(* blackbox *)\nmodule fakeram_256x64(input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out);\nendmodule\n' >> "$work/boxes.v"
for side in golden candidate; do
    yosys -q -p "read_verilog $work/boxes.v; read_verilog -icells $work/$side/ref.v; hierarchy -top $top; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/$side/gates.v" \
        > "$work/$side/gates.log" 2>&1 || fail "no gate netlist for the $side"
done

# ------------------------------------------------------------
# Proof
# ------------------------------------------------------------
if [[ $mode == strict ]]; then
    claim="registers: paired
clock_gates: as_enables"
    inputs="  - 'golden/gates.v'
  - 'candidate/gates.v'"
else
    claim="mode: replace
reset: {rst_n: 0, presetn: 0}
reset_cycles: 8"
    inputs="  - ['golden/gates.v', 'golden/ref.v.boxes']
  - ['candidate/gates.v', 'golden/ref.v.boxes']"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
$inputs
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
$claim
fine_cells: both
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $budget
report_json: 'job.json'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > job.log 2>&1 || status=$?
grep -E 'Verdict' job.log | tail -n 1 || true
case $status in
    0) echo "mutant_proof: PROVED $name, eqcheck exit 0" ;;
    1) echo "mutant_proof: FAILED $name, eqcheck exit 1 (a difference)" ;;
    2) echo "mutant_proof: OPEN $name, eqcheck exit 2 (no answer)" ;;
    *) echo "mutant_proof: FAILED $name, eqcheck exit $status (refused or not run; see job.log)" ;;
esac
exit $status
