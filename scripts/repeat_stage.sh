#!/usr/bin/env bash
# One routing stage run again from the flow's own input in build/repeat/NAME, or two databases compared.
# Exit 0 if equal, 1 if not, 2 if a file is missing or the run fails.
set -uo pipefail
cd "$(dirname "$0")/.."

# DATABASES
compare() {
  local first=$1 second=$2 folder=$3 status=0
  local a b
  a=$(sha256sum < "$first" | cut -c1-16)
  b=$(sha256sum < "$second" | cut -c1-16)
  echo "database sha256: $first $a, $second $b"
  mkdir -p "$folder/logs"
  INPUT=$first OUTPUT=$folder/first.def openroad -no_init -no_splash -exit scripts/db_def.tcl > "$folder/logs/def_first.log" 2>&1 \
    && [ -s "$folder/first.def" ] || { echo "repeat_stage: no DEF written for $first"; return 2; }
  INPUT=$second OUTPUT=$folder/second.def openroad -no_init -no_splash -exit scripts/db_def.tcl > "$folder/logs/def_second.log" 2>&1 \
    && [ -s "$folder/second.def" ] || { echo "repeat_stage: no DEF written for $second"; return 2; }
  if cmp -s "$folder/first.def" "$folder/second.def"; then
    echo "DEF: equal ($(wc -l < "$folder/first.def") lines)"
  else
    local lines
    lines=$(diff "$folder/first.def" "$folder/second.def" | grep -c '^[<>]')
    echo "DEF: differ, $lines lines of $(wc -l < "$folder/first.def") changed; first difference:"
    diff "$folder/first.def" "$folder/second.def" | head -6
    status=1
  fi
  [ "$a" = "$b" ] || { echo "the database files differ byte for byte"; status=1; }
  return $status
}

if [ "${1:-}" = compare ]; then
  for file in "${2:?usage: repeat_stage.sh compare A.odb B.odb}" "${3:?usage: repeat_stage.sh compare A.odb B.odb}"; do
    [ -s "$file" ] || { echo "repeat_stage: $file is missing"; exit 2; }
  done
  compare "$2" "$3" build/repeat/compare
  exit $?
fi

name=${1:?usage: repeat_stage.sh NAME STAGE [setarch]}
stage=${2:?usage: repeat_stage.sh NAME STAGE [setarch]}
mode=${3:-}
flow=${BUILD:-build/flow}
out=build/repeat/$name
case $stage in
  6_2_route) script=detail_route.tcl; input=$flow/6_1_global_route.odb; spef=""; tree="" ;;
  6_3_eco)   script=eco.tcl; input=$flow/6_2_route.odb; spef=$flow/6_2_route.spef; tree=placement ;;
  6_3_touchup) script=touchup.tcl; input=$flow/6_3_eco.odb; spef=$flow/6_3_eco.spef; tree=placement ;;
  6_3_hold)  script=hold_eco.tcl; input=$flow/6_3_touchup.odb; spef=$flow/6_3_touchup.spef; tree=placement ;;
  6_4_fill)  script=fill.tcl; input=$flow/6_3_hold.odb; spef=""; tree="" ;;
  6_5_swaps) script=route_swaps.tcl; input=$flow/6_4_fill.odb; spef=$flow/6_4_fill.spef; tree=placement ;;
  *) echo "repeat_stage: unknown stage $stage"; exit 2 ;;
esac
reference=$flow/$stage.odb
for file in "$input" "$reference" $spef $flow/setup.tcl; do
  [ -s "$file" ] || { echo "repeat_stage: $file is missing; run the flow to $stage first"; exit 2; }
done
rm -rf "$out" && mkdir -p "$out/reports" "$out/logs"
for file in setup.tcl slots.txt pin_ranges.txt scan_chains.txt scan_chains_stitched.txt; do
  [ -f "$flow/$file" ] && cp "$flow/$file" "$out/"
done
prefix=()
if [ "$mode" = setarch ]; then
  prefix=(setarch "$(uname -m)" -R)
elif [ -n "$mode" ]; then
  echo "repeat_stage: unknown mode $mode"; exit 2
fi
echo "repeat_stage: $stage from $input into $out${mode:+ ($mode)}, THREADS=${THREADS:?THREADS is not set}"
start=$(date +%s)
env BUILD="$out" INPUT="$input" OUTPUT="$out/$stage.odb" ${spef:+SPEF=$spef} ${tree:+CLOCK_TREE_BUILT=$tree} \
  "${prefix[@]}" openroad -no_init -no_splash -exit "${FLOW:-flow}/$script" > "$out/logs/$stage.log" 2>&1
status=$?
echo "repeat_stage: run ended with status $status after $(( $(date +%s) - start )) s"
[ $status -eq 0 ] && [ -s "$out/$stage.odb" ] || { echo "repeat_stage: the run failed, see $out/logs/$stage.log"; exit 2; }

# ROUTER ITERATIONS
# The detailed router prints the violation count after each iteration.
iterations() { grep -E "Number of violations = [0-9]+" "$1" | sed -E 's/.*= ([0-9]+).*/\1/' | paste -sd' '; }
flow_log=$flow/logs/$stage.log
[ -f "$flow_log" ] || { echo "repeat_stage: the flow's log $flow_log is missing"; exit 2; }
echo "violations by iteration, flow:   $(iterations "$flow_log")"
echo "violations by iteration, repeat: $(iterations "$out/logs/$stage.log")"

compare "$reference" "$out/$stage.odb" "$out"
exit $?
