#!/usr/bin/env python3
"""Routing layers of the top's signal wires, from its final DEF: the share of
the M6 and M7 tracks over each partition that they take (over the whole
partition and over the band of BAND_UM along its pin edge, which faces the
spine), and the wire of each long bus by layer.

usage: layer_use.py TOP.def PARTITION.lef [--tsv FOLDER]
"""
import re
import sys
from pathlib import Path

BAND_UM = 20.0
PITCH_UM = {"M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M6": True, "M7": False}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Cells with one input (A) and one output (Y) that a bus passes through
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d)")
SCAN_PINS = {"SI", "SE", "CLK"}
REGISTER_OUTPUTS = {"Q", "QN"}
TIE = re.compile(r"^TIE")

# Bus of a partition pin, by its name
PARTITION_PINS = [
    ("bc_", "broadcast"),
    ("io_rdata", "scatter"),
    ("io_rvalid", "scatter"),
    ("io_", "request"),
    ("red_", "reduction"),
    ("nb_", "neighbor"),
]

# Bus of a top-level unit, by its instance name
UNITS = [
    (re.compile(r"^(u_bc_\w+)\."), "broadcast"),
    (re.compile(r"^(u_iq_\w+)\."), "request"),
    (re.compile(r"^(u_sc_\w+)\."), "scatter"),
    (re.compile(r"^(u_red\.(?:g_\w+\[\d+\]|u_root|u_result\w*|res_\w+))"), "reduction"),
    (re.compile(r"^(u_\w+)\."), None),
]
BUSES = ["broadcast", "request", "scatter", "reduction", "neighbor"]


def fail(message):
    print(f"FAIL layer-use: {message}")
    sys.exit(1)


def read_partition(lef):
    text = Path(lef).read_text()
    macro = re.search(r"^MACRO (\S+)$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
    if not macro:
        fail(f"no macro with a size in {lef}")
    return macro.group(1), float(macro.group(2)), float(macro.group(3))


def read_def(path, master, width, height):
    """Instances' masters, partition boxes, and every signal net's
    connections and wire segments."""
    units = None
    masters = {}
    boxes = {}
    nets = []
    section = None
    layer = None
    last = None
    net = None
    in_connections = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                    continue
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) \+ .*?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    masters[name] = match.group(2)
                    if match.group(2) == master:
                        x, y = int(match.group(3)) / units, int(match.group(4)) / units
                        boxes[name] = (x, y, x + width, y + height)
                continue
            if section != "nets":
                continue
            start = re.match(r"\s*- (\S+)(.*)", line)
            if start:
                net = {"name": start.group(1), "pins": [], "wire": {}}
                nets.append(net)
                in_connections = True
                layer = None
                last = None
                rest = start.group(2)
            else:
                rest = line
            if in_connections:
                head = rest.split("+", 1)[0]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    net["pins"].append((inst.replace("\\", ""), pin.replace("\\", "")))
                if "+" in rest:
                    in_connections = False
                    rest = rest.split("+", 1)[1]
                else:
                    continue
            statement = re.search(r"(?:ROUTED|NEW) (\S+) (.*)", rest)
            if statement:
                layer = statement.group(1)
                last = None
                rest = statement.group(2)
            elif not rest.strip().startswith("("):
                continue
            if layer is None:
                continue
            for point in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                x = last[0] if point[0] == "*" else int(point[0]) / units
                y = last[1] if point[1] == "*" else int(point[1]) / units
                if last is not None:
                    net["wire"].setdefault(layer, []).append((last[0], last[1], x, y))
                last = (x, y)
    if units is None:
        fail(f"no units in {path}")
    if not boxes:
        fail(f"no instance of {master} in {path}")
    if not nets:
        fail(f"no signal net in {path}")
    return masters, boxes, nets


def partition_use(boxes, nets):
    middle = sorted(box[1] for box in boxes.values())[len(boxes) // 2]
    bands = {}
    for name, (x1, y1, x2, y2) in boxes.items():
        bands[name] = (x1, y1, x2, y1 + BAND_UM) if y1 >= middle else (x1, y2 - BAND_UM, x2, y2)
    wire = {}
    for net in nets:
        for layer in PITCH_UM:
            for ax, ay, bx, by in net["wire"].get(layer, []):
                for name, box in boxes.items():
                    for key, (x1, y1, x2, y2) in (("whole", box), ("band", bands[name])):
                        if HORIZONTAL[layer] and y1 <= ay <= y2:
                            length = max(0.0, min(max(ax, bx), x2) - max(min(ax, bx), x1))
                        elif not HORIZONTAL[layer] and x1 <= ax <= x2:
                            length = max(0.0, min(max(ay, by), y2) - max(min(ay, by), y1))
                        else:
                            continue
                        wire[(name, layer, key)] = wire.get((name, layer, key), 0.0) + length
    if not wire:
        fail("no routed M6 or M7 wire over the partitions")
    rows = []
    for name in sorted(boxes, key=lambda inst: int(re.sub(r"\D", "", inst) or 0)):
        x1, y1, x2, y2 = boxes[name]
        row = [name]
        for key in ("whole", "band"):
            for layer in ("M6", "M7"):
                span, across = (x2 - x1, y2 - y1) if HORIZONTAL[layer] else (y2 - y1, x2 - x1)
                if key == "band":
                    span, across = (x2 - x1, BAND_UM) if HORIZONTAL[layer] else (BAND_UM, x2 - x1)
                capacity = span * across / PITCH_UM[layer]
                row.append(100.0 * wire.get((name, layer, key), 0.0) / capacity)
        rows.append(row)
    return rows


def unit_of(inst, pin, boxes):
    if inst in boxes:
        for prefix, bus in PARTITION_PINS:
            if pin.startswith(prefix):
                return ("partition", inst), bus
        return ("partition", inst), None
    for pattern, bus in UNITS:
        match = pattern.match(inst)
        if match:
            return ("unit", match.group(1)), bus
    return None, None


def bus_wire(masters, boxes, nets):
    """Wire by layer of each bus: nets joined through buffers, inverters and
    delay cells into groups, and a group with two ends or more taken for a
    bus where one end is a partition's pin of that bus or, with no partition
    pin, a register output of one of its units. Scan and clock pins and ties
    are no ends."""
    parent = list(range(len(nets)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    through = {}
    for index, net in enumerate(nets):
        for inst, pin in net["pins"]:
            if inst != "PIN" and PASS_THROUGH.match(masters.get(inst, "")):
                through.setdefault(inst, []).append(index)
    for indices in through.values():
        for other in indices[1:]:
            parent[find(other)] = find(indices[0])

    groups = {}
    for index, net in enumerate(nets):
        group = groups.setdefault(find(index), {"nets": [], "ends": set(), "drivers": set(), "partition_buses": set()})
        group["nets"].append(index)
        for inst, pin in net["pins"]:
            if pin in SCAN_PINS or inst in through or TIE.match(masters.get(inst, "")):
                continue
            unit, bus = unit_of(inst, pin, boxes)
            group["ends"].add(unit or ("cell", inst))
            if unit is None or not bus:
                continue
            if unit[0] == "partition":
                group["partition_buses"].add(bus)
            elif pin in REGISTER_OUTPUTS:
                group["drivers"].add(bus)

    totals = {bus: {"groups": 0, "layers": {}} for bus in BUSES}
    for group in groups.values():
        if len(group["ends"]) < 2:
            continue
        if len(group["partition_buses"]) == 1:
            bus = next(iter(group["partition_buses"]))
        elif not group["partition_buses"] and len(group["drivers"]) == 1:
            bus = next(iter(group["drivers"]))
        else:
            continue
        totals[bus]["groups"] += 1
        for index in group["nets"]:
            for layer, segments in nets[index]["wire"].items():
                length = sum(abs(bx - ax) + abs(by - ay) for ax, ay, bx, by in segments)
                totals[bus]["layers"][layer] = totals[bus]["layers"].get(layer, 0.0) + length
    for bus in BUSES:
        if not totals[bus]["groups"]:
            fail(f"no routed net of the {bus} bus")
    return totals


def main():
    arguments = sys.argv[1:]
    tsv = None
    if "--tsv" in arguments:
        at = arguments.index("--tsv")
        if at + 1 >= len(arguments):
            fail(__doc__.strip().splitlines()[-1])
        tsv = Path(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) != 2:
        fail(__doc__.strip().splitlines()[-1])
    path, lef = arguments
    master, width, height = read_partition(lef)
    masters, boxes, nets = read_def(path, master, width, height)

    partitions = partition_use(boxes, nets)
    print(f"{'partition':10} {'M6 use':>7} {'M7 use':>7} {'M6 band':>8} {'M7 band':>8}")
    for name, *shares in partitions:
        print(f"{name:10} " + " ".join(f"{share:7.1f}%" for share in shares))

    totals = bus_wire(masters, boxes, nets)
    used = [layer for layer in LAYERS if any(totals[bus]["layers"].get(layer) for bus in BUSES)]
    print()
    print(f"{'bus':10} {'groups':>6} {'wire um':>9} " + " ".join(f"{layer:>6}" for layer in used))
    bus_rows = []
    for bus in BUSES:
        layers = totals[bus]["layers"]
        wire = sum(layers.values())
        shares = [100.0 * layers.get(layer, 0.0) / wire for layer in used]
        bus_rows.append((bus, totals[bus]["groups"], wire, shares))
        print(f"{bus:10} {totals[bus]['groups']:6d} {wire:9.0f} " + " ".join(f"{share:5.1f}%" for share in shares))

    if tsv:
        tsv.mkdir(parents=True, exist_ok=True)
        with open(tsv / "partitions.tsv", "w") as out:
            out.write("partition\tM6_whole_pct\tM7_whole_pct\tM6_band_pct\tM7_band_pct\n")
            for name, *shares in partitions:
                out.write(name + "".join(f"\t{share:.1f}" for share in shares) + "\n")
        with open(tsv / "buses.tsv", "w") as out:
            out.write("bus\tgroups\twire_um\t" + "\t".join(f"{layer}_pct" for layer in used) + "\n")
            for bus, groups, wire, shares in bus_rows:
                out.write(f"{bus}\t{groups}\t{wire:.0f}" + "".join(f"\t{share:.1f}" for share in shares) + "\n")


if __name__ == "__main__":
    main()
