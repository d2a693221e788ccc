#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/flow
reports=build/signoff/own
mkdir -p "$reports"
passed=()
missed=()

check() {
  local name=$1
  shift
  echo "=== $name"
  "$@" > "$reports/$name.txt" 2>&1
  local status=$?
  tail -3 "$reports/$name.txt"
  if [ "$status" -eq 0 ]; then
    passed+=("$name")
  else
    missed+=("$name (exit $status)")
  fi
}

# HAND-OFF VIEWS
# Liberty at SS and FF; the netlist, abstract, SPEF and GDS come from the flow's final stages.
make -f flow/Makefile views || missed+=("liberty views")

# SIGN-OFF COMMAND
echo "=== signoff run"
signoff run signoff/bcp.toml --record -j 8 2>&1 | tee "$reports/signoff_run.txt"
verdict=$(grep -E "^SIGNOFF " "$reports/signoff_run.txt" | tail -1)

# OWN CHECKS
check scan_flush python3 scripts/scan_flush.py --netlist $build/final.v --chains $build/scan_chains.txt --out $reports/scan_flush
check reset_sim scripts/reset_sim.sh --netlist $build/final.v --out $reports/reset_sim
check reset_sim_rtl scripts/reset_sim.sh --rtl --out $reports/reset_sim_rtl
check slots python3 scripts/check_slots.py --slots $build/slots.txt --def $build/final.def --tolerance 1.0
check utilization python3 scripts/utilization.py --def $build/final.def --synth $build/synth.v
check slvt_share python3 scripts/slvt_share.py --def $build/final.def
check floorplan python3 scripts/check_floorplan.py --def $build/final.def --settings flow/config.mk --synth $build/synth.v
check clock_tree env BUILD=$build FLOW=flow THREADS=8 SDC=constraints/func.sdc INPUT=$build/final.odb \
  SPEF_SS=build/signoff/bcp/parasitics/ss.spef SPEF_FF=build/signoff/bcp/parasitics/ff.spef \
  openroad -no_init -no_splash -exit scripts/clock_tree.tcl

# SUMMARY
echo "sign-off command: ${verdict:-no verdict}"
echo "own checks passed: ${passed[*]:-none}"
echo "own checks missed: ${missed[*]:-none}"
