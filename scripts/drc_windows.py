"""Which of the die's windows the sign-off command's drc check ran on, over
one or more of its runs.

The drc check runs its deck on a sample of the die's windows a run (--seed
draws another sample), and leaves one clipped GDS of each in
build/signoff/NAME/drc/. This reads those clips, finds each one's window
from its shapes, and prints how many distinct windows each run covered and
all runs together. A probe for the records; it judges nothing.

    $PYTHON_EXE scripts/drc_windows.py build/signoff/simd_array build/signoff/drc_seed1 ...
    $PYTHON_EXE scripts/drc_windows.py --eco DEF CHANGES RUN ...

With --eco, it also finds the windows that hold a cell that an ECO added or
a wire of a net that it routed again (CHANGES is the ECO stage's record),
from the ECO's final DEF, and prints how many of those the runs covered.

The die's windows are taken as a grid of ceil(width / 10 um) by
ceil(height / 10 um) over the bounding box, which must give the count the
run's report names ("ran on N of the die's M windows"). A clip's window is
the one holding the centre of the box round those of its layers that were
cut to about a window (under 15 um a side); layers that run past it are the
die's boundary and shapes that stand across the clip. The windows that
overlap the die's outline (the clip's polygon with the largest bounding
box, a rectangle's included) are counted too: an L leaves its notch's
windows empty.
"""

import glob
import json
import math
import os
import re
import sys

import klayout.db as db


def report_windows(run):
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    check = report["checks"].get("drc")
    if check is None:
        sys.exit(f"drc windows: {run} has no drc check in its report")
    for note in check.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), int(found.group(2))
    sys.exit(f"drc windows: no window count among the drc notes of {run}")


def window_of(layout, path, die, pitch):
    top = layout.top_cell()
    box = None
    for layer in layout.layer_indexes():
        shapes = top.dbbox_per_layer(layer)
        if shapes.empty() or shapes.width() > 15 or shapes.height() > 15:
            continue
        box = shapes if box is None else box + shapes
    if box is None:
        sys.exit(f"drc windows: no layer of {path} is cut to a window")
    centre = box.center()
    return int((centre.x - die.left) // pitch[0]), int((centre.y - die.bottom) // pitch[1])


def outline_windows(layout, die, grid, pitch):
    """The grid's windows that overlap the die's outline: the polygon of the
    clip with the largest bounding box, which is the die's boundary."""
    top = layout.top_cell()
    outline = None
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            if shape.is_box():
                polygon = db.DPolygon(shape.dbox)
            elif shape.is_polygon() or shape.is_simple_polygon():
                polygon = shape.dpolygon
            else:
                continue
            if outline is None or polygon.bbox().area() > outline.bbox().area():
                outline = polygon
    if outline is None:
        return None
    columns, rows = grid
    pitch_x, pitch_y = pitch
    region = db.Region(outline.to_itype(layout.dbu))
    inside = 0
    for column in range(columns):
        for row in range(rows):
            window = db.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                             die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)
            if not (region & db.Region(window.to_itype(layout.dbu))).is_empty():
                inside += 1
    return inside


def eco_windows(def_path, changes_path, grid_of):
    """Windows that hold a cell added by the ECO or a wire of a net that it
    routed again, by the DEF's placements and routed points."""
    added, rerouted = set(), set()
    with open(changes_path) as handle:
        for line in handle:
            kind, _, name = line.strip().partition(" ")
            if kind in ("added", "clock"):
                added.add(name.replace("\\", ""))
            elif kind == "rerouted":
                rerouted.add(name.replace("\\", ""))
    if not added or not rerouted:
        sys.exit(f"drc windows: {changes_path} names no added cell or no rerouted net")
    text = open(def_path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    windows = set()
    found_cells = set()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        name = match.group(1).replace("\\", "")
        if name in added:
            found_cells.add(name)
            windows.add(grid_of(int(match.group(3)) / scale, int(match.group(4)) / scale))
    if len(found_cells) != len(added):
        sys.exit(f"drc windows: {len(added) - len(found_cells)} added cells are not placed in {def_path}")
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    found_nets = 0
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in rerouted:
            continue
        found_nets += 1
        # a segment's points; RECT and VIRTUAL patches sit at a point already counted
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", block)[1:]:
            if re.search(r"\b(?:RECT|VIRTUAL|POLYGON)\b", segment):
                continue
            last = None
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment):
                x = last[0] if x == "*" else int(x) / scale
                y = last[1] if y == "*" else int(y) / scale
                if last is not None:
                    steps = max(1, int(max(abs(x - last[0]), abs(y - last[1])) / 2))
                    for step in range(steps + 1):
                        windows.add(grid_of(last[0] + (x - last[0]) * step / steps, last[1] + (y - last[1]) * step / steps))
                else:
                    windows.add(grid_of(x, y))
                last = (x, y)
    if found_nets != len(rerouted):
        sys.exit(f"drc windows: {len(rerouted) - found_nets} rerouted nets are not in {def_path}")
    return windows


def main(runs):
    eco = None
    if runs[:1] == ["--eco"]:
        eco = runs[1:3]
        runs = runs[3:]
    if not runs:
        sys.exit("drc windows: name one or more sign-off run folders")
    covered = {}
    total = None
    for run in runs:
        sampled, windows = report_windows(run)
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if len(clips) != sampled:
            sys.exit(f"drc windows: {run} names {sampled} windows but holds {len(clips)} clips")
        cells = set()
        in_outline = None
        for clip in clips:
            layout = db.Layout()
            layout.read(clip)
            die = layout.top_cell().dbbox()
            grid = (math.ceil(round(die.width(), 3) / 10), math.ceil(round(die.height(), 3) / 10))
            if grid[0] * grid[1] != windows:
                sys.exit(f"drc windows: a grid of {grid[0]} x {grid[1]} is not the {windows} windows of {run}")
            pitch = (die.width() / grid[0], die.height() / grid[1])
            cells.add(window_of(layout, clip, die, pitch))
            if in_outline is None:
                in_outline = outline_windows(layout, die, grid, pitch)
        if total is not None and total != windows:
            sys.exit(f"drc windows: {run} has {windows} windows, another run {total}")
        total = windows
        covered[run] = cells
        print(f"drc windows: {run}: {sampled} clips, {len(cells)} distinct windows")
    union = set().union(*covered.values())
    print(f"drc windows: all {len(runs)} runs: {len(union)} distinct windows of {total} ({100 * len(union) / total:.1f}%)")
    if in_outline and in_outline < len(union):
        sys.exit(f"drc windows: the outline found holds {in_outline} windows, fewer than the {len(union)} covered")
    if in_outline:
        print(f"drc windows: {in_outline} of the {total} windows overlap the die's outline; "
              f"the runs covered {100 * len(union) / in_outline:.1f}% of those")
    else:
        print("drc windows: no outline polygon found in the clips, so the windows inside it were not counted")
    if eco:
        def grid_of(x, y):
            return int((x - die.left) // pitch[0]), int((y - die.bottom) // pitch[1])
        touched = eco_windows(eco[0], eco[1], grid_of)
        missed = sorted(touched - union)
        print(f"drc windows: the ECO touched {len(touched)} windows; the runs covered {len(touched) - len(missed)}, "
              f"{len(missed)} not covered")
        if missed:
            print("drc windows: not covered (column, row of 10 um windows from the die's corner): "
                  + " ".join(f"{column},{row}" for column, row in missed))


if __name__ == "__main__":
    main(sys.argv[1:])
