#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
build=${1:-build/flow}
handoff=${2:-build/handoff}
status=0

# STAGES
# The GDS is left out, since its library header carries the time it was written.
for file in synth.v 1_floorplan.odb 2_pdn.odb 3_scan.odb 4_1_bitslice.odb 4_2_global.odb 4_3_chains.odb \
  4_4_detail.odb 4_5_repair.odb 5_1_cts.odb 5_2_cts_repair.odb 6_1_global_route.odb 6_2_route.odb 6_2_route.spef \
  6_3_eco.odb 6_4_fill.odb 6_4_fill.spef 6_5_swaps.odb final.odb final.spef final.v scan_chains.txt; do
  if [ -f "$build/$file" ]; then
    echo "$(sha256sum < "$build/$file" | cut -c1-16)  $file"
  else
    echo "missing           $file"; status=1
  fi
done

# VIEWS
for file in bcp.lef bcp_ss.lib bcp_tt.lib bcp_ff.lib bcp_ss.arrival bcp_tt.arrival bcp_ff.arrival; do
  if [ -f "$handoff/$file" ]; then
    echo "$(sha256sum < "$handoff/$file" | cut -c1-16)  views/$file"
  else
    echo "missing           views/$file"; status=1
  fi
done
exit $status
