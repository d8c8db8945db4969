#!/usr/bin/env python3
"""The boundary-skew limit of doc/spec.rst, from a partition's fast timing
view: the earliest change of an output that a top register captures (io_*
and red_*), less the partition's insertion delay, less the top register's
hold time and hold uncertainty, scaled from FF to SS by the top tree's
speed. Prints the limit in ps and the output that sets it."""

import argparse
import re
import sys

# the top register's hold time and the hold uncertainty at FF (ps)
HOLD_NEED_PS = 14.0
# the top tree's mean latency at FF over that at SS
TREE_FF_OVER_SS = 0.6
CAPTURED = re.compile(r"^(io_rvalid|io_rdata\[\d+\]|red_\w+(\[\d+\])?)$")


def first_value(block, table):
    match = re.search(table + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", block, re.S)
    return float(match.group(1).split(",")[0]) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fast_view")
    args = parser.parse_args()
    text = open(args.fast_view).read()

    tree = re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;.*?values\s*\(\s*\"([^\"]+)\"", text, re.S)
    if not tree:
        sys.exit(f"FAIL boundary skew limit: no max_clock_tree_path arc in {args.fast_view}")
    insertion = float(tree.group(1).split(",")[0])

    earliest = None
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        if not CAPTURED.match(name):
            continue
        end = text.find('\n    pin("', match.end())
        body = text[match.end():end if end > 0 else len(text)]
        if "direction : output" not in body:
            continue
        for arc in re.finditer(r"timing\(\)\s*\{(.*?)\n        \}", body, re.S):
            if "timing_type : rising_edge" not in arc.group(1):
                continue
            for table in ("cell_rise", "cell_fall"):
                value = first_value(arc.group(1), table)
                if value is not None and (earliest is None or value < earliest[0]):
                    earliest = (value, name)
    if earliest is None:
        sys.exit(f"FAIL boundary skew limit: no clock-to-output arc of a captured output in {args.fast_view}")

    after = earliest[0] - insertion
    limit = (after - HOLD_NEED_PS) / TREE_FF_OVER_SS
    if limit <= 0:
        sys.exit(f"FAIL boundary skew limit: {earliest[1]} changes {after:.1f} ps after the registers, no room for skew")
    print(f"boundary skew limit {limit:.1f} ps: {earliest[1]} changes {after:.1f} ps after the registers at FF "
          f"({earliest[0]:.1f} ps less {insertion:.1f} ps of insertion)")


if __name__ == "__main__":
    main()
