#!/usr/bin/env bash
# The verdict of make signoff: prints each own check's last lines and the lists of checks passed and missed, and
# exits 0 only when the sign-off command passed or left only listed items open and every own check passed or has a
# row in the pending list whose first word is the check's name. A check whose status file is empty or not a number
# counts as missed.
# Usage: own_verdict.sh REPORTS VERDICT PENDING
set -uo pipefail
reports=$1
verdict=$2
pending=$3

[ -f "$pending" ] || { echo "own_verdict: pending list $pending is missing"; exit 1; }
shopt -s nullglob
statuses=("$reports"/*.status)
[ ${#statuses[@]} -gt 0 ] || { echo "own_verdict: no status files in $reports"; exit 1; }

passed=()
missed=()
unlisted=()
for status in "${statuses[@]}"; do
  name=$(basename "$status" .status)
  code=$(cat "$status")
  echo "=== $name"
  tail -2 "$reports/$name.txt" 2>/dev/null || echo "(no log)"
  if [ "$code" = 0 ]; then
    passed+=("$name")
  else
    missed+=("$name (exit ${code:-none})")
    grep -Eq "^${name}([[:space:]]|$)" "$pending" || unlisted+=("$name")
  fi
done
echo "sign-off command: ${verdict:-no verdict}"
echo "own checks passed: ${passed[*]:-none}"
echo "own checks missed: ${missed[*]:-none}"
echo "own checks missed without a pending row: ${unlisted[*]:-none}"

status=0
case "$verdict" in
  "SIGNOFF PASS"* | "SIGNOFF OPEN"*) ;;
  *) echo "verdict: the sign-off command did not pass"; status=1 ;;
esac
if [ ${#unlisted[@]} -ne 0 ]; then
  echo "verdict: own checks missed without a pending row"
  status=1
fi
exit $status
