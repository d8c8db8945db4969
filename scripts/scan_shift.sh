#!/usr/bin/env bash
# Scan shift simulation of a final netlist: scripts/scan_shift.sh lane_pair|simd_array OUT_DIR
#
# Environment: CELL_MODELS, SRAM_MODEL, PARTITION_NETLIST, and TOP_NETLIST for simd_array.
set -uo pipefail

level=$1
out=$2
mkdir -p "$out"

fail() {
  echo "FAIL scan-shift $level: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "no $tool"
done
for file in "$CELL_MODELS" "$SRAM_MODEL" "$PARTITION_NETLIST"; do
  [ -f "$file" ] || fail "no file $file"
done

# chains of the partition, and of the top through the partitions' chains
python3 scripts/scan_chains.py "$PARTITION_NETLIST" lane_pair "$out/lane_pair" > "$out/lane_pair_chains.log" 2>&1
status=$?
[ "$level" = lane_pair ] || [ $status -ne 0 ] && cat "$out/lane_pair_chains.log"
[ $status -eq 0 ] || fail "the partition's chains could not be traced"
netlists=("$PARTITION_NETLIST")
defines=()
chains=$out/lane_pair

if [ "$level" = simd_array ]; then
  [ -f "${TOP_NETLIST:-}" ] || fail "no top netlist ${TOP_NETLIST:-}"
  python3 scripts/scan_chains.py "$TOP_NETLIST" simd_array "$out/simd_array" lane_pair "$out/lane_pair/chains.json" \
    > "$out/simd_array_chains.log" 2>&1
  status=$?
  cat "$out/simd_array_chains.log"
  [ $status -eq 0 ] || fail "the top's chains could not be traced"
  netlists+=("$TOP_NETLIST")
  defines=(-DSCAN_ARRAY)
  chains=$out/simd_array
fi

# build and shift
iverilog -g2012 -o "$out/scan_$level.vvp" -s scan_tb "${defines[@]}" "$CELL_MODELS" "$SRAM_MODEL" "${netlists[@]}" \
  tb/scan_tb.sv > "$out/build_$level.log" 2>&1 || { head -20 "$out/build_$level.log"; fail "bench does not build"; }
vvp -n "$out/scan_$level.vvp" +lengths="$chains/chain_length.hex" +inverts="$chains/chain_inverts.hex" \
  > "$out/shift_$level.log" 2>&1
grep -E '^(FAIL|FIGURE|PASS)' "$out/shift_$level.log" | sed "s/^FIGURE scan_/FIGURE ${level}_scan_/"
grep -q '^FAIL' "$out/shift_$level.log" && exit 1
grep -q '^PASS scan shift' "$out/shift_$level.log" || fail "the bench ended without a verdict (see $out/shift_$level.log)"
echo "PASS scan-shift $level"
