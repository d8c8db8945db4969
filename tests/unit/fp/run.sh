#!/usr/bin/env bash
# Builds and runs the fp_fma and fp_cmp unit testbenches under Verilator
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build}/unit_fp
seed=${SEED:-1}
jobs=2

mkdir -p "$build"

# The reference is built apart from the model so that its floating-point flags stay exact.
gcc -O2 -ffp-contract=off -frounding-math -c "$here/fp_ref.c" -o "$build/fp_ref.o"

total_passed=0
total_failed=0

for unit in fp_fma fp_cmp; do
  sources=("$rtl/simd_pkg.sv" "$rtl/$unit.sv")
  if [ "$unit" = fp_fma ]; then
    sources+=("$rtl/clock_gate.sv" "$root/tb/cells/ICGx2_ASAP7_75t_L.sv")
  fi

  rm -rf "$build/$unit"
  verilator --binary --timing -j "$jobs" -O1 \
    --top-module "tb_$unit" --Mdir "$build/$unit" -o "tb_$unit" \
    "${sources[@]}" "$here/tb_$unit.sv" "$build/fp_ref.o" -LDFLAGS -lm \
    > "$build/$unit.build.log" 2>&1 || {
      cat "$build/$unit.build.log"
      echo "$unit: testbench did not build"
      total_failed=$((total_failed + 1))
      continue
    }

  log="$build/$unit.log"
  "$build/$unit/tb_$unit" +seed="$seed" | tee "$log" || true
  line=$(grep -E "^$unit: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1 || true)
  if [ -z "$line" ]; then
    echo "$unit: testbench gave no result"
    total_failed=$((total_failed + 1))
    continue
  fi
  passed=$(echo "$line" | sed -E 's/.* ([0-9]+) passed.*/\1/')
  failed=$(echo "$line" | sed -E 's/.* ([0-9]+) failed$/\1/')
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
