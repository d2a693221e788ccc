#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/reset_sim.sh (--netlist FILE | --rtl) [--out DIR] [--timeout SECONDS] [+plusarg ...]"
netlist=""
rtl=0
out=build/reset_sim
limit=1800
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist | --out | --timeout)
      [ $# -ge 2 ] || { echo "$usage"; exit 2; }
      case "$1" in
        --netlist) netlist=$2 ;;
        --out) out=$2 ;;
        --timeout) limit=$2 ;;
      esac
      shift 2 ;;
    --rtl) rtl=1; shift ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

cannot() {
  echo "FAIL reset_sim could not run: $*"
  exit 2
}

if { [ "$rtl" -eq 1 ] && [ -n "$netlist" ]; } || { [ "$rtl" -eq 0 ] && [ -z "$netlist" ]; }; then
  echo "$usage"
  exit 2
fi
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || cannot "$tool not found"
done
stdcell=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
kit_files=("$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$stdcell/empty.v")
for file in "${kit_files[@]}"; do
  [ -f "$file" ] || cannot "no kit cell model $file"
done
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || cannot "no netlist $netlist"
  design=("$netlist")
  label=$netlist
else
  design=(rtl/*.sv)
  label=rtl
fi
mkdir -p "$out" || cannot "cannot create $out"

# KIT CELL MODELS
# The kit's behavioural models exist for the R flavour only. The L and SL cells have the same function, so each
# flavour gets a renamed copy. The primitives are guarded by defines and are compiled once.
models=()
for flavour in L SL R; do
  copy=$out/kit_cells_$flavour.v
  cat "${kit_files[@]}" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$copy" || cannot "cannot write $copy"
  models+=("$copy")
done

# BUILD
start=$(date +%s)
iverilog -g2012 -s bcp_reset_tb -o "$out/sim.vvp" tb/reset/bcp_reset_tb.sv "${design[@]}" tb/models/*.v "${models[@]}" \
  > "$out/build.log" 2>&1
status=$?
built=$(date +%s)
if [ $status -ne 0 ] || [ ! -s "$out/sim.vvp" ]; then
  grep -v "sorry:" "$out/build.log" | head -5
  cannot "iverilog stopped with status $status, see $out/build.log"
fi

# RUN
# Every flop and latch starts at X and no initial value is forced, so the run shows how far X reaches after reset.
timeout "$limit" vvp -n "$out/sim.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
finished=$(date +%s)
[ $status -eq 124 ] && cannot "vvp ran out of its $limit s"
grep -v "\$finish called" "$out/sim.log"
echo "reset_sim: build $((built - start)) s, simulation $((finished - built)) s"

summary=$(grep "^reset_tb: [0-9]* control outputs, [0-9]* unknown in the window" "$out/sim.log" | tail -1)
[ $status -eq 0 ] && [ -n "$summary" ] || cannot "vvp ended with status $status and no summary, see $out/sim.log"
if grep -q -e "^ERROR" -e "^FATAL" -e "^VVP error" "$out/sim.log"; then
  cannot "vvp reported an error, see $out/sim.log"
fi
total=$(echo "$summary" | sed 's/^reset_tb: \([0-9]*\) control.*/\1/')
unknown=$(echo "$summary" | sed 's/.*outputs, \([0-9]*\) unknown.*/\1/')
listed=$(grep -c -E "^(s_in_ready|r_out_valid|r_out_last|hreadyout|hresp|irq|scan_out\[[0-9]+\]) +[01xz] " "$out/sim.log")
[ "$listed" -eq "$total" ] || cannot "$listed output lines for $total control outputs"

if [ "$unknown" -eq 0 ]; then
  echo "PASS reset_sim $label: all $total control outputs known from release plus margin to the end"
  exit 0
fi
echo "FAIL reset_sim $label: $unknown of $total control outputs unknown after release plus margin"
exit 1
