#!/usr/bin/env bash
# ============================================================
# eqcheck.sh  Prove a layout netlist equal to the RTL with eqcheck
# ============================================================
set -euo pipefail

netlist=$1
work=$2
top=${DESIGN_TOP:-salema_pimc}
settings=${FLOW_SETTINGS:-flow/settings.tcl}
stages=${SYNTH_STAGES:-build/$top/synth/stages}
file_list=${SYNTH_FILE_LIST:-build/$top/synth/files.txt}
threads=${FLOW_THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real work folder with its inputs one level below.
mkdir -p "$work/ref" "$work/net"
work=$(realpath "$work")

# The sources are the ones that synthesis read.
mapfile -t rtl < <(grep -v '^$' "$file_list")
mapfile -t libs < <(printf 'source %s\nputs [join [corner_libs SS] \\n]\n' "$settings" | tclsh)
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "${rtl[@]}" 2> "$work/ref.log" \
    || { tail -n 20 "$work/ref.log"; exit 1; }

# The netlist's scan outputs become inner wires
python3 - "$netlist" "$work/net/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", text, flags=re.M)
text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", text, count=1, flags=re.S)
open(sys.argv[2], "w").write(text)
PYTHON

# Where the RTL leaves a value open (an x, an undriven net, a full or
# parallel case), any value of the netlist passes there, as synthesis chose.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"; then
    golden_x=dont_care
fi

hints=""
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/stages"
    hints="hints: ['stages']"
fi

{
    echo "input_paths:"
    echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
    echo "  - ['net/net.v', 'ref/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
    echo "threads: $threads"
    echo "budget_wall_s: 3600"
    echo "report_json: 'report.json'"
    echo "$hints"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
