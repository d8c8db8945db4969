#!/usr/bin/env bash
# Issue unit test: lints issue_unit, builds the testbench with Verilator and runs it
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/issue}
seed=${SEED:-1}

design=(
  "$root/rtl/simd_pkg.sv"
  "$root/tb/cells/ICGx2_ASAP7_75t_L.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/issue_unit.sv"
)

mkdir -p "$build"

# The reserved op bits are never read, and the package has constants for other units.
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module issue_unit "${design[@]}"

verilator --binary --timing -j 2 --top-module tb_issue --Mdir "$build/obj" -o tb_issue \
  "${design[@]}" "$here/tb_issue.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/tb_issue" +verilator+seed+"$seed" | tee "$build/run.log"
grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$build/run.log"
