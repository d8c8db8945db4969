#!/usr/bin/env python3
"""Share of the M6 and M7 tracks over each partition that the top's routed
signal wires take, from the top's final DEF: over the whole partition, and
over the band of BAND um along its pin edge, which faces the spine.

usage: layer_use.py TOP.def PARTITION.lef
"""
import re
import sys

BAND_UM = 20.0
PITCH_UM = {"M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M6": True, "M7": False}


def fail(message):
    print(f"FAIL layer-use: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[-1])
    path, lef = sys.argv[1], sys.argv[2]
    with open(lef) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
    if not macro:
        fail(f"no macro with a size in {lef}")
    master, width, height = macro.group(1), float(macro.group(2)), float(macro.group(3))

    units = None
    boxes = {}
    wire = {}
    section = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                    continue
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
                if not boxes:
                    fail(f"no instance of {master} in {path}")
                middle = sorted(box[1] for box in boxes.values())[len(boxes) // 2]
                bands = {}
                for name, (x1, y1, x2, y2) in boxes.items():
                    if y1 >= middle:
                        bands[name] = (x1, y1, x2, y1 + BAND_UM)
                    else:
                        bands[name] = (x1, y2 - BAND_UM, x2, y2)
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = re.match(rf"\s*- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    x, y = int(match.group(2)) / units, int(match.group(3)) / units
                    boxes[match.group(1)] = (x, y, x + width, y + height)
            elif section == "nets":
                statement = re.search(r"(?:ROUTED|NEW) (\S+) (.*)", line)
                if statement:
                    layer = statement.group(1)
                    last = None
                    rest = statement.group(2)
                elif line.strip().startswith("("):
                    rest = line
                else:
                    continue
                if layer not in PITCH_UM:
                    continue
                for point in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                    x = last[0] if point[0] == "*" else int(point[0]) / units
                    y = last[1] if point[1] == "*" else int(point[1]) / units
                    if last is not None:
                        for name, box in boxes.items():
                            for key, (x1, y1, x2, y2) in (("whole", box), ("band", bands[name])):
                                if HORIZONTAL[layer] and y1 <= y <= y2:
                                    length = max(0.0, min(max(x, last[0]), x2) - max(min(x, last[0]), x1))
                                elif not HORIZONTAL[layer] and x1 <= x <= x2:
                                    length = max(0.0, min(max(y, last[1]), y2) - max(min(y, last[1]), y1))
                                else:
                                    continue
                                wire[(name, layer, key)] = wire.get((name, layer, key), 0.0) + length
                    last = (x, y)

    if units is None:
        fail(f"no units in {path}")
    if not boxes:
        fail(f"no instance of {master} in {path}")
    if not wire:
        fail(f"no routed M6 or M7 wire over the partitions in {path}")

    print(f"{'partition':10} {'M6 use':>7} {'M7 use':>7} {'M6 band':>8} {'M7 band':>8}")
    for name in sorted(boxes):
        x1, y1, x2, y2 = boxes[name]
        row = [name]
        for key in ("whole", "band"):
            for layer in ("M6", "M7"):
                span, across = (x2 - x1, y2 - y1) if HORIZONTAL[layer] else (y2 - y1, x2 - x1)
                if key == "band":
                    span, across = (x2 - x1, BAND_UM) if HORIZONTAL[layer] else (BAND_UM, x2 - x1)
                capacity = span * across / PITCH_UM[layer]
                row.append(f"{100.0 * wire.get((name, layer, key), 0.0) / capacity:6.1f}%")
        print(f"{row[0]:10} {row[1]:>7} {row[2]:>7} {row[3]:>8} {row[4]:>8}")


if __name__ == "__main__":
    main()
