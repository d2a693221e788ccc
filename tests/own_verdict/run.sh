#!/usr/bin/env bash
# Runs the verdict of make signoff on made-up report folders and checks its exit status in each case: the bad
# inputs (a missed own check without a pending row, a failed sign-off verdict, an empty status, no status files)
# must fail it, and a clean folder or a miss with a pending row must pass it.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
fails=0

folder() {
  rm -rf "$work/r"
  mkdir -p "$work/r"
  local pair
  for pair in "$@"; do
    echo "log of ${pair%%=*}" > "$work/r/${pair%%=*}.txt"
    printf '%s\n' "${pair#*=}" > "$work/r/${pair%%=*}.status"
  done
}

expect() {
  local want=$1 label=$2 verdict=$3 pending=$4
  bash scripts/own_verdict.sh "$work/r" "$verdict" "$pending" > "$work/out.txt" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
    echo "ok   $label (exit $got)"
  else
    echo "MISS $label (exit $got, expected $want)"
    cat "$work/out.txt"
    fails=$((fails + 1))
  fi
}

printf '# Open items.\n' > "$work/empty"
printf '# Open items.\nhold_buffers   a reason\n' > "$work/listed"
printf '# Open items.\nhold_buffers_total   a reason\n' > "$work/prefix"

folder hold_buffers=0 slots=0
expect pass "all own checks pass, SIGNOFF PASS" "SIGNOFF PASS bcp: 30 passed" "$work/empty"
expect fail "all own checks pass, SIGNOFF FAIL" "SIGNOFF FAIL bcp: 29 passed" "$work/empty"
expect fail "no verdict line" "" "$work/empty"
folder hold_buffers=1 slots=0
expect fail "hold_buffers exit 1, SIGNOFF PASS, no pending row" "SIGNOFF PASS bcp: 30 passed" "$work/empty"
expect pass "hold_buffers exit 1 with a pending row" "SIGNOFF PASS bcp: 30 passed" "$work/listed"
expect fail "hold_buffers exit 1, a row of another name that starts alike" "SIGNOFF PASS bcp: 30 passed" "$work/prefix"
folder hold_buffers= slots=0
expect fail "empty status file" "SIGNOFF PASS bcp: 30 passed" "$work/empty"
folder
expect fail "no status files" "SIGNOFF PASS bcp: 30 passed" "$work/empty"
folder hold_buffers=0
expect fail "pending list missing" "SIGNOFF PASS bcp: 30 passed" "$work/none"

[ $fails -eq 0 ] && echo "own_verdict: all cases as expected" || { echo "own_verdict: $fails cases missed"; exit 1; }
