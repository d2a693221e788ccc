#!/usr/bin/env bash
# REPEATABILITY OF A FLOW STAGE
# Runs one stage of the flow again, from the same input database as the flow's own run, in a folder of its own
# (build/repeat/NAME), and compares its output with the flow's: the database files byte for byte, then the DEF of
# each, and, for the routing stages, the router's violation count after each iteration as the two logs give them.
# Usage, from the project's root, after the flow has run the stage:
#   scripts/repeat_stage.sh NAME STAGE [setarch]
# STAGE is one of 6_2_route, 6_3_eco, 6_4_fill, 6_5_swaps; with "setarch" the stage runs with address space
# randomization off (setarch -R). The settings come from flow/config.mk through make (make -f flow/Makefile repeat).
# The exit status is 0 only if both outputs are equal; a missing input or a failed run is an error (status 2).
set -uo pipefail
cd "$(dirname "$0")/.."
name=${1:?usage: repeat_stage.sh NAME STAGE [setarch]}
stage=${2:?usage: repeat_stage.sh NAME STAGE [setarch]}
mode=${3:-}
flow=${BUILD:-build/flow}
out=build/repeat/$name
case $stage in
  6_2_route) script=detail_route.tcl; input=$flow/6_1_global_route.odb; spef=""; tree="" ;;
  6_3_eco)   script=eco.tcl; input=$flow/6_2_route.odb; spef=$flow/6_2_route.spef; tree=placement ;;
  6_4_fill)  script=fill.tcl; input=$flow/6_3_eco.odb; spef=""; tree="" ;;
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

# DATABASES
a=$(sha256sum < "$reference" | cut -c1-16)
b=$(sha256sum < "$out/$stage.odb" | cut -c1-16)
echo "database sha256: flow $a, repeat $b"
status=0
for side in flow repeat; do
  db=$reference; [ $side = repeat ] && db=$out/$stage.odb
  INPUT=$db OUTPUT=$out/$side.def openroad -no_init -no_splash -exit scripts/db_def.tcl > "$out/logs/def_$side.log" 2>&1 \
    && [ -s "$out/$side.def" ] || { echo "repeat_stage: no DEF written for the $side database"; exit 2; }
done
if cmp -s "$out/flow.def" "$out/repeat.def"; then
  echo "DEF: equal ($(wc -l < "$out/flow.def") lines)"
else
  lines=$(diff "$out/flow.def" "$out/repeat.def" | grep -c '^[<>]')
  echo "DEF: differ, $lines lines of $(wc -l < "$out/flow.def") changed; first difference:"
  diff "$out/flow.def" "$out/repeat.def" | head -6
  status=1
fi
[ "$a" = "$b" ] || echo "note: the database files differ byte for byte"
exit $status
