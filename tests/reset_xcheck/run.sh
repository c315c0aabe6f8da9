#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# Four-state reset check of zdec_top and zdec_engine.
# REPLACE lists RTL files that stand in for their namesakes in rtl/, CHECK_OUT moves the build folder.
out=${CHECK_OUT:-build/checks/reset_xcheck}
limit=${CHECK_TIMEOUT:-1200}
mkdir -p "$out"

filelist=$out/files.f
{
  echo rtl/zdec_pkg.sv
  for file in ${REPLACE:-}; do
    echo "$file"
  done
  grep -v '^rtl/zdec_pkg.sv$' tests/reset_xcheck/files.f
} > "$filelist"

failures=0
for bench in zdec_xcheck_top zdec_xcheck_engine; do
  log=$out/$bench.log
  start=$(date +%s)
  timeout "$limit" tools/simulate.sh four-state "$filelist" $bench 1 "$out/cache" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E '^(UNKNOWN|STUCK) ' "$log"
  verdict=$(grep -E '^RESET XCHECK ' "$log" | tail -n 1)
  # A pass needs both the bench's own verdict and a clean exit.
  if [ $status -eq 0 ] && [ "${verdict%% (*}" = "RESET XCHECK zdec_${bench#zdec_xcheck_} PASS" ]; then
    echo "$verdict (${seconds}s)"
    continue
  fi
  if [ $status -eq 124 ]; then
    echo "RESET XCHECK $bench FAIL: time-out after ${limit}s ($log)"
  elif [ -z "$verdict" ]; then
    echo "RESET XCHECK $bench FAIL: no verdict, exit $status ($log)"
    tail -n 5 "$log"
  else
    echo "$verdict, exit $status ($log)"
  fi
  failures=$((failures + 1))
done

if [ $failures -eq 0 ]; then
  echo "RESET XCHECK PASS"
else
  echo "RESET XCHECK FAIL"
fi
exit $((failures > 0))
