#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rtl_core/unit}
mkdir -p "$out"

for tool in python3 verilator iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

# KIT CELL MODEL
# The clock gate cell has no model in the repository, so a latch-based stand-in is written here.
cat > "$out/kit_cells.v" <<'MODEL'
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg open_latch;
  always @(CLK or ENA or SE) if (!CLK) open_latch <= ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
MODEL

sources="$(ls $root/rtl/*.sv) $out/kit_cells.v $(ls $root/tb/models/*.v)"
status=0

# LANE ARITHMETIC
iverilog -g2012 -o "$out/lane.vvp" "$root/tb/unit/core_lane_tb.sv" "$root/rtl/bcp_lane.sv" > "$out/lane.build.log" 2>&1
timeout 300 vvp -n "$out/lane.vvp" > "$out/lane.log" 2>&1
if grep -q "LANE PASS" "$out/lane.log"; then
  echo "PASS lane"
else
  echo "FAIL lane: $out/lane.log"
  status=1
fi

# KERNEL PROGRAMS
if ! python3 "$root/tb/unit/core_cases.py" --out "$out/case" > "$out/case.log" 2>&1; then
  echo "FAIL case generation: $out/case.log"
  exit 1
fi

for lanes in 4 2; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module core_top_tb -GLANES=$lanes \
    --Mdir "$out/verilator$lanes" -o core_tb "$root/tb/unit/core_top_tb.sv" $sources > "$out/verilator$lanes.build.log" 2>&1
  timeout 300 "$out/verilator$lanes/core_tb" +case="$out/case" +pace=70 > "$out/verilator$lanes.log" 2>&1
  if grep -q "CORE PASS" "$out/verilator$lanes.log"; then
    echo "PASS verilator lanes $lanes"
  else
    echo "FAIL verilator lanes $lanes: $out/verilator$lanes.log"
    status=1
  fi

  iverilog -g2012 -P core_top_tb.LANES=$lanes -s core_top_tb -o "$out/icarus$lanes.vvp" \
    "$root/tb/unit/core_top_tb.sv" $sources > "$out/icarus$lanes.build.log" 2>&1
  timeout 600 vvp -n "$out/icarus$lanes.vvp" +case="$out/case" +pace=100 > "$out/icarus$lanes.log" 2>&1
  if grep -q "CORE PASS" "$out/icarus$lanes.log"; then
    echo "PASS icarus lanes $lanes"
  else
    echo "FAIL icarus lanes $lanes: $out/icarus$lanes.log"
    status=1
  fi
done

exit $status
