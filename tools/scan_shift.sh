#!/usr/bin/env bash
set -uo pipefail

top=$1
folder=$2/$top
shift 2
netlists=("$@")
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
seed=${SEED:-1}

# With CUT_CHAIN=N the first netlist is copied with one scan input of chain N left open,
# and the run passes only when the shift fails on that chain.
cut_chain=${CUT_CHAIN:-}
bench=scan_shift_${top#zdec_}_tb
chains=tests/scan_shift/scan_chains.py

fail() {
    echo "SCAN SHIFT $top FAIL: $1"
    exit 1
}

for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "no netlist $netlist"
done
rm -rf "$folder/cells"
mkdir -p "$folder"
start=$(date +%s)

# CHAINS
python3 $chains trace --top "$top" --plusargs "$folder/chains.f" --order "$folder/order.json" "${netlists[@]}" \
    || fail "chains not traced"

if [ -n "$cut_chain" ]; then
    python3 $chains cut --order "$folder/order.json" --chain "$cut_chain" --out "$folder/cut.v" "${netlists[0]}" \
        || fail "no cut made"
    netlists[0]=$folder/cut.v
    echo "trace of the cut netlist, which must fail:"
    python3 $chains trace --top "$top" --plusargs "$folder/cut_chains.f" "${netlists[@]}" \
        && fail "the trace of the cut netlist passed"
fi

# SIMULATION
python3 $chains models --kit "$kit" --out "$folder/cells" "${netlists[@]}" > "$folder/cells.f" \
    || fail "no cell models"
{
    cat "$folder/cells.f"
    echo "-y tb/models"
    echo "+libext+.sv"
    echo tests/scan_shift/scan_shift_stream.sv
    echo "tests/scan_shift/$bench.sv"
    printf '%s\n' "${netlists[@]}"
    cat "$folder/chains.f"
} > "$folder/files.f" || fail "no file list"

log=$folder/shift.log
poppy sim -f "$folder/files.f" --top "$bench" --seed "$seed" +seed="$seed" --timescale 1ns/1ps -nospecify \
    --threads 1 --build-threads 1 --cache "$folder/cache" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(MISMATCH|chain) ' "$log"
verdict=$(grep -E "^(ERROR: .*)?SCAN SHIFT $top " "$log" | tail -n 1)

# VERDICT
if [ -z "$cut_chain" ]; then
    if [ $status -eq 0 ] && grep -q "^SCAN SHIFT $top PASS" "$log"; then
        echo "SCAN SHIFT $top PASS (${seconds}s, $log)"
        exit 0
    fi
    tail -n 5 "$log"
    fail "exit $status (${seconds}s, $log)"
fi

broken=$(grep -E '^chain [0-9]+: .* [1-9][0-9]* mismatches$' "$log" | awk '{print $2}' | tr -d ':' | xargs)
if [ $status -ne 0 ] && [ -n "$verdict" ] && [ "$broken" = "$cut_chain" ]; then
    echo "SCAN SHIFT NEGATIVE $top PASS: the cut chain $cut_chain failed (${seconds}s, $log)"
    exit 0
fi
echo "SCAN SHIFT NEGATIVE $top FAIL: exit $status, failing chains '${broken}' for cut chain $cut_chain ($log)"
exit 1
