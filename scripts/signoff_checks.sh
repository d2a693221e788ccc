#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/flow
reports=build/signoff/own
rm -rf "$reports"
mkdir -p "$reports"

# OWN CHECKS
# They run beside the sign-off command and need nothing from it. The clock script reads the flow's extraction,
# one SPEF for both corners. The functional proof compares the final netlist with the scan stage, on which the rtl
# check passes.
check() {
  local name=$1
  shift
  "$@" > "$reports/$name.txt" 2>&1
  echo $? > "$reports/$name.status"
}

check scan_flush python3 scripts/scan_flush.py --netlist $build/final.v --chains $build/scan_chains.txt --out $reports/scan_flush &
check functional_equiv python3 scripts/functional_equiv.py --gold $build/3_scan.odb --gate $build/final.v \
  --out $reports/functional_equiv &
check reset_sim scripts/reset_sim.sh --netlist $build/final.v --out $reports/reset_sim &
check reset_sim_rtl scripts/reset_sim.sh --rtl --out $reports/reset_sim_rtl &
check slots python3 scripts/check_slots.py --slots $build/slots.txt --def $build/final.def --tolerance 1.0 &
check utilization python3 scripts/utilization.py --def $build/final.def --synth $build/synth.v &
check slvt_share python3 scripts/slvt_share.py --def $build/final.def &
check hold_buffers python3 scripts/hold_buffers.py --def $build/final.def --max 2500 &
check floorplan python3 scripts/check_floorplan.py --def $build/final.def --settings flow/config.mk --synth $build/synth.v &
check two_instances make two-instances VIEWS=build/handoff &
check clock_tree env BUILD=$build FLOW=flow THREADS=4 SDC=constraints/func.sdc INPUT=$build/final.odb \
  SPEF_SS=$build/final.spef SPEF_FF=$build/final.spef openroad -no_init -no_splash -exit scripts/clock_tree.tcl &

# SIGN-OFF COMMAND
echo "=== signoff run"
signoff run signoff/bcp.toml --record -j 10 2>&1 | tee "$reports/signoff_run.txt"
verdict=$(grep -E "^SIGNOFF " "$reports/signoff_run.txt" | tail -1)
wait

# FAULTS ON THE LAYOUT
# The clock-tree fault needs the routed database, so it is run here and never in CI. It starts once the other
# OpenROAD sessions are over, and -j 1 keeps its own sessions apart.
check layout_faults signoff run signoff/bcp_layout_faults.toml --only faults -j 1 --out build/signoff/layout-faults

# SUMMARY AND VERDICT
exec bash scripts/own_verdict.sh "$reports" "$verdict" signoff/pending
