#!/usr/bin/env python3
"""Register names of the latency bench as the netlists spell them.

usage: latency_names.py TOP_NETLIST PARTITION_NETLIST OUT.sv

The kept registers keep their RTL names with a suffix that synthesis adds
($_DFF_P_, $_SDFF_PP0_ and so on), and the kit's flops give only QN, so each
name becomes the inverted QN of the one flop whose instance name starts with
the RTL name. OUT.sv holds `define lines and goes ahead of the bench.
"""
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def register(text, name, netlist):
    found = []
    for cell, instance in INSTANCE.findall(text):
        bare = instance.lstrip("\\")
        if bare == name or bare.startswith(name + "$") or bare == name + "_reg":
            found.append((cell, instance))
    if len(found) != 1:
        raise LookupError(f"{netlist}: {len(found)} flops named {name}")
    cell, instance = found[0]
    if not re.match(r"(SDFH|DFFHQN)", cell):
        raise LookupError(f"{netlist}: {instance} is a {cell}, not a flop with QN")
    reference = f"{instance} " if instance.startswith("\\") else instance
    return f"{reference}.QN"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    top, partition, out = sys.argv[1:4]
    lines = []
    try:
        for path in (top, partition):
            if not Path(path).is_file():
                raise LookupError(f"no netlist {path}")
        text = Path(top).read_text()
        issue = register(text, "u_issue.in_valid", top)
        lines.append(f"`define ISSUE_INPUT_VALID (~dut.{issue})")
        text = Path(partition).read_text()
        for lane in ("u_lane_even", "u_lane_odd"):
            for name in ("d_valid", "red_valid_m"):
                flop = register(text, f"{lane}.{name}", partition)
                lines.append(f"`define LATENCY_{lane}_{name}(part) (~dut.part.{flop})")
    except LookupError as error:
        print(f"FAIL latency-netlist: {error}")
        sys.exit(1)
    lines.append("`define LANE_REGISTER(part, lane, name) `LATENCY_``lane``_``name(part)")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("".join(line + "\n" for line in lines))
    for line in lines:
        print(line)


if __name__ == "__main__":
    main()
