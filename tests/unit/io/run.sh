#!/bin/bash
# I/O channel unit test with Verilator (SEED picks the random seed; with
# VERILATOR_EXTRA=--trace, +trace=FILE on the run writes a waveform)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out="$(readlink -f build)/unit/io"
mkdir -p "$out"
seed="${SEED:-1}"
extra="${VERILATOR_EXTRA:-}"

verilator --binary --timing --timescale 1ns/1ps --build-jobs 2 $extra -Wno-fatal -Wno-lint -Wno-style \
  --top-module io_channel_tb -Mdir "$out/obj" \
  tb/cells/ICGx2_ASAP7_75t_L.sv \
  rtl/clock_gate.sv rtl/io_burst_gen.sv rtl/io_write_channel.sv rtl/io_channel.sv \
  tests/unit/io/io_tb_pkg.sv tests/unit/io/axi_memory_model.sv tests/unit/io/io_bank_model.sv \
  tests/unit/io/io_channel_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/Vio_channel_tb" "+seed=$seed" | tee "$out/run.log"
grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$out/run.log"
