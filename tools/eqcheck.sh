#!/usr/bin/env bash
# ============================================================
# eqcheck.sh  Prove a layout netlist equal to the RTL with eqcheck
# ============================================================
set -euo pipefail

synth_netlist=$1
layout_netlist=$2
work=$3
top=${DESIGN_TOP:-salema_pimc}
settings=${FLOW_SETTINGS:-flow/settings.tcl}
stages=${SYNTH_STAGES:-build/$top/synth/stages}
file_list=${SYNTH_FILE_LIST:-build/$top/synth/files.txt}
threads=${FLOW_THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real work folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/rtl" "$work/netlist"
work=$(realpath "$work")

mapfile -t rtl < <(grep -v '^$' "$file_list")
mapfile -t libs < <(printf 'source %s\nputs [join [corner_libs SS] \\n]\n' "$settings" | tclsh)
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
lib_list=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------
# The reference leaves out the scan outputs, which the RTL ties low.
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/rtl/findings.txt" -o "$work/rtl/ref.v" "${rtl[@]}" 2> "$work/ref.log" \
    || { tail -n 20 "$work/ref.log"; exit 1; }
cp -r "$stages" "$work/rtl/stages"

# In both netlists the scan outputs become inner wires. The layout's lockup
# latches are tied off in its copy: each feeds only a scan input, which the
# proof shuts out with scan_en held low, and a latch that feeds anything
# else stops the check.
python3 - "$synth_netlist" "$work/netlist/synth.v" "$layout_netlist" "$work/netlist/layout.v" <<'PYTHON'
import re, sys

def without_scan_outputs(text):
    text = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", text, flags=re.M)
    return re.sub(r"(module\s+\w+\s*\()([^;]*?)\);",
                  lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");",
                  text, count=1, flags=re.S)

lockup = re.compile(r"\bDLLx\d_ASAP7_75t_\w+\s+(\S+)\s*\(\s*\.CLK\([^)]*\)\s*,\s*\.D\([^)]*\)\s*,"
                    r"\s*\.Q\(\s*([^)]*?)\s*\)\s*\)\s*;")

def without_lockups(text):
    for name, net in lockup.findall(text):
        uses = re.findall(r"\.(\w+)\(\s*" + re.escape(net) + r"\s*\)", text)
        if sorted(set(uses)) not in (["Q", "SI"], ["Q"]):
            sys.exit(f"lockup latch {name} drives more than scan inputs: {sorted(set(uses))}")
    return lockup.sub(lambda m: f"assign {m.group(2)} = 1'b0;", text)

# Spare flops have no partner in the synthesized netlist. One that drives
# only the scan chain is tied off like a lockup latch.
spare = re.compile(r"\bSDFHx\d_ASAP7_75t_\w+\s+(spare_\S+_flop\d+)\s*\((.*?)\)\s*;", re.S)

def without_spare_flops(text):
    def tie(match):
        qn = re.search(r"\.QN\(\s*([^)]*?)\s*\)", match.group(2)).group(1)
        uses = re.findall(r"\.(\w+)\(\s*" + re.escape(qn) + r"\s*\)", text)
        if not set(uses) <= {"QN", "SI", "A"}:
            sys.exit(f"spare flop {match.group(1)} drives more than scan inputs: {sorted(set(uses))}")
        return f"assign {qn} = 1'b0;"
    return spare.sub(tie, text)

open(sys.argv[2], "w").write(without_scan_outputs(open(sys.argv[1]).read()))
open(sys.argv[4], "w").write(without_spare_flops(without_lockups(without_scan_outputs(open(sys.argv[3]).read()))))
PYTHON

# Where the RTL leaves a value open (an x, an undriven net, a full or
# parallel case), any value of the netlist passes there, as synthesis chose.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/rtl/findings.txt"; then
    golden_x=dont_care
fi

# ------------------------------------------------------------
# Proofs
# ------------------------------------------------------------
# The RTL is proved against the synthesized netlist with the stages of
# synthesis as hints, and that netlist against the layout's register by
# register, since every register keeps its name. The flat proof of the
# layout against the RTL gave no answer once scan flops stood in.
cat > "$work/rtl.yaml" <<JOB
input_paths:
  - ['rtl/ref.v', 'rtl/ref.v.boxes']
  - ['netlist/synth.v', 'rtl/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['rtl/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'rtl.json'
JOB

cat > "$work/layout.yaml" <<JOB
input_paths:
  - 'netlist/synth.v'
  - 'netlist/layout.v'
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
registers: paired
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
threads: $threads
budget_wall_s: 1800
report_json: 'layout.json'
JOB

cd "$work"
eqcheck --config rtl.yaml > rtl.log 2>&1 || { tail -n 12 rtl.log; exit 1; }
tail -n 1 rtl.log
eqcheck --config layout.yaml > layout.log 2>&1 || { tail -n 12 layout.log; exit 1; }
tail -n 1 layout.log
