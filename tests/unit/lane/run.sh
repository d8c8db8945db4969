#!/usr/bin/env bash
# lane_pair unit test: lint, Verilator runs at three partition positions, four-state runs at both chain ends
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/lane}
seed=${SEED:-1}

design=(
  "$root/rtl/simd_pkg.sv"
  "$root/tb/cells/ICGx2_ASAP7_75t_L.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/macros/fakeram7_128x64.sv"
  "$root/rtl/sram_bank.sv"
  "$root/rtl/regfile.sv"
  "$root/rtl/enable_stack.sv"
  "$root/rtl/red_node.sv"
  "$root/rtl/fp_fma.sv"
  "$root/rtl/fp_cmp.sv"
  "$root/rtl/lane.sv"
  "$root/rtl/lane_pair.sv"
)

mkdir -p "$build"
passed=0
failed=0

# one run's closing line decides it
count() {
  local name=$1 log=$2
  if grep -Eq "^lane_pair part [0-9]+ seed [0-9]+: [0-9]+ cycles, [1-9][0-9]* checks, 0 errors$" "$log"; then
    passed=$((passed + 1))
  else
    echo "$name failed"
    failed=$((failed + 1))
  fi
}

# The package holds constants of other units.
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module lane_pair "${design[@]}"

if verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_lane_pair --Mdir "$build/obj" -o tb_lane_pair \
     "${design[@]}" "$here/tb_lane_pair.sv" > "$build/build.log" 2>&1; then
  for part in 0 3 7; do
    log="$build/part$part.log"
    "$build/obj/tb_lane_pair" +part="$part" +seed="$seed" > "$log" 2>&1 || true
    grep '^lane_pair\|ERROR' "$log" | head -n 20
    count "Verilator part $part" "$log"
  done

  # The bank check must fail on a forced conflict.
  log="$build/bank_conflict_bad.log"
  "$build/obj/tb_lane_pair" +part=0 +seed="$seed" +force_bank_conflict > "$log" 2>&1 || true
  if grep -q 'I/O and compute use bank mask' "$log" && ! grep -Eq ' 0 errors$' "$log"; then
    echo "bank check fails on a forced conflict, as it must"
    passed=$((passed + 1))
  else
    echo "bank check missed a forced conflict"
    failed=$((failed + 1))
  fi
else
  cat "$build/build.log"
  echo "Verilator build failed"
  failed=$((failed + 3))
fi

# Four states: no unknown may reach an output after reset.
for part in 0 7; do
  log="$build/four_state_part$part.log"
  "$root/tools/fourstate_sim.sh" "${design[@]}" "$here/tb_lane_pair.sv" --top tb_lane_pair --seed "$seed" \
    +part="$part" +seed="$seed" > "$log" 2>&1 || true
  grep '^lane_pair\|ERROR' "$log" | head -n 20
  count "four-state part $part" "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
