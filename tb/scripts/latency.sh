#!/bin/sh
# Builds and runs the latency bench. With no arguments it runs on the RTL; otherwise the arguments
# replace the design sources (a netlist with its cell models, and -D definitions of the register names).
# LATENCY_OUT names the build folder (default build/latency).
set -e
cd "$(dirname "$0")/../.."

out=${LATENCY_OUT:-build/latency}
mkdir -p "$out"

if [ $# -eq 0 ]; then
  set -- rtl/simd_pkg.sv $(ls rtl/*.sv | grep -v '/simd_pkg\.sv$') rtl/macros/fakeram7_128x64.sv \
    tb/cells/ICGx2_ASAP7_75t_L.sv
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 2 \
  --top-module latency_tb -o latency --Mdir "$out" "$@" tb/op_driver.sv tb/latency_tb.sv > "$out/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$out/build.log"; exit 1; }

"$out/latency" +period_ns=1.111 | tee "$out/latency.log"
grep -v '^- ' "$out/latency.log" | grep -v '^FIGURE ' | tail -n 1 | grep -qx 'BENCH PASS'
