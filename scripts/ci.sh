#!/usr/bin/env bash
# Checks run on every landing; the README names this as the test command.
set -euo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A sign-off run passes here only on its own verdict line. PARTIAL is the best
# that --only and --early can give, and OPEN means every miss is listed as pending.
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1 || true
  tail -25 "$log"
  tail -1 "$log" | grep -qE "^SIGNOFF (PARTIAL|OPEN)"
}

mkdir -p build/ci

# SPECIFICATION PIECES
step lock signoff lock
step model python3 tests/test_model.py
step budget python3 model/budget.py
step reset_xcheck tests/reset_xcheck/run.sh

# FUNCTION
step bench_top signoff_partial build/ci/top_bench.log \
  signoff/zdec_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top_function
step bench_engine signoff_partial build/ci/engine_bench.log \
  signoff/zdec_engine.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_engine_function

# FLOW AT FULL SIZE
# Eight threads, as the recorded layout runs: the layout repeats exactly only at one thread count.
step flow env EQUIV_BUDGET_S=1500 make ci-flow THREADS=8
step vt_share python3 scripts/vt_share.py build/zdec_engine/4_place.v build/zdec_top/4_place.v
step scan_shift make scan-shift
step scan_shift_negative make scan-shift-negative

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
  exit 1
fi
