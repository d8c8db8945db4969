#!/usr/bin/env python3
"""Writes the except list of an ECO configuration's [frozen] table from the
ECO stage's record of the cells it added to the clock tree and removed.

usage: eco_frozen.py CHANGES CONFIG.toml

The list stands between the lines '# except: written by scripts/eco_frozen.py'
and '# except: end' of the configuration, which is rewritten in place.
"""
import sys

BEGIN = "# except: written by scripts/eco_frozen.py"
END = "# except: end"


def pattern(name):
    # the database escapes a bus bit's brackets; the check names them plainly
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    changes, config = sys.argv[1:3]
    clock = []
    removed = []
    for line in open(changes):
        kind, _, name = line.strip().partition(" ")
        if kind == "clock":
            clock.append(name)
        elif kind == "removed":
            removed.append(name)
        elif kind not in ("estimate", "added", "rerouted", "fill"):
            sys.exit("eco frozen: line not read: %s" % line.strip())
    if not clock and not removed:
        sys.exit("eco frozen: %s names no change" % changes)
    lines = [BEGIN, "except = ["]
    lines.append("  # flops, clock gate and clock buffer that the ECO adds to the clock tree (%d)" % len(clock))
    lines += ['  "%s",' % pattern(name) for name in clock]
    lines.append("  # gates left without a load once the changed registers took their new cones (%d)" % len(removed))
    lines += ['  "%s",' % pattern(name) for name in removed]
    lines += ["]", END]
    text = open(config).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit("eco frozen: %s has no single except block" % config)
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    open(config, "w").write(head + "\n".join(lines) + tail)
    print("eco frozen: %d clock-tree additions and %d removed cells in %s" % (len(clock), len(removed), config))


if __name__ == "__main__":
    main()
