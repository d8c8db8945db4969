"""Which of the die's windows the sign-off command's drc check ran on, over
one or more of its runs.

The drc check runs its deck on a sample of the die's windows a run (--seed
draws another sample), and leaves one clipped GDS of each in
build/signoff/NAME/drc/. This reads those clips, finds each one's window
from its shapes, and prints for each layout how many distinct windows the
runs covered and which windows of the outline none of them reached. A probe
for the records; it judges nothing.

    $PYTHON_EXE scripts/drc_windows.py RUN_OR_LIST ...
    $PYTHON_EXE scripts/drc_windows.py --save LIST --seed SEED RUN
    $PYTHON_EXE scripts/drc_windows.py --eco DEF CHANGES RUN_OR_LIST ...
    $PYTHON_EXE scripts/drc_windows.py --table RUN_OR_LIST ...
    $PYTHON_EXE scripts/drc_windows.py --cells RUN_OR_LIST ...

--table prints, in place of the summary, a reStructuredText table with a
row for each run: layout, seed, windows drawn, windows no earlier run of
that layout drew, markers and the drc check's seconds.

--save adds one finished run to LIST, a small text file for the run's
layout that keeps each run's seed, marker count, drc seconds and windows,
so that the clips can be deleted afterwards; keep the run's report.json.
The report does not name the seed, so it is given (default for a run
without --seed). A list is held to each of its runs' report.json when it
is read, and to the run's clips while they are still there.

With --cells, the windows that no run reached are also sorted by what the
layout's DEF places in them: windows where a logic cell of the level itself
stands (a cell other than filler, tap, decap or a macro such as a partition
or an SRAM, counted by its origin), and the rest, which hold only fill, taps,
the level's wires and the macros' own shapes.

With --eco, it also finds the windows that hold a cell that an ECO added or
a wire of a net that it routed again (CHANGES is the ECO stage's record),
from the ECO's final DEF, and prints how many of those the runs covered.

A run belongs to the layout whose DEF (the one beside a GDS among the
report's inputs) has the same sha256, so runs on other builds are never
counted together, and runs that drew the same windows count as one draw.
The die's windows are a grid of ceil(width / 10 um) by ceil(height / 10 um)
over the outline's bounding box, which must give the count the run's report
names ("ran on N of the die's M windows"). The outline is the clip's
polygon with the largest bounding box. The check also draws windows that
hold nothing, in an L's notch; those clips hold only a stray cell and are
counted as empty.
"""

import bisect
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

# The check clips each window grown by 0.6 um (seen on the via layers of
# every clip), and keeps whole the wires that cross it.
HALO = 0.6


def fail(message):
    sys.exit(f"drc windows: {message}")


def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"{run} has no report.json")
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"].get("drc")
    if check is None:
        fail(f"{run} has no drc check in its report")
    counts = None
    for note in check.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            counts = int(found.group(1)), int(found.group(2))
    if counts is None:
        fail(f"no window count among the drc notes of {run}")
    markers = check.get("figures", {}).get("drc_violations", {}).get("value")
    if markers is None or check.get("seconds") is None:
        fail(f"the drc check of {run} gives no marker count or no seconds")
    inputs = report.get("inputs", {})
    defs = [path for path in inputs if path.endswith(".def") and path[:-4] + ".gds" in inputs]
    if len(defs) != 1:
        fail(f"{run}: cannot tell the layout's DEF among {sorted(inputs)}")
    return {"name": report["name"], "sampled": counts[0], "total": counts[1],
            "markers": markers, "seconds": check["seconds"],
            "def": defs[0], "sha": inputs[defs[0]]}


def read_clip(path):
    """The clip's window (None for an empty one), and the outline and grid
    it was cut from."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = None
    largest = -1
    boxes = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            boxes.append(box)
            if box.area() > largest and (shape.is_box() or shape.is_polygon() or shape.is_simple_polygon()):
                outline, largest = shape, box.area()
    if outline is None:
        fail(f"{path} holds no outline")
    boxes.remove(outline.bbox())
    outline = db.DPolygon(outline.dbox) if outline.is_box() else outline.dpolygon
    die = outline.bbox()
    grid = (math.ceil(round(die.width(), 3) / 10), math.ceil(round(die.height(), 3) / 10))
    pitch = (die.width() / grid[0], die.height() / grid[1])
    points = " ".join(f"{round(point.x, 5)},{round(point.y, 5)}" for point in outline.each_point_hull())

    # The check also draws windows that hold nothing, such as those in an
    # L's notch. Their clip holds only the nearest cell, which does not tell
    # the window.
    extent = db.Box()
    for box in boxes:
        extent += box
    if extent.empty() or (extent.width() * layout.dbu < 2 and extent.height() * layout.dbu < 2):
        return None, grid, (die.left, die.bottom, die.right, die.top), points

    # Every shape of a clip touches its window grown by the halo, but for
    # the odd cell that is kept whole nearby. So a window fits the clip when
    # few of its shapes lie wholly beyond the grown window. Sorted edges give
    # a quick count (a shape beyond a corner counts twice), and the windows
    # that may fit are then counted exactly.
    unit = layout.dbu
    lefts = sorted(box.left for box in boxes)
    rights = sorted(box.right for box in boxes)
    bottoms = sorted(box.bottom for box in boxes)
    tops = sorted(box.top for box in boxes)
    allowed = max(64, 0.02 * len(boxes))
    fits = {}
    for column in range(grid[0]):
        for row in range(grid[1]):
            left = (die.left + column * pitch[0] - HALO) / unit
            right = (die.left + (column + 1) * pitch[0] + HALO) / unit
            bottom = (die.bottom + row * pitch[1] - HALO) / unit
            top = (die.bottom + (row + 1) * pitch[1] + HALO) / unit
            quick = (bisect.bisect_left(rights, left) + len(lefts) - bisect.bisect_right(lefts, right)
                     + bisect.bisect_left(tops, bottom) + len(bottoms) - bisect.bisect_right(bottoms, top))
            if quick > 2 * allowed:
                continue
            grown = db.Box(round(left), round(bottom), round(right), round(top))
            beyond = sum(1 for box in boxes if not box.touches(grown))
            if beyond <= allowed:
                fits[column, row] = beyond
    if not fits:
        fail(f"{path} fits no window")

    # Shapes along the notch's edge fit both the window cut by the edge and
    # the one beside it. The clip is the one with less of the outline, as
    # the other would have held shapes across its whole area.
    region = db.Region(outline.to_itype(unit))
    ranked = []
    for (column, row), beyond in fits.items():
        window = db.DBox(die.left + column * pitch[0], die.bottom + row * pitch[1],
                         die.left + (column + 1) * pitch[0], die.bottom + (row + 1) * pitch[1])
        ranked.append(((region & db.Region(window.to_itype(unit))).area(), beyond, (column, row)))
    ranked.sort()
    if len(ranked) > 1 and ranked[0][:2] == ranked[1][:2]:
        fail(f"{path} fits windows {ranked[0][2]} and {ranked[1][2]} alike")
    return ranked[0][2], grid, (die.left, die.bottom, die.right, die.top), points


def read_run(run, seed=None):
    report = read_report(run)
    clips = glob.glob(os.path.join(run, "drc", "window*.gds"))
    if len(clips) != report["sampled"]:
        fail(f"{run} names {report['sampled']} windows but holds {len(clips)} clips")
    windows = set()
    empty = 0
    shape = None
    for clip in clips:
        window, grid, die, outline = read_clip(clip)
        if grid[0] * grid[1] != report["total"]:
            fail(f"a grid of {grid[0]} x {grid[1]} is not the {report['total']} windows of {run}")
        if shape is not None and shape != (grid, die, outline):
            fail(f"the clips of {run} differ in their outline")
        shape = (grid, die, outline)
        if window is None:
            empty += 1
        elif window in windows:
            fail(f"two clips of {run} fall in window {window[0]},{window[1]}")
        else:
            windows.add(window)
    return dict(report, folder=os.path.realpath(run), seed=seed, windows=windows, empty=empty,
                grid=shape[0], die=shape[1], outline=shape[2])


# Saved lists: a layout line, its grid and outline, then one line a run
def layout_line(run):
    return f"layout {run['name']} {run['def']} {run['sha']}"


def shape_lines(run):
    grid, die = run["grid"], run["die"]
    return [f"grid {grid[0]} {grid[1]} die {' '.join(str(round(value, 5)) for value in die)}",
            f"outline {run['outline']}"]


def run_line(run):
    windows = " ".join(f"{column},{row}" for column, row in sorted(run["windows"]))
    return (f"run {run['folder']} seed {run['seed']} sampled {run['sampled']} total {run['total']} "
            f"markers {run['markers']} seconds {run['seconds']} empty {run['empty']} windows {windows}")


def read_list(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# written by scripts/drc_windows.py"):
        fail(f"{path} is not a list written by this script")
    header = {}
    runs = []
    for number, line in enumerate(lines[1:], 2):
        kind, _, rest = line.partition(" ")
        if kind in ("layout", "grid", "outline") and kind not in header and not runs:
            header[kind] = rest
        elif kind == "run" and len(header) == 3:
            found = re.fullmatch(r"(\S+) seed (\S+) sampled (\d+) total (\d+) markers (\d+) "
                                 r"seconds (\S+) empty (\d+) windows ((?:\d+,\d+ ?)+)", rest)
            if not found:
                fail(f"{path}:{number} is not a run line")
            folder, seed, sampled, total, markers, seconds, empty, windows = found.groups()
            runs.append({"folder": folder, "seed": seed, "sampled": int(sampled), "total": int(total),
                         "markers": int(markers), "seconds": float(seconds), "empty": int(empty),
                         "windows": {tuple(int(value) for value in pair.split(",")) for pair in windows.split()}})
        else:
            fail(f"{path}:{number} is out of place: {line[:60]}")
    if len(header) != 3:
        fail(f"{path} lacks its layout, grid or outline line")
    name, def_path, sha = header["layout"].split()
    found = re.fullmatch(r"(\d+) (\d+) die (\S+) (\S+) (\S+) (\S+)", header["grid"])
    if not found:
        fail(f"{path} has a grid line it cannot read")
    grid = (int(found.group(1)), int(found.group(2)))
    die = tuple(float(value) for value in found.groups()[2:])
    for run in runs:
        run.update({"name": name, "def": def_path, "sha": sha, "grid": grid, "die": die, "outline": header["outline"]})
        if len(run["windows"]) + run["empty"] != run["sampled"]:
            fail(f"{path}: {run['folder']} lists {len(run['windows'])} windows and {run['empty']} empty "
                 f"for {run['sampled']} drawn")
    return header, runs


def check_listed(path, listed, clips=True):
    """Hold a listed run to its report, and to its clips while they are
    there. A run whose folder is gone (a build folder cleared since) keeps
    the figures that --save read from its report and clips; that is said
    where the run is printed."""
    if not os.path.exists(listed["folder"]):
        listed["gone"] = True
        return
    report = read_report(listed["folder"])
    for key in ("name", "def", "sha", "sampled", "total", "markers", "seconds"):
        if report[key] != listed[key]:
            fail(f"{path}: {listed['folder']} has {key} {report[key]} in its report, {listed[key]} in the list")
    if clips and glob.glob(os.path.join(listed["folder"], "drc", "window*.gds")):
        run = read_run(listed["folder"], listed["seed"])
        for key in ("windows", "empty", "grid", "outline"):
            if run[key] != listed[key]:
                fail(f"{path}: the clips of {listed['folder']} differ from the list in their {key}")


def save(path, run):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    lines = [f"# written by scripts/drc_windows.py --save, a line for each finished drc run; add one with "
             f"$PYTHON_EXE scripts/drc_windows.py --save {os.path.relpath(os.path.abspath(path), root)} --seed SEED RUN"]
    if os.path.exists(path):
        header, runs = read_list(path)
        if header["layout"] != layout_line(run).partition(" ")[2]:
            fail(f"{run['folder']} is a run of {layout_line(run)}, {path} of layout {header['layout']}")
        if [f"grid {header['grid']}", f"outline {header['outline']}"] != shape_lines(run):
            fail(f"{run['folder']} has another grid or outline than {path}")
        for listed in runs:
            check_listed(path, listed, clips=False)
            if listed["folder"] == run["folder"]:
                fail(f"{run['folder']} is already in {path}")
        with open(path) as handle:
            lines = handle.read().splitlines()
    else:
        lines += [layout_line(run)] + shape_lines(run)
    lines.append(run_line(run))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"drc windows: {run['folder']} (seed {run['seed']}, {len(run['windows'])} windows) saved in {path}")


def outline_windows(run):
    left, bottom, right, top = run["die"]
    columns, rows = run["grid"]
    pitch = ((right - left) / columns, (top - bottom) / rows)
    points = [db.DPoint(*(float(value) for value in pair.split(","))) for pair in run["outline"].split()]
    region = db.Region(db.DPolygon(points).to_itype(0.0001))
    inside = set()
    for column in range(columns):
        for row in range(rows):
            window = db.DBox(left + column * pitch[0], bottom + row * pitch[1],
                             left + (column + 1) * pitch[0], bottom + (row + 1) * pitch[1])
            if not (region & db.Region(window.to_itype(0.0001))).is_empty():
                inside.add((column, row))
    return inside, pitch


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

    # a metal-only ECO adds no cell, so either kind alone will do
    if not added and not rerouted:
        fail(f"{changes_path} names neither an added cell nor a rerouted net")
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
        fail(f"{len(added) - len(found_cells)} added cells are not placed in {def_path}")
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
        fail(f"{len(rerouted) - found_nets} rerouted nets are not in {def_path}")
    return windows


# masters that are not the level's own logic
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def logic_cells(def_path, sha, grid_of):
    """Logic cells of the level by window, counted at each cell's origin;
    macros (a master without the kit's cell suffix) are left out. The DEF
    is read at its path from the current folder, and must be the runs' own."""
    if not os.path.isfile(def_path):
        fail(f"--cells: the layout's DEF {def_path} is not here")
    with open(def_path, "rb") as handle:
        raw = handle.read()
    if hashlib.sha256(raw).hexdigest() != sha:
        fail(f"--cells: {def_path} is not the DEF that the runs took (sha256 {sha[:12]})")
    text = raw.decode()
    if "\nCOMPONENTS" not in text or "END COMPONENTS" not in text:
        fail(f"--cells: {def_path} has no COMPONENTS section")
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = {}
    placed = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        placed += 1
        master = match.group(2)
        if NOT_LOGIC.match(master) or "_ASAP7_" not in master:
            continue
        window = grid_of(int(match.group(3)) / scale, int(match.group(4)) / scale)
        counts[window] = counts.get(window, 0) + 1
    if not placed:
        fail(f"--cells: no placed component in {def_path}")
    return counts


def report_layout(runs, cells=False):
    first = runs[0]
    print(f"drc windows: {first['name']}, {first['def']} {first['sha'][:12]}")
    for run in runs[1:]:
        if (run["grid"], run["outline"]) != (first["grid"], first["outline"]):
            fail(f"{run['folder']} and {first['folder']} share a DEF but not an outline")
    inside, pitch = outline_windows(first)
    covered = set()
    draws = {}
    for run in runs:
        new = run["windows"] - covered
        covered |= run["windows"]
        same = draws.setdefault(frozenset(run["windows"]), run["folder"])
        repeat = f", the same windows as {same}" if same != run["folder"] else ""
        seed = "not saved" if run["seed"] is None else run["seed"]
        empty = f" and {run['empty']} empty" if run["empty"] else ""
        gone = " (folder gone: as saved)" if run.get("gone") else ""
        print(f"drc windows:   {run['folder']}{gone}: seed {seed}, {len(run['windows'])} windows{empty}, "
              f"{len(new)} new, {run['markers']} markers, {run['seconds']:.0f} s{repeat}")
    outside = covered - inside
    if outside:
        fail(f"windows {sorted(outside)} were drawn but lie outside the outline")
    print(f"drc windows:   {len(runs)} runs, {len(draws)} draws: {len(covered)} of the {len(inside)} windows "
          f"that overlap the outline ({100 * len(covered) / len(inside):.1f}%); "
          f"the grid holds {first['grid'][0] * first['grid'][1]}")
    missed = sorted(inside - covered)
    if missed:
        left, bottom = first["die"][:2]
        print(f"drc windows:   {len(missed)} not drawn, by column,row and box in um:")
        for column, row in missed:
            print(f"drc windows:     {column},{row}  {left + column * pitch[0]:.2f} {bottom + row * pitch[1]:.2f} "
                  f"{left + (column + 1) * pitch[0]:.2f} {bottom + (row + 1) * pitch[1]:.2f}")
        if cells:
            counts = logic_cells(first["def"], first["sha"], lambda x, y: (int((x - left) // pitch[0]), int((y - bottom) // pitch[1])))
            with_logic = [window for window in missed if counts.get(window)]
            print(f"drc windows:   of those not drawn, {len(with_logic)} hold logic cells of the level "
                  f"({sum(counts[window] for window in with_logic)} cells; the drawn windows hold "
                  f"{sum(counts.get(window, 0) for window in covered)} of its {sum(counts.values())}), "
                  f"{len(missed) - len(with_logic)} only fill, taps, wires and macros")
            if with_logic:
                print("drc windows:   not drawn, with logic cells (column,row:cells): "
                      + " ".join(f"{column},{row}:{counts[(column, row)]}" for column, row in with_logic))
    return covered, pitch


def run_label(folder):
    """The run's folder and the checkout's build it lay in: CHECKOUT:NAME."""
    parts = folder.rstrip("/").split("/")
    if "build" in parts[:-1]:
        return f"{parts[parts.index('build') - 1]}:{parts[-1]}"
    return parts[-1]


def print_table(layouts):
    print(".. list-table::\n   :header-rows: 1\n")
    heads = ["layout (DEF sha256)", "run folder", "seed", "windows drawn (empty)", "new", "markers", "drc s"]
    print("\n".join(f"   {'*' if number == 0 else ' '} - {head}" for number, head in enumerate(heads)))
    for (name, _, sha), members in layouts.items():
        covered = set()
        for run in members:
            new = run["windows"] - covered
            covered |= run["windows"]
            cells = [f"``{name}`` ({sha[:12]})", f"``{run_label(run['folder'])}``",
                     "default" if run["seed"] in (None, "default") else run["seed"],
                     f"{len(run['windows'])} ({run['empty']})", str(len(new)), str(run["markers"]),
                     f"{run['seconds']:.0f}"]
            print("\n".join(f"   {'*' if number == 0 else ' '} - {cell}" for number, cell in enumerate(cells)))


def main(arguments):
    eco = save_to = seed = None
    table = False
    cells = False
    while arguments[:1] in (["--eco"], ["--save"], ["--seed"], ["--table"], ["--cells"]):
        option = arguments.pop(0)
        if option == "--table":
            table = True
        elif option == "--cells":
            cells = True
        elif option == "--eco":
            eco, arguments = arguments[:2], arguments[2:]
        elif option == "--save":
            save_to = arguments.pop(0) if arguments else None
        else:
            seed = arguments.pop(0) if arguments else None
    if not arguments:
        fail("name one or more sign-off run folders or saved lists")
    if save_to or seed:
        if not (save_to and seed and len(arguments) == 1 and os.path.isdir(arguments[0])):
            fail("--save LIST --seed SEED takes exactly one run folder")
        save(save_to, read_run(arguments[0], seed))
        return

    # every run once, from its folder or from a list
    runs = {}
    for source in arguments:
        if os.path.isdir(source):
            run = read_run(source)
            listed = runs.get(run["folder"])
            if listed and listed["windows"] != run["windows"]:
                fail(f"the clips of {run['folder']} differ from its saved list")
            runs.setdefault(run["folder"], run)
        elif os.path.isfile(source):
            for listed in read_list(source)[1]:
                check_listed(source, listed)
                run = runs.get(listed["folder"])
                if run and run["windows"] != listed["windows"]:
                    fail(f"the clips of {listed['folder']} differ from {source}")
                if run:
                    run["seed"] = listed["seed"]
                else:
                    runs[listed["folder"]] = listed
        else:
            fail(f"{source} is neither a run folder nor a saved list")

    layouts = {}
    for run in runs.values():
        layouts.setdefault((run["name"], run["def"], run["sha"]), []).append(run)
    if table:
        if eco:
            fail("--table and --eco go in separate runs")
        print_table(layouts)
        return
    covered = {}
    for key, members in layouts.items():
        covered[key] = report_layout(members, cells)

    if eco:
        with open(eco[0], "rb") as handle:
            sha = hashlib.sha256(handle.read()).hexdigest()
        keys = [key for key in layouts if key[2] == sha]
        if not keys:
            fail(f"no run is on {eco[0]} (sha256 {sha[:12]})")
        union, pitch = covered[keys[0]]
        left, bottom = layouts[keys[0]][0]["die"][:2]

        def grid_of(x, y):
            return int((x - left) // pitch[0]), int((y - bottom) // pitch[1])
        touched = eco_windows(eco[0], eco[1], grid_of)
        missed = sorted(touched - union)
        print(f"drc windows: the ECO touched {len(touched)} windows; the runs covered {len(touched) - len(missed)}, "
              f"{len(missed)} not covered")
        if missed:
            print("drc windows: not covered (column,row): " + " ".join(f"{column},{row}" for column, row in missed))


if __name__ == "__main__":
    main(sys.argv[1:])
