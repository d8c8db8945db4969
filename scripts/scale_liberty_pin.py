"""Copy of a Liberty file with every table of one pin's timing arcs scaled.

python3 scripts/scale_liberty_pin.py IN.lib PIN FACTOR OUT.lib
"""

import re
import sys

source, pin, factor, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

lines = open(source).read().split("\n")
depth = 0
pin_depth = None
scaled = 0
in_values = False
for number, line in enumerate(lines):
    if pin_depth is None and re.match(rf'\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*{{', line):
        pin_depth = depth
    if pin_depth is not None and re.match(r"\s*values\s*\(", line):
        in_values = True
        scaled += 1
    if in_values:
        lines[number] = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                               lambda match: f"{float(match.group(0)) * factor:g}", line)
        in_values = ");" not in line
    depth += line.count("{") - line.count("}")
    if pin_depth is not None and depth <= pin_depth and "}" in line:
        break

if not scaled:
    sys.exit(f"scale_liberty_pin: no tables under pin {pin} in {source}")
open(target, "w").write("\n".join(lines))
print(f"scale_liberty_pin: {scaled} tables of pin {pin} scaled by {factor:g} in {target}")
