#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

lanes=default
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes=$2; shift 2 ;;
    *) selected+=("$1"); shift ;;
  esac
done

# RUNS OF THE SIGN-OFF BENCH
runs=(
  "+test=workload +seed=1"
  "+test=fft_small +seed=2"
  "+test=fullscale +seed=3"
  "+test=bmu +seed=4"
  "+test=stream +seed=5"
  "+test=ahb_errors +seed=6"
  "+test=core_reset +seed=7"
  "+test=hclk_reset +seed=8"
  "+test=crossing_reset +seed=9 +hclk_ns=2.5031"
  "+test=config_collision +seed=10 +hclk_ns=2.4987"
)

folder=build/tb/lanes$lanes
mkdir -p "$folder"

# KIT CELL MODEL
# The sign-off tool models kit cells from Liberty; this latch-based gate stands in for the local build.
cat > "$folder/kit_cells.sv" <<'EOF'
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
EOF

# BUILD
defines=(+define+BCP_TB_MACRO_WATCH)
if [ "$lanes" != default ]; then
  defines+=(+define+BCP_TB_LANES="$lanes")
fi
rm -rf "$folder/obj"
verilator --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module bcp_tb -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 --Mdir "$folder/obj" \
  "${defines[@]}" -Itb -Itb/models \
  rtl/*.sv tb/models/*.v "$folder/kit_cells.sv" tb/bcp_tb_pkg.sv tb/bcp_tb.sv \
  > "$folder/build.log" 2>&1 || { grep -m5 "%Error" "$folder/build.log"; echo "build failed, see $folder/build.log"; exit 1; }
make -s -C "$folder/obj" -f Vbcp_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$folder/build.log" 2>&1 \
  || { echo "compile failed, see $folder/build.log"; exit 1; }

# RUNS
failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$plusargs" | sed 's/^+test=\([a-z_0-9]*\).*/\1/')
  if [ ${#selected[@]} -gt 0 ] && ! printf '%s\n' "${selected[@]}" | grep -qx "$test"; then
    continue
  fi
  log="$folder/run.$test.log"
  # shellcheck disable=SC2086
  timeout 600 "$folder/obj/bench" +verilator+seed+1 $plusargs +period_ns=1.0 > "$log" 2>&1
  status=$?
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  total=$(awk -v a="$total" -v b="${seconds:-0}" 'BEGIN { print a + b }')
  printf '%-45s %-4s %6s s  %s\n' "$name" "$verdict" "${seconds:-?}" "$(grep '^FIGURE ' "$log" | tr '\n' ' ')"
  [ $verdict = pass ] || grep -m3 -e MISMATCH -e "%Error" "$log" | sed 's/^/    /'
done
echo "LANES = $lanes: $failed failed, $total s of simulation"
[ $failed -eq 0 ]
