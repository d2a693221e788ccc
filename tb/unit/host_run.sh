#!/bin/bash
# Builds and runs the host interface unit benches with Verilator and Icarus.
# Usage: tb/unit/host_run.sh [output folder], from the repository root.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rtl_host/unit}
mkdir -p "$out"

for tool in verilator iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

rtl=$root/rtl
models=$root/tb/models
memories="$rtl/bcp_sram_config.sv $rtl/bcp_sram_twiddle.sv $models/fakeram7_64x256.v $models/fakeram_256x64.v"
declare -A sources
sources[bus]="$rtl/bcp_ahb.sv $rtl/bcp_cfg.sv $rtl/bcp_sync.sv $rtl/bcp_reset_sync.sv $memories"
sources[cfg]="$rtl/bcp_cfg.sv $memories"
sources[stream]="$rtl/bcp_stream_in.sv $rtl/bcp_stream_out.sv $rtl/bcp_reset_sync.sv"

failed=0
for bench in bus cfg stream; do
  top=host_${bench}_tb
  bench_file=$root/tb/unit/$top.sv

  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $top \
    --Mdir "$out/$bench.verilator" -o $top $bench_file ${sources[$bench]} > "$out/$bench.verilator.build.log" 2>&1
  timeout 120 "$out/$bench.verilator/$top" > "$out/$bench.verilator.log" 2>&1

  # Random start values, as a gate-level run would have them.
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module $top --Mdir "$out/$bench.random" -o $top $bench_file ${sources[$bench]} > "$out/$bench.random.build.log" 2>&1
  for seed in 1 2; do
    timeout 120 "$out/$bench.random/$top" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/$bench.random$seed.log" 2>&1
  done

  iverilog -g2012 -s $top -o "$out/$bench.vvp" $bench_file ${sources[$bench]} > "$out/$bench.icarus.build.log" 2>&1
  timeout 300 vvp -n "$out/$bench.vvp" > "$out/$bench.icarus.log" 2>&1

  for sim in verilator random1 random2 icarus; do
    log=$out/$bench.$sim.log
    if grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
      echo "FAIL $bench ($sim): $log"
      failed=1
    else
      echo "PASS $bench ($sim)"
    fi
  done
done

exit $failed
