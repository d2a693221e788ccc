#!/usr/bin/env bash
# Deliberate test bug: one short in the router's violation report.
set -euo pipefail
cat > tests/faults/eco_drc.rpt <<'REPORT'
violation type: Short
	srcs: net:u_bank0/net1203 net:u_bank0/net1204
	bbox = ( 41.472, 80.136 ) - ( 41.508, 80.172) on Layer M3
REPORT
