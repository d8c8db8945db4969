#!/usr/bin/env bash
# SLVT share and utilization of both levels' final layouts, and the SLVT share
# of the whole array (the top's cells and eight partitions).
#
# Environment: PARTITION_DEF, TOP_DEF, LEFS, PARTITION_LEF, OUT.
set -uo pipefail

limit=32
copies=8
mkdir -p "$OUT"
command -v openroad > /dev/null || { echo "FAIL slvt-share: no openroad"; exit 1; }

status=0
LEVEL=lane_pair DEF=$PARTITION_DEF LEFS="$LEFS" SLVT_LIMIT_PCT=$limit START_UTIL_PCT=54 \
  openroad -exit -no_splash -threads 1 scripts/slvt_share.tcl > "$OUT/lane_pair.log" 2>&1
grep -E '^(PASS|FAIL|FIGURE)|utilization' "$OUT/lane_pair.log"
grep -q '^PASS slvt-share' "$OUT/lane_pair.log" || status=1

LEVEL=simd_array DEF=$TOP_DEF LEFS="$LEFS $PARTITION_LEF" SLVT_LIMIT_PCT=$limit \
  openroad -exit -no_splash -threads 1 scripts/slvt_share.tcl > "$OUT/simd_array.log" 2>&1
grep -E '^(PASS|FAIL|FIGURE)|utilization' "$OUT/simd_array.log"
grep -q '^PASS slvt-share' "$OUT/simd_array.log" || status=1
grep -q '^FAIL' "$OUT/lane_pair.log" "$OUT/simd_array.log" || [ $status -eq 0 ] || \
  echo "FAIL slvt-share: a layout could not be read (see $OUT)"

# whole array
figure() { sed -n "s/^FIGURE $1 //p" "$2"; }
partition_cells=$(figure lane_pair_cells "$OUT/lane_pair.log")
partition_slvt=$(figure lane_pair_slvt_cells "$OUT/lane_pair.log")
top_cells=$(figure simd_array_cells "$OUT/simd_array.log")
top_slvt=$(figure simd_array_slvt_cells "$OUT/simd_array.log")
if [ -z "$partition_cells" ] || [ -z "$partition_slvt" ] || [ -z "$top_cells" ] || [ -z "$top_slvt" ]; then
  echo "FAIL slvt-share array: a level's cell counts are missing"
  exit 1
fi
share=$(awk -v pc="$partition_cells" -v ps="$partition_slvt" -v tc="$top_cells" -v ts="$top_slvt" -v n=$copies \
  'BEGIN { printf "%.2f", 100 * (ts + n * ps) / (tc + n * pc) }')
echo "FIGURE array_cells $((top_cells + copies * partition_cells))"
echo "FIGURE array_slvt_pct $share"
if awk -v s="$share" -v l=$limit 'BEGIN { exit !(s > l) }'; then
  echo "FAIL slvt-share array: SLVT $share%, limit $limit%"
  exit 1
fi
[ $status -eq 0 ] || exit 1
echo "PASS slvt-share: SLVT $share% of the array's cells, and each level within $limit%"
