#!/usr/bin/env bash
# Unit test of the control slave, the command crossing and the resets in Verilator
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit/ctrl}"

design=(
  "$root/tb/cells/ICGx2_ASAP7_75t_L.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/ahb_slave.sv"
  "$root/rtl/cmd_crossing.sv"
  "$root/rtl/ctrl_core.sv"
  "$root/rtl/reset_ctrl.sv"
)
bench=(
  "$here/io_standin.sv"
  "$here/tb_ctrl.sv"
)

mkdir -p "$build"
rm -f "$build"/*.log

# Address bits 1:0, htrans[0] and status bit 0 of the core's word are not read.
for top in ahb_slave cmd_crossing ctrl_core reset_ctrl; do
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module "$top" "${design[@]}" "$root/rtl/sync_2ff.sv"
done

# One build with the real synchronizer, and one in which every synchronizer
# may take a cycle more, at random, to reach the races between them.
options=(--binary --timing --sched-zero-delay --timescale 1ps/1ps -j 2 --top-module tb_ctrl)
verilator "${options[@]}" --Mdir "$build/plain" -o tb_ctrl "${design[@]}" "$root/rtl/sync_2ff.sv" "${bench[@]}"
verilator "${options[@]}" --Mdir "$build/jitter" -o tb_ctrl "${design[@]}" "$here/sync_2ff_jitter.sv" "${bench[@]}"

# hclk at several phases against clk, then many runs of the jitter build with
# hclk slightly off 450 MHz, so that the phase drifts during each run.
runs=()
for phase in 0 277 555 833 1100; do
  runs+=("plain +phase=$phase")
done
runs+=("plain +phase=400 +hclk_half=1117")
for seed in $(seq 1 64); do
  runs+=("jitter +phase=$((seed * 97 % 2222)) +hclk_half=$((1101 + seed % 21)) +verilator+seed+$seed")
done

for run in "${runs[@]}"; do
  read -r model arguments <<< "$run"
  name="$(echo "$run" | tr -c 'a-z0-9\n' '_')"
  # shellcheck disable=SC2086
  "$build/$model/tb_ctrl" $arguments > "$build/$name.log" 2>&1 || {
    tail -n 40 "$build/$name.log"
    echo "FAIL: tb_ctrl $run"
    exit 1
  }
done

# outcomes of the reset sweeps over all runs
cat "$build"/*.log | awk '
  /^core reset sweep/ { ok += $4; lost += $6; late += $10 }
  /^fabric reset sweep/ { caught += $4 }
  /^doorbell wait states/ { if (least == "" || $4 < least) least = $4; if ($6 > most) most = $6 }
  END {
    printf "core reset sweep: %d OKAY, %d ERROR not queued, %d ERROR queued then reset\n", ok, lost, late
    printf "fabric reset sweep: %d doorbells caught\n", caught
    printf "doorbell wait states: %d to %d\n", least, most
  }'
echo "PASS: tb_ctrl, ${#runs[@]} runs"
