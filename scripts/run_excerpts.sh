#!/usr/bin/env bash
# Writes the short report excerpts of a make signoff run into runs/reports/, from its build folder:
#   RUN_signoff.txt      the sign-off command's verdict lines, notes and figures
#   RUN_own_checks.txt   the last lines of each own check
#   RUN_flow.txt         stage times, repair lines and the final summary of the flow
# Usage: scripts/run_excerpts.sh RUN "DESCRIPTION" [BUILD]   (BUILD defaults to build)
# Exit 1 when a report it reads is missing, so that an excerpt is never written from nothing.
set -uo pipefail
cd "$(dirname "$0")/.."
run=${1:?run name, for example r21}
what=${2:?a description of the run}
build=${3:-build}
out=runs/reports
status=0

need() {
  for file in "$@"; do
    [ -s "$file" ] || { echo "run_excerpts: $file is missing or empty" >&2; status=1; }
  done
}
need "$build/signoff/own/signoff_run.txt" "$build/flow/logs/times.txt" "$build/flow/reports/final_summary.txt" \
  "$build/flow/logs/5_2_cts_repair.log" "$build/flow/logs/6_1_global_route.log" "$build/flow/logs/6_2_route.log" "$build/flow/logs/6_3_eco.log" \
  "$build/flow/logs/6_5_swaps.log" "$build/flow/logs/6_3_touchup.log" "$build/flow/logs/6_3_hold.log"
ls "$build"/signoff/own/*.status > /dev/null 2>&1 || { echo "run_excerpts: no own check ran in $build/signoff/own" >&2; status=1; }
[ $status -eq 0 ] || exit 1

# SIGN-OFF COMMAND
{
  echo "# signoff run signoff/bcp.toml --record -j 10, make signoff of run $run, $what (verdict lines, notes and figures; lines cut at 330 characters)"
  grep -E "^(PASS|FAIL|OPEN|N/A|ERROR|SKIP) |^ +note:|^figures:|^SIGNOFF " "$build/signoff/own/signoff_run.txt" | cut -c1-330
} > "$out/${run}_signoff.txt"
grep -q "^SIGNOFF " "$out/${run}_signoff.txt" || { echo "run_excerpts: no verdict line in the sign-off run" >&2; status=1; }

# OWN CHECKS
{
  echo "# Own checks of make signoff, run $run (last lines of each report under build/signoff/own)"
  for file in "$build"/signoff/own/*.status; do
    name=$(basename "$file" .status)
    echo "== $name (exit $(cat "$file"))"
    grep -v "^$" "$build/signoff/own/$name.txt" | tail -2 | cut -c1-330
  done
} > "$out/${run}_own_checks.txt"

# FLOW
{
  echo "# Flow figures of run $run: stage times (build/flow/logs/times.txt), repair lines of the tree repair and global route stages, the ECO's steps and route, the threshold-swap stage and the final summary (build/flow/reports/final_summary.txt)"
  echo "## stage times in order of running"
  cat "$build/flow/logs/times.txt"
  echo "## 5_2_cts_repair and 6_1_global_route (repair lines)"
  grep -hE "RSZ-00(32|38|40|46|51)|GRT-0018" "$build/flow/logs/5_2_cts_repair.log" "$build/flow/logs/6_1_global_route.log"
  echo "## detailed route: violations after each iteration"
  grep -hE "DRT-0199" "$build/flow/logs/6_2_route.log"
  echo "## ECO steps"
  grep -E "^ECO (before|round|after)|^ECO: .*(port buffer|new or resized|lose their wires|pins of)" "$build/flow/logs/6_3_eco.log" | cut -c1-330
  echo "## ECO route: violations after each iteration"
  grep -hE "DRT-0199" "$build/flow/logs/6_3_eco.log"
  echo "## threshold-swap stage"
  grep -E "^(slew swap|clock swap|slew left)" "$build/flow/logs/6_5_swaps.log" | cut -c1-330
  echo "## last repairs"
  grep -E "^touch-up|RSZ-00(32|46)|DRT-0199" "$build/flow/logs/6_3_touchup.log" | cut -c1-330
  echo "## hold on the extraction"
  grep -E "^hold ECO|FLW-015[0-5]|DRT-0199" "$build/flow/logs/6_3_hold.log" | cut -c1-330
  echo "## final summary"
  cat "$build/flow/reports/final_summary.txt"
} > "$out/${run}_flow.txt"

echo "run_excerpts: wrote $out/${run}_signoff.txt, ${run}_own_checks.txt and ${run}_flow.txt"
exit $status
