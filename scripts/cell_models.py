#!/usr/bin/env python3
"""Simulation models of the kit's cells, from its Liberty and LEF views.

usage: cell_models.py OUT.v LEF... -- LIB...
"""
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pins = []
        direction = {}
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pins = []
                direction = {}
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                direction[pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                direction[pin] = "SUPPLY"
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pins.append(pin)
                    pin = None
                elif words[1] == name:
                    macros[name] = {p: direction.get(p, "") for p in pins}
                    name = None
    return macros


# The clock gate has a statetable that Liberty readers skip: latch ENA | SE
# while CLK is low.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def main():
    if len(sys.argv) < 4 or "--" not in sys.argv:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    out = Path(sys.argv[1])
    lefs = sys.argv[2:split]
    libs = sys.argv[split + 1:]
    for path in lefs + libs:
        if not Path(path).is_file():
            sys.exit(f"cell models: no file {path}")

    with tempfile.TemporaryDirectory() as work:
        logic = Path(work) / "logic.v"
        script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib};" for lib in libs)
        script += f" write_verilog -noattr {logic}"
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            sys.exit(f"cell models: yosys failed\n{run.stderr}")
        text = logic.read_text()

    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))
    extra = []
    for name, pins in sorted(lef_macros(lefs).items()):
        if name in modelled:
            continue
        signal = [pin for pin, kind in pins.items() if kind != "SUPPLY"]
        if name.startswith("ICG") and set(signal) == {"CLK", "ENA", "SE", "GCLK"}:
            extra.append(CLOCK_GATE.format(name=name))
        elif not signal:
            extra.append(f"module {name};\nendmodule\n")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text + "\n" + "\n".join(extra))
    print(f"cell models: {len(modelled)} from Liberty, {len(extra)} clock gates and physical cells, in {out}")


if __name__ == "__main__":
    main()
