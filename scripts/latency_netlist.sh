#!/usr/bin/env bash
# Latency bench on the netlists: the top's final netlist, or its synthesized
# one until the final exists, with the partition's final netlist.
#
# Environment: TOP_FINAL, TOP_SYNTH, PARTITION_NETLIST, CELL_MODELS,
# SRAM_MODEL, OUT, and NAMES to replace the register names found in the
# netlists.
set -uo pipefail

fail() {
  echo "FAIL latency-netlist: $*"
  exit 1
}

mkdir -p "$OUT"
if [ -f "$TOP_FINAL" ]; then
  top=$TOP_FINAL
  echo "top netlist: $top (final)"
else
  top=$TOP_SYNTH
  echo "top netlist: $top (synthesized; no final netlist $TOP_FINAL yet)"
fi
for file in "$top" "$PARTITION_NETLIST" "$CELL_MODELS" "$SRAM_MODEL"; do
  [ -f "$file" ] || fail "no file $file"
done
command -v verilator > /dev/null || fail "no verilator"

names=${NAMES:-$OUT/register_names.sv}
if [ -z "${NAMES:-}" ]; then
  python3 scripts/latency_names.py "$top" "$PARTITION_NETLIST" "$names" || exit 1
fi
[ -f "$names" ] || fail "no register names $names"

# The partition is built once rather than inlined eight times.
printf '`verilator_config\nno_inline -module "lane_pair"\n' > "$OUT/partition.vlt"

LATENCY_OUT="$OUT/bench" bash tb/scripts/latency.sh rtl/simd_pkg.sv "$OUT/partition.vlt" "$CELL_MODELS" "$SRAM_MODEL" "$PARTITION_NETLIST" "$top" \
  "$names" > "$OUT/latency.log" 2>&1
status=$?
cp "$OUT/bench/build.log" "$OUT/build.log" 2> /dev/null
grep -E '^(probe|BENCH FAIL|FIGURE)|%Error' "$OUT/latency.log"
broadcast=$(sed -n 's/^FIGURE broadcast_cycles //p' "$OUT/latency.log")
reduction=$(sed -n 's/^FIGURE reduction_cycles //p' "$OUT/latency.log")
[ -n "$broadcast" ] && [ -n "$reduction" ] || fail "the bench printed no latency (see $OUT/latency.log)"
[ $status -eq 0 ] || fail "the bench failed (see $OUT/latency.log)"
[ "$broadcast" -le 6 ] && [ "$reduction" -le 8 ] || fail "broadcast $broadcast (bound 6), reduction $reduction (bound 8)"
echo "PASS latency-netlist: broadcast $broadcast cycles (bound 6, all 16 lanes in one cycle), reduction $reduction cycles (bound 8), on $top"
