#!/usr/bin/env python3
"""IR drop of the two levels against their shares of the drop limit.

usage: ir_split.py PARTITION_REPORT.json TOP_REPORT.json
"""
import json
import sys
from pathlib import Path

PARTITION_LIMIT = 0.6
TOP_LIMIT = 2.4
TOTAL_LIMIT = 3.0


def drop(path, level):
    if not Path(path).is_file():
        raise LookupError(f"no sign-off report {path}")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise LookupError(f"{path} is not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict) or "ir_drop_pct" not in figures:
        not_run = "ir" in report.get("not_run", [])
        raise LookupError(f"{path} has no ir_drop_pct" + (" (ir check not run)" if not_run else ""))
    value = figures["ir_drop_pct"]
    if not isinstance(value, (int, float)):
        raise LookupError(f"{path}: ir_drop_pct is {value!r}")
    print(f"FIGURE {level}_ir_drop_pct {value:.3f}")
    return float(value)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    misses = []
    values = {}
    for level, path, limit in (("lane_pair", sys.argv[1], PARTITION_LIMIT), ("simd_array", sys.argv[2], TOP_LIMIT)):
        try:
            values[level] = drop(path, level)
        except LookupError as error:
            misses.append(str(error))
            continue
        if values[level] > limit:
            misses.append(f"{level} drop {values[level]:.3f}% over its share {limit}%")
    if len(values) == 2:
        total = sum(values.values())
        print(f"FIGURE total_ir_drop_pct {total:.3f}")
        if total > TOTAL_LIMIT:
            misses.append(f"partition and top drops add to {total:.3f}%, over {TOTAL_LIMIT}%")
    for miss in misses:
        print(f"FAIL ir-split: {miss}")
    if misses:
        sys.exit(1)
    print(f"PASS ir-split: partition {values['lane_pair']:.3f}% (share {PARTITION_LIMIT}%), "
          f"top {values['simd_array']:.3f}% (share {TOP_LIMIT}%), sum {total:.3f}% (limit {TOTAL_LIMIT}%)")


if __name__ == "__main__":
    main()
