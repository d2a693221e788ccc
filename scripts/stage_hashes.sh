#!/usr/bin/env bash
# The digest of each stage's output and of the hand-off views, for comparing two builds.
# Usage: scripts/stage_hashes.sh [BUILD_FLOW [HANDOFF]]; with DEF=1 each database is also written as DEF
# (scripts/db_def.tcl) and the DEF's digest printed beside it, since from global route on two runs of one stage can
# write databases that differ in a few hundred bytes while their DEF and global-route guides are equal.
set -uo pipefail
cd "$(dirname "$0")/.."
build=${1:-build/flow}
handoff=${2:-build/handoff}
status=0
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# STAGES
# The GDS is left out, since its library header carries the time it was written. A SPEF's *DATE line is left out
# of its digest for the same reason.
for file in synth.v 1_floorplan.odb 2_pdn.odb 3_scan.odb 4_1_bitslice.odb 4_2_global.odb 4_3_chains.odb \
  4_4_detail.odb 4_5_repair.odb 5_1_cts.odb 5_2_cts_repair.odb 6_1_global_route.odb 6_2_route.odb 6_2_route.spef \
  6_3_eco.odb 6_3_eco.spef 6_3_touchup.odb 6_3_touchup.spef 6_3_hold.odb 6_4_fill.odb 6_4_fill.spef 6_5_swaps.odb final.odb final.spef final.v scan_chains.txt; do
  if [ -f "$build/$file" ]; then
    case $file in
      *.spef) echo "$(grep -v '^\*DATE ' "$build/$file" | sha256sum | cut -c1-16)  $file (without *DATE)" ;;
      *.odb)
        line="$(sha256sum < "$build/$file" | cut -c1-16)  $file"
        if [ "${DEF:-0}" = 1 ]; then
          if INPUT=$build/$file OUTPUT=$scratch/x.def openroad -no_init -no_splash -exit scripts/db_def.tcl > /dev/null 2>&1 \
            && [ -s "$scratch/x.def" ]; then
            line="$line, DEF $(sha256sum < "$scratch/x.def" | cut -c1-16)"
          else
            line="$line, DEF not written"; status=1
          fi
          rm -f "$scratch/x.def"
        fi
        echo "$line" ;;
      *) echo "$(sha256sum < "$build/$file" | cut -c1-16)  $file" ;;
    esac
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
