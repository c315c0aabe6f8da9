#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# arguments: [two-state|four-state|both] [test name ...], where a name selects every run that holds it
simulator=${1:-both}
shift || true
# FILELIST replaces the file list, PLUSARGS adds plusargs to every run, BENCH_OUT moves the build folder
filelist=${FILELIST:-tb/zdec_tb.f}
extra=${PLUSARGS:-}
period="+period_ns=0.833"
out=${BENCH_OUT:-build/bench}

# A run of several tests restarts the design and the bench between them.
runs=(
  "+test=workload"
  "+test=directed"
  "+test=errors"
  "+test=reload"
  "+test=short,status_queue"
  "+test=reset_clk"
  "+test=reset_reg,reset_load"
  "+test=reset_min"
  "+test=mixed +seed=7"
  "+test=raw"
  "+test=streams"
  "+test=rates"
)
if [ $# -gt 0 ]; then
  selected=()
  for run in "${runs[@]}"; do
    tests=${run%% *}
    tests=",${tests#+test=},"
    for name in "$@"; do
      case "$tests" in *",$name,"*) selected+=("$run"); break ;; esac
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

if [ "$simulator" = two-state ] || [ "$simulator" = both ]; then
  mkdir -p $out/two-state
  tools/simulate.sh two-state-build $out/two-state "$filelist" zdec_tb \
    > $out/two-state/build.log 2>&1 || { echo "two-state build failed: $out/two-state/build.log"; exit 1; }
  seed=1
  for run in "${runs[@]}"; do
    label=$(echo "$run" | sed 's/+//g; s/ /,/g')
    log=$out/two-state/$label.log
    start=$(date +%s.%N)
    # reset_min starts from random register contents, as the four-state simulator starts from unknowns
    start_seed=0
    case "$run" in *reset_min*) start_seed=$seed ;; esac
    # shellcheck disable=SC2086
    tools/simulate.sh two-state-run $out/two-state zdec_tb $start_seed $run $extra $period > "$log" 2>&1
    seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
    check "$log" "$label" "$seconds" two-state
    seed=$((seed + 1))
  done
fi

if [ "$simulator" = four-state ] || [ "$simulator" = both ]; then
  mkdir -p $out/four-state
  seed=1
  for run in "${runs[@]}"; do
    label=$(echo "$run" | sed 's/+//g; s/ /,/g')
    log=$out/four-state/$label.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    tools/simulate.sh four-state "$filelist" zdec_tb $seed $out/four-state/cache $run $extra $period > "$log" 2>&1
    seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
    check "$log" "$label" "$seconds" four-state
    seed=$((seed + 1))
  done
fi

exit $((failures > 0))
