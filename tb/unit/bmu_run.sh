#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rtl_bmu/unit}
mkdir -p "$out"

for tool in python3 verilator iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

rtl=$root/rtl
sources="$rtl/bcp_bmu.sv $rtl/bcp_bmu_fifo.sv $rtl/bcp_bmu_scrambler.sv $rtl/bcp_bmu_encoder.sv \
  $rtl/bcp_bmu_merge.sv $rtl/bcp_bmu_interleaver.sv $rtl/bcp_bmu_packer.sv"
bench=$root/tb/unit/bmu_tb.sv
cases=$out/cases.txt

if ! python3 "$root/tb/unit/bmu_cases.py" "$cases" > "$out/cases.log" 2>&1; then
  echo "FAIL vector generation: $out/cases.log"
  exit 1
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module bmu_tb \
  --Mdir "$out/verilator" -o bmu_tb $bench $sources > "$out/verilator.build.log" 2>&1
timeout 120 "$out/verilator/bmu_tb" +cases=$cases > "$out/verilator.log" 2>&1

# Random start values, as a gate-level run would have them, and a slow engine.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module bmu_tb --Mdir "$out/random" -o bmu_tb $bench $sources > "$out/random.build.log" 2>&1
for seed in 1 2; do
  timeout 120 "$out/random/bmu_tb" +cases=$cases +throttle=$((30 * seed)) +seed=$seed \
    +verilator+rand+reset+2 +verilator+seed+$seed > "$out/random$seed.log" 2>&1
done

iverilog -g2012 -s bmu_tb -o "$out/bmu.vvp" $bench $sources > "$out/icarus.build.log" 2>&1
timeout 300 vvp -n "$out/bmu.vvp" +cases=$cases +throttle=50 > "$out/icarus.log" 2>&1

failed=0
for sim in verilator random1 random2 icarus; do
  log=$out/$sim.log
  if grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    echo "FAIL bmu ($sim): $log"
    failed=1
  else
    echo "PASS bmu ($sim)"
  fi
done

exit $failed
