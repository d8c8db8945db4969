#!/usr/bin/env python3
"""Design file of a speed grade for sign-off, written from another design file:
the core clock at the grade's period, taken from the grade's period.sdc, and
the workload run at that period, and the grade's own constraints. A bench
prefix moves the bench's files and cases to a patched copy of the sources."""

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--period-sdc", required=True)
    parser.add_argument("--bench-prefix", default="")
    args = parser.parse_args()

    with open(args.period_sdc) as sdc:
        found = re.findall(r"^set core_period (\d+(?:\.\d+)?)\s*$", sdc.read(), re.M)
    if len(found) != 1:
        sys.exit(f"grade design: expected one 'set core_period' in {args.period_sdc}, found {len(found)}")
    period_ns = float(found[0]) / 1000.0

    with open(args.source) as source:
        design = json.load(source)

    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade design: no single clk in {args.source}")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    bench = design["bench"]
    runs = [index for index, run in enumerate(bench["plusargs"]) if run.split()[0] == "+test=workload"]
    if len(runs) != 1 or "+period_ns=" in bench["plusargs"][runs[0]]:
        sys.exit(f"grade design: no single workload run without a period in {args.source}")
    bench["plusargs"][runs[0]] += f" +period_ns={period_ns:g}"

    if args.bench_prefix:
        bench["files"] = [args.bench_prefix + path for path in bench["files"]]
        bench["data"] = [args.bench_prefix + path for path in bench["data"]]
        if len(bench["data"]) != 1:
            sys.exit(f"grade design: expected one case folder in {args.source}")
        bench["plusargs"] = [f"{run} +case_root={bench['data'][0]}/" for run in bench["plusargs"]]

    # The flow's constraints are the grade's own, where it has them.
    grade_dir = os.path.dirname(args.period_sdc)
    sdcs = []
    for path in design["flow"]["sdc"]:
        grade_path = os.path.join(grade_dir, os.path.basename(path))
        sdcs.append(grade_path if os.path.exists(grade_path) else path)
    design["flow"]["sdc"] = sdcs

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"grade design: {args.out} at {period_ns:g} ns")


if __name__ == "__main__":
    main()
