#!/usr/bin/env python3
"""Replays a case folder through the model, checks its expected files and can print a trace."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_files  # noqa: E402
import simd_model as sm  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="case folders, such as tests/cases/hazards")
    parser.add_argument("--trace", action="store_true", help="print every op and transfer as it runs")
    parser.add_argument("--lane", type=int, default=None,
                        help="with --trace, also print this lane's registers after every op")
    args = parser.parse_args()

    failed = 0
    for folder in args.folders:
        items, mem_init, mem_expect, results = case_files.read_case(folder)
        system = None

        def registers(index):
            lanes = system.lanes
            values = lanes.regs[args.lane] + [lanes.neighbor[args.lane]]
            print("    lane %d%s: %s nb %s" % (
                args.lane, "" if lanes.enable[args.lane] else " (off)",
                " ".join("--------" if value is None else "%08x" % value for value in values[:-1]),
                "--------" if values[-1] is None else "%08x" % values[-1]))

        system = sm.System(mem_init, print if args.trace else None,
                           registers if args.trace and args.lane is not None else None)
        name = os.path.basename(os.path.normpath(folder))
        try:
            system.play(items)
        except sm.ModelError as error:
            print("%s: model error: %s" % (name, error))
            failed += 1
            continue
        problems = []
        if system.results != results:
            first = next((index for index, (got, want) in enumerate(zip(system.results, results))
                          if got != want), min(len(results), len(system.results)))
            problems.append("results differ from result %d on (%d expected, %d from the model)"
                            % (first, len(results), len(system.results)))
        if system.memory != mem_expect:
            words = [index for index in range(sm.MEM_WORDS) if system.memory[index] != mem_expect[index]]
            problems.append("%d memory words differ, first at %05x" % (len(words), words[0] * 16))
        print("%s: %s" % (name, "; ".join(problems) if problems else "expected files match"))
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
