#!/usr/bin/env bash
set -euo pipefail

top=$1
work=$2
netlist=$3
stages=$4
clocks=$5
resets=$6
libs=$7
boxes=$8
shift 8

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in"/*
mkdir -p "$work/in/libs"

# LIBRARIES
lib_list=""
for lib in $libs; do
    name=$(basename "$lib" .gz)
    case $lib in
        *.gz) gunzip -c "$lib" > "$work/in/libs/$name" ;;
        *) cp "$lib" "$work/in/libs/$name" ;;
    esac
    lib_list="$lib_list, 'in/libs/$name'"
done
lib_list="[${lib_list#, }]"

# REFERENCE
box_options=()
for box in $boxes; do
    box_options+=(--blackbox "$box")
done
lib_options=()
for lib in "$work"/in/libs/*; do
    lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"

# NETLIST
# The scan outputs become plain wires, since the reference has none. Taps and fillers
# have no pins and go.
python3 - "$netlist" "$work/in/net.v" "$top" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
start = text.index(f"module {top}")
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(");")
header = re.sub(r"\s*\\?scan_out\s*,|,\s*\\?scan_out(?=\s*$)", "", module[:header_end])
body = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", module[header_end:])
body = re.sub(r"^\s*\S+ \S+ \(\);\n", "", body, flags=re.M)
open(target, "w").write(text[:start] + header + body + text[end:])
PYTHON

# STAGES
# Every stage netlist gets the black boxes' declarations appended. The checker drops the
# whole ladder of stages when one of them instantiates a module that none defines, and
# without the ladder it did not find the top's register pairing behind the scan cells.
cp -r "$stages" "$work/in/stages"
if [ -s "$work/in/ref.v.boxes" ]; then
    for stage in "$work"/in/stages/*.v; do
        cat "$work/in/ref.v.boxes" >> "$stage"
    done
fi

# JOB
# An x of the RTL (an index past a memory's end, say) may take any value in the netlist,
# as the reference's findings ask.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/findings.txt"; then
    golden_x=dont_care
fi
clock_list=$(printf "'%s', " $clocks)
# Resets are active low. The engine's proof starts after four ticks of reset. With two
# clocks the checker counts no reset tick, so the top's proof starts from any state.
reset_list=$(printf "%s: 0, " $resets)
control=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control="control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $lib_list
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
reset: {${reset_list%, }}
reset_cycles: 4
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQUIV_BUDGET_S:-3000}
threads: ${THREADS:-8}
report_json: 'report.json'
$control
JOB
if [ ! -s "$work/in/ref.v.boxes" ]; then
    sed -i "s|, 'in/ref.v.boxes'||g" "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
