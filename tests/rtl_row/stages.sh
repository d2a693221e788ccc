#!/usr/bin/env bash
# Runs the rtl check on the floorplan, the scan stage and a stitched copy of the scan stage of one build, and
# shows that the scan stage differs from the floorplan only by flops swapped for scan flops.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/flow}
out=build/rtl_stages/$(basename "$build")
rm -rf "$out"
mkdir -p "$out"

cannot() {
  echo "rtl_stages: FAIL, $*"
  exit 2
}

for file in 1_floorplan.odb 3_scan.odb setup.tcl synth.v; do
  [ -f "$build/$file" ] || cannot "$build/$file is missing (make -f flow/Makefile scan BUILD=$build)"
done
command -v signoff > /dev/null || cannot "signoff not found"
setting() {
  sed -n "s/^$1 *:= *//p" flow/config.mk
}

# STITCHED COPY
# The flow stitches after global placement. Here the cells get made-up locations instead, and the flow's own
# stitch script connects the chains in the order those give.
INPUT=$build/3_scan.odb OUTPUT=$out/placed.odb \
  openroad -threads 4 -no_init -no_splash -exit tests/rtl_row/pseudo_place.tcl > "$out/place.log" 2>&1 \
  || cannot "made-up placement failed, see $out/place.log"
cp "$build/setup.tcl" "$out/setup.tcl"
FLOW=flow BUILD=$out THREADS=4 DESIGN=bcp SDC=constraints/func.sdc SCAN_CHAINS_CORE=$(setting SCAN_CHAINS_CORE) \
  SCAN_CHAINS_HCLK=$(setting SCAN_CHAINS_HCLK) INPUT=$out/placed.odb OUTPUT=$out/chains.odb \
  openroad -no_init -no_splash -exit flow/scan_stitch.tcl > "$out/stitch.log" 2>&1 \
  || cannot "the stitch failed, see $out/stitch.log"

# RTL CHECK ON EACH
for stage in floorplan scan chains; do
  case $stage in
    floorplan) database=$build/1_floorplan.odb ;;
    scan) database=$build/3_scan.odb ;;
    chains) database=$out/chains.odb ;;
  esac
  sed -e "s#^odb = .*#odb = \"$database\"#" -e "s#^synth = .*#synth = \"$build/synth.v\"#" signoff/bcp.toml \
    > "$out/$stage.toml"
  grep -q "^odb = \"$database\"" "$out/$stage.toml" || cannot "signoff/bcp.toml has no odb line"
  signoff run "$out/$stage.toml" --only rtl -j 4 -v --out "$out/signoff_$stage" > "$out/signoff_$stage.txt" 2>&1
  echo "$stage:"
  grep -E "^(PASS|FAIL|ERROR) +rtl|registers:|no partner|random" "$out/signoff_$stage.txt"
done

# SCAN SWAP
# The check's own netlists of the two stages.
python3 tests/rtl_row/scan_swap.py "$out/signoff_floorplan/layout/final.v" "$out/signoff_scan/layout/final.v" \
  | tee "$out/scan_swap.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || cannot "the scan stage differs from the floorplan by more than scan flops"

# VERDICT
passed=$(grep -lE "^PASS +rtl" "$out"/signoff_*.txt | wc -l)
if [ "$passed" -eq 3 ]; then
  echo "rtl_stages: PASS, the rtl check passes at the floorplan, the scan stage and with chains stitched"
  exit 0
fi
echo "rtl_stages: FAIL, the rtl check passes on $passed of the 3 stages, see $out"
exit 1
