# The partition's abstract as the top reads it: obstructions clipped to the outline.
# python3 partition_abstract.py IN.lef OUT.lef
#
# The abstract blocks every layer that the partition uses over the bounding
# box of all its shapes. Its supply rails and straps stand up to 23 nm past
# the south edge, so the M5 obstruction covered the strip below the bus pins
# and no wire could reach a pin from the spine. Only supply metal lies outside
# the outline, and it stays in the abstract as the VDD and VSS pins.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit(f"partition_abstract: no SIZE in {source}")
width, height = (float(value) for value in size.groups())

obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not obstruction:
    sys.exit(f"partition_abstract: no OBS in {source}")


def clip(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    x1, x2 = max(x1, 0.0), min(x2, width)
    y1, y2 = max(y1, 0.0), min(y2, height)
    return f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"


number = r"(-?[\d.]+)"
clipped, count = re.subn(rf"RECT\s+{number}\s+{number}\s+{number}\s+{number}\s*;", clip, obstruction.group(1))
open(target, "w").write(text[: obstruction.start(1)] + clipped + text[obstruction.end(1) :])
print(f"partition_abstract: {count} obstruction rectangles clipped to {width:g} x {height:g} um")
