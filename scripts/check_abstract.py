"""A LEF abstract held to the final DEF of its block.

python3 scripts/check_abstract.py LEF DEF [--pins-on outline|notch]
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("deff")
parser.add_argument("--pins-on", choices=["outline", "notch"], default="outline")
arguments = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL abstract: {text}")


# DEF: design name, units, outline, pins and the layers of every wire
design = None
units = None
outline = []
def_pins = {}
wire_layers = set()
section = None
pin = None
layer = None
with open(arguments.deff) as definition:
    for line in definition:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            outline = list(zip(values[0::2], values[1::2]))
        elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "NETS", "SPECIALNETS"):
            section = None
        elif section == "PINS":
            match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
            if match:
                pin = {"name": match.group(1), "direction": None, "use": "SIGNAL", "shapes": [], "pending": []}
                def_pins[pin["name"]] = pin
            found = re.search(r"\+ DIRECTION (\w+)", line)
            if found:
                pin["direction"] = found.group(1)
            found = re.search(r"\+ USE (\w+)", line)
            if found:
                pin["use"] = found.group(1)
            for found in re.finditer(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                pin["pending"].append((found.group(1), *[int(value) for value in found.groups()[1:]]))
            found = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if found:
                x, y, orientation = int(found.group(1)), int(found.group(2)), found.group(3)
                if orientation != "N":
                    fault(f"pin {pin['name']} has orientation {orientation}, which this check does not read")
                for name, x1, y1, x2, y2 in pin["pending"]:
                    pin["shapes"].append((name, x + x1, y + y1, x + x2, y + y2))
                pin["pending"] = []
        elif section in ("NETS", "SPECIALNETS"):
            for found in re.finditer(r"(?:ROUTED|NEW|FIXED|SHIELD|COVER)\s+(M\d+)\b", line):
                wire_layers.add(found.group(1))

if design is None or units is None or len(outline) < 2 or not def_pins:
    sys.exit(f"FAIL abstract: {arguments.deff} has no design, units, outline or pins")
for pin in def_pins.values():
    for name, *_ in pin["shapes"]:
        wire_layers.add(name)

# LEF: macro, size, pins and obstructions, in um
with open(arguments.lef) as abstract:
    text = abstract.read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
if not macro:
    sys.exit(f"FAIL abstract: {arguments.lef} has no macro")
name, body = macro.groups()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
lef_pins = {}
for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
    direction = re.search(r"DIRECTION (\w+)", found.group(2))
    shapes = []
    current = None
    for line in found.group(2).splitlines():
        layer_match = re.match(r"\s*LAYER (\S+)", line)
        if layer_match:
            current = layer_match.group(1)
        rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if rect:
            shapes.append((current, *[round(float(value) * units) for value in rect.groups()]))
    lef_pins[found.group(1)] = {"direction": direction.group(1) if direction else None, "shapes": shapes}
obstructions = {}
obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
current = None
for line in (obstruction.group(1) if obstruction else "").splitlines():
    layer_match = re.match(r"\s*LAYER (\S+)", line)
    if layer_match:
        current = layer_match.group(1)
    rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if rect:
        obstructions.setdefault(current, []).append(tuple(round(float(value) * units) for value in rect.groups()))

# Size and origin
if len(outline) == 2:
    (left, bottom), (right, top) = outline
    outline = [(left, bottom), (left, top), (right, top), (right, bottom)]
xs = [x for x, _ in outline]
ys = [y for _, y in outline]
if name != design:
    fault(f"macro {name} is not the design {design}")
if min(xs) != 0 or min(ys) != 0:
    fault(f"the die does not start at the origin: {outline}")
if not size or (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) != (max(xs), max(ys)):
    fault(f"size {size.groups() if size else None} is not the die's bounding box {max(xs) / units} x {max(ys) / units}")

# Outline edges, and the two that meet at the L's inner corner
edges = [(outline[i], outline[(i + 1) % len(outline)]) for i in range(len(outline))]
area2 = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in edges)
inner = []
for i, ((x0, y0), (x1, y1)) in enumerate(edges):
    (_, _), (x2, y2) = edges[(i + 1) % len(edges)]
    turn = (x1 - x0) * (y2 - y1) - (y1 - y0) * (x2 - x1)
    if turn * area2 < 0:
        inner += [edges[i], edges[(i + 1) % len(edges)]]
if arguments.pins_on == "notch" and len(inner) != 2:
    fault(f"the outline has {len(inner) // 2} inner corners, not one: {outline}")


def on_edge(shape, edge):
    _, x1, y1, x2, y2 = shape
    (ax, ay), (bx, by) = edge
    if ax == bx:
        return ax in (x1, x2) and min(ay, by) <= y1 and y2 <= max(ay, by)
    return ay in (y1, y2) and min(ax, bx) <= x1 and x2 <= max(ax, bx)


def inside(x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in edges:
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


# Pins
for pin_name in sorted(set(def_pins) - set(lef_pins)):
    fault(f"port {pin_name} has no pin in the abstract")
for pin_name in sorted(set(lef_pins) - set(def_pins)):
    fault(f"pin {pin_name} is not a port of the design")
supply_pins = 0
signal_pins = 0
for pin_name in sorted(set(def_pins) & set(lef_pins)):
    pin = def_pins[pin_name]
    lef_pin = lef_pins[pin_name]
    if pin["direction"] != lef_pin["direction"]:
        fault(f"pin {pin_name} is {lef_pin['direction']} in the abstract and {pin['direction']} in the design")
    if pin["use"] in ("POWER", "GROUND"):
        # The abstract may state a strap as abutting pieces: each piece lies
        # on a strap, and the pieces add up to the straps.
        supply_pins += 1
        for shape in lef_pin["shapes"]:
            if not any(shape[0] == strap[0] and strap[1] <= shape[1] and strap[2] <= shape[2]
                       and shape[3] <= strap[3] and shape[4] <= strap[4] for strap in pin["shapes"]):
                fault(f"supply pin {pin_name} has a shape on no strap of the design: {shape}")
        area = sum((x2 - x1) * (y2 - y1) for _, x1, y1, x2, y2 in lef_pin["shapes"])
        straps = sum((x2 - x1) * (y2 - y1) for _, x1, y1, x2, y2 in pin["shapes"])
        if area != straps:
            fault(f"supply pin {pin_name} covers {area / units ** 2:.3f} um2 of its straps' {straps / units ** 2:.3f}")
        continue
    signal_pins += 1
    if sorted(lef_pin["shapes"]) != sorted(pin["shapes"]):
        fault(f"pin {pin_name} is {lef_pin['shapes']} in the abstract and {pin['shapes']} in the design")
    wanted = inner if arguments.pins_on == "notch" else edges
    for shape in pin["shapes"]:
        if not any(on_edge(shape, edge) for edge in wanted):
            fault(f"pin {pin_name} at {[value / units for value in shape[1:]]} does not touch the {arguments.pins_on}'s edge")

# Obstructions: the die on every layer in use, and nothing past the outline
for layer in sorted(wire_layers):
    if layer not in obstructions:
        fault(f"layer {layer} carries wires or pins but has no obstruction")
for layer, boxes in sorted(obstructions.items()):
    for x1, y1, x2, y2 in boxes:
        corners = [(x1 + 1, y1 + 1), (x1 + 1, y2 - 1), (x2 - 1, y1 + 1), (x2 - 1, y2 - 1)]
        if not all(inside(x, y) for x, y in corners) or not inside((x1 + x2) / 2, (y1 + y2) / 2):
            fault(f"obstruction on {layer} at {[value / units for value in (x1, y1, x2, y2)]} reaches past the outline")
    # The die is covered when every cell of the grid that the outline and the
    # boxes' edges make is in a box.
    cuts_x = sorted(set(xs) | {box[0] for box in boxes} | {box[2] for box in boxes})
    cuts_y = sorted(set(ys) | {box[1] for box in boxes} | {box[3] for box in boxes})
    open_cells = 0
    for left, right in zip(cuts_x, cuts_x[1:]):
        for bottom, top in zip(cuts_y, cuts_y[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if inside(x, y) and not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                open_cells += 1
    if open_cells and layer in wire_layers:
        fault(f"obstruction on {layer} leaves {open_cells} pieces of the die open")

print(f"abstract {name}: size {size.group(1) if size else '?'} x {size.group(2) if size else '?'} um, "
      f"{signal_pins} signal and {supply_pins} supply pins, obstructions on {len(obstructions)} layers, "
      f"{len(wire_layers)} layers in use")
if faults:
    print(f"FAIL abstract {name}: {len(faults)} faults")
    sys.exit(1)
print(f"PASS abstract {name}: pins equal to the design's and on the {arguments.pins_on}'s edge, obstructions cover the die")
