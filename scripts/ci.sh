#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)" "$log"
}

mkdir -p build/ci

# MODEL
step model-test python3 -m pytest -q -p no:cacheprovider model
step fft-bound python3 model/check_fft.py
step cases-current make -s check-cases
step own-verdict bash tests/own_verdict/run.sh

# FUNCTION
# The goals are judged in make signoff only: the die-area goal needs the placement check, which reads the final
# database, and a goal whose figure a run did not measure is an error.
step signoff-function verdict build/ci/function.log \
  signoff run signoff/bcp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# FLOW THROUGH GLOBAL PLACEMENT
step flow-place make -s -f flow/Makefile ci
step signoff-early verdict build/ci/early.log \
  signoff run signoff/bcp.toml --early build/flow/4_2_global.odb --out build/signoff/ci-early

# HAND-OFF VIEWS
step two-instances make -s two-instances

# FAULTS
# The pin fault reads the globally placed DEF, so the group runs after placement.
step signoff-faults verdict build/ci/faults.log \
  signoff run signoff/bcp.toml --only faults --out build/signoff/ci-faults

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
