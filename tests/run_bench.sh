#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# arguments: [verilator|poppy|both] [test name ...]
simulator=${1:-both}
shift || true
# FILELIST replaces the file list, PLUSARGS adds plusargs to every run, BENCH_OUT moves the build folder
filelist=${FILELIST:-tb/zdec_tb.f}
extra=${PLUSARGS:-}
period="+period_ns=0.833"
out=${BENCH_OUT:-build/bench}

runs=(
  "+test=workload"
  "+test=directed"
  "+test=errors"
  "+test=reload"
  "+test=short"
  "+test=reset_clk"
  "+test=reset_reg"
  "+test=reset_min"
  "+test=mixed +seed=7"
)
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case "$run" in "+test=$name"|"+test=$name "*) selected+=("$run") ;; esac
    done
  done
  runs=("${selected[@]}")
fi

failures=0

check() {
  local log=$1 label=$2 seconds=$3
  # The simulator's own closing report follows the bench's last line.
  local last
  last=$(grep -v -E '^- |^\s*$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-10s %-28s PASS %5ss\n' "$4" "$label" "$seconds"
  else
    printf '%-10s %-28s FAIL %5ss  (%s)\n' "$4" "$label" "$seconds" "$log"
    failures=$((failures + 1))
  fi
}

if [ "$simulator" = verilator ] || [ "$simulator" = both ]; then
  mkdir -p $out/verilator
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique -j 2 --build-jobs 2 \
    --top-module zdec_tb -f "$filelist" --Mdir $out/verilator/obj -o zdec_tb \
    > $out/verilator/build.log 2>&1 || { echo "verilator build failed: $out/verilator/build.log"; exit 1; }
  seed=1
  for run in "${runs[@]}"; do
    label=$(echo "$run" | sed 's/+//g; s/ /,/g')
    log=$out/verilator/$label.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    # reset_min starts from random register contents, as the four-state simulator starts from unknowns
    start_state=""
    case "$run" in *reset_min*) start_state="+verilator+rand+reset+2 +verilator+seed+$seed" ;; esac
    $out/verilator/obj/zdec_tb $start_state $run $extra $period > "$log" 2>&1
    seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
    check "$log" "$label" "$seconds" verilator
    seed=$((seed + 1))
  done
fi

if [ "$simulator" = poppy ] || [ "$simulator" = both ]; then
  mkdir -p $out/poppy
  seed=1
  for run in "${runs[@]}"; do
    label=$(echo "$run" | sed 's/+//g; s/ /,/g')
    log=$out/poppy/$label.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    poppy sim -f "$filelist" --top zdec_tb --seed $seed --timescale 1ns/1ps --threads 2 --build-threads 2 \
      --cache $out/poppy/cache $run $extra $period > "$log" 2>&1
    seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
    check "$log" "$label" "$seconds" poppy
    seed=$((seed + 1))
  done
fi

exit $((failures > 0))
