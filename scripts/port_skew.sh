#!/usr/bin/env bash
# Clock skew at port registers from both levels' sign-off reports, and across
# the partition boundary from the top's final layout.
#
# Environment: PARTITION_REPORT, TOP_REPORT, OUT, PARTITION_FF_LIB (the
# partition's fast view, which sets the boundary's limit), and DEF LEFS LIBS
# PARTITION_LIB SDC SPEF for scripts/port_skew.tcl.
set -uo pipefail

mkdir -p "$OUT"
status=0

# figures of the sign-off reports
python3 - "$PARTITION_REPORT" "$TOP_REPORT" <<'PY' || status=1
import json, sys
from pathlib import Path
missing = 0
for level, path in zip(("lane_pair", "simd_array"), sys.argv[1:]):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL port-skew {level}: no figures in {path} ({error})")
        missing += 1
        continue
    for name in ("clock_skew_ns", "port_skew_ns", "clock_latency_ns"):
        value = figures.get(name)
        if isinstance(value, (int, float)):
            print(f"FIGURE {level}_{name.replace('_ns', '_ps')} {1000 * value:.1f}")
        else:
            print(f"FAIL port-skew {level}: {path} has no {name}")
            missing += 1
sys.exit(1 if missing else 0)
PY

# the boundary's limit, from the partition's fast view (doc/spec.rst)
limit_line=$(python3 scripts/boundary_skew_limit.py "$PARTITION_FF_LIB") || { echo "$limit_line"; exit 1; }
echo "$limit_line"
SKEW_LIMIT_PS=$(echo "$limit_line" | awk '$1 == "boundary" { print $4 }')
[ -n "$SKEW_LIMIT_PS" ] || { echo "FAIL port-skew boundary: no limit in '$limit_line'"; exit 1; }
export SKEW_LIMIT_PS

command -v openroad > /dev/null || { echo "FAIL port-skew boundary: no openroad"; exit 1; }
openroad -exit -no_splash -threads 2 scripts/port_skew.tcl > "$OUT/boundary.log" 2>&1
grep -E '^(PASS|FAIL|FIGURE|parasitics|hop|u_part)' "$OUT/boundary.log"
grep -q '^PASS port-skew boundary' "$OUT/boundary.log" || { grep -q '^FAIL' "$OUT/boundary.log" || \
  echo "FAIL port-skew boundary: the timing session ended early (see $OUT/boundary.log)"; status=1; }

[ $status -eq 0 ] || exit 1
echo "PASS port-skew: every skew read"
