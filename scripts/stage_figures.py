#!/usr/bin/env python3
"""Figures of every stage of both levels from a build folder, as one table,
and the comparison of two builds, which fails on any difference.

usage: stage_figures.py [--marker KIND=REGEX ...] table BUILD [OUT.tsv]
       stage_figures.py [--marker KIND=REGEX ...] compare BUILD_A BUILD_B [OUT.tsv]

A build is a build folder or a table written by the first form. The router's
summary lines are named by --marker, since their wording belongs to the tool.
"""
import hashlib
import os
import re
import sys

# Stages of each level: log, figures that its report must print, router
# summary lines that must appear, and the files behind the other figures
STAGES = {
    "lane_pair": [
        {"stage": "synth", "netlist": "1_synth.v"},
        {"stage": "floorplan", "log": "2_floorplan.log", "def": "2_floorplan.def"},
        {"stage": "place", "log": "3_place.log", "figures": ["cells", "setup_wns_ps", "setup_tns_ps"],
         "def": "3_place.def", "netlist": "3_place.v"},
        {"stage": "cts", "log": "4_cts.log", "figures": ["cells", "setup_wns_ps", "hold_wns_ps"], "def": "4_cts.def"},
        {"stage": "global_route", "log": "5_1_grt.log", "figures": ["cells", "setup_wns_ps", "hold_wns_ps"],
         "markers": ["overflow"]},
        {"stage": "route", "log": "5_2_route.log", "markers": ["overflow", "repair", "wiring"],
         "def": "5_2_route.def", "wire": True, "violations": ["5_2_route_drc.rpt", "5_2_route_drc_check.rpt"]},
        {"stage": "final", "log": "6_final.log", "figures": ["cells", "fillers", "setup_wns_ps", "hold_wns_ps"],
         "markers": ["wiring"], "def": "6_final.def", "wire": True, "netlist": "6_final.v",
         "violations": ["6_final_drc.rpt"], "files": ["6_final.spef"]},
        {"stage": "gds", "log": "6_final_gds.log", "lines": r"^stream: \d", "files": ["6_final.gds"]},
        {"stage": "views", "log": "views_ss.log", "lines": r"^abstract: \d",
         "files": ["lane_pair.lef", "lane_pair_ss.lib", "lane_pair_tt.lib", "lane_pair_ff.lib"]},
    ],
    "simd_array": [
        {"stage": "synth", "netlist": "1_synth.v"},
        {"stage": "floorplan", "log": "2_floorplan.log", "def": "2_floorplan.def"},
        {"stage": "pdn", "log": "2_pdn.log", "def": "2_pdn.def"},
        {"stage": "place", "log": "3_place.log", "figures": ["cells", "setup_wns_ps", "hold_wns_ps"],
         "def": "3_place.def", "netlist": "3_place.v"},
        {"stage": "cts", "log": "4_cts.log", "figures": ["cells", "setup_wns_ps", "hold_wns_ps"], "def": "4_cts.def"},
        {"stage": "route", "log": "5_route.log",
         "figures": ["cells", "setup_wns_ps", "hold_wns_ps", "router_violations", "setup_wns_ps#2", "hold_wns_ps#2"],
         "markers": ["overflow", "repair"], "def": "5_route.def", "wire": True, "violations": ["5_route_drc.rpt"]},
        {"stage": "eco", "log": "5_eco.log", "figures": ["router_violations", "cells", "setup_wns_ps", "hold_wns_ps"],
         "lines": r"^eco: \d", "def": "5_eco.def", "wire": True, "violations": ["5_eco_drc.rpt"],
         "files": ["5_eco.spef"]},
        {"stage": "final", "log": "6_final.log", "def": "6_final.def", "wire": True, "netlist": "6_final.v"},
        {"stage": "gds", "log": "6_final_stream.log", "lines": r"^stream: \d", "files": ["6_final.gds"]},
    ],
}

ROUTE_KEYWORDS = ("+ ROUTED", "+ FIXED", "+ COVER", "NEW")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|RECT\s*\([^)]*\)|VIRTUAL\s*\(([^)]*)\)")


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"no file {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def digest(path, skip):
    """Hash of a file without its comment or tool-stamp lines"""
    if not os.path.isfile(path):
        raise Missing(f"no file {path}")
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not skip(line):
                sha.update(line)
    return sha.hexdigest()[:16]


def netlist_figures(path):
    text = read(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if not modules:
        raise Missing(f"no module in {path}")
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    instances = 0
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", text, re.M):
        if match.group(1) not in keywords:
            instances += 1
    return {
        "instances": str(instances),
        "digest": digest(path, lambda line: line.startswith((b"/*", b"//"))),
    }


def def_figures(path, wire):
    """Digest of a DEF, and the routed length of its signal nets in um"""
    figures = {"digest": digest(path, lambda line: line.startswith(b"#"))}
    if not wire:
        return figures
    units = None
    total = 0
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.lstrip()
            if not stripped.startswith(ROUTE_KEYWORDS):
                continue
            last = None
            for point in POINT.finditer(stripped):
                if point.group(1) is None:
                    # a patch, or a virtual joint that carries no wire
                    if point.group(3) is not None:
                        last = None
                    continue
                x, y = point.group(1), point.group(2)
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
    if units is None or not in_nets:
        raise Missing(f"no units or no NETS section in {path}")
    figures["wire_length_um"] = f"{total / units:.1f}"
    return figures


def violation_count(path):
    return str(sum(1 for line in read(path).splitlines() if "violation type" in line))


def log_figures(path, spec, markers):
    """Figure lines, our own summary lines and the router's markers of a log"""
    text = read(path)
    found = {}
    seen = {}

    def add(name, value):
        seen[name] = seen.get(name, 0) + 1
        key = name if seen[name] == 1 else f"{name}#{seen[name]}"
        found[key] = value

    for line in text.splitlines():
        parts = line.split()
        if len(parts) == 3 and parts[0] == "figure":
            add(parts[1], parts[2])
            continue
        if "lines" in spec and re.search(spec["lines"], line):
            add("line", line.split(":", 1)[1].strip())
            continue
        for kind, pattern in markers.items():
            if re.search(pattern, line):
                add(kind, re.sub(r"^\s*\[[^]]*\]\s*", "", line).strip())
                break
    return found


def stage_rows(build, markers):
    rows = []
    errors = []
    for level, stages in STAGES.items():
        folder = os.path.join(build, level)
        for spec in stages:
            stage = spec["stage"]
            values = {}
            try:
                if "log" in spec:
                    found = log_figures(os.path.join(folder, spec["log"]), spec, markers)
                    for name in spec.get("figures", []):
                        if name not in found:
                            errors.append(f"{level} {stage}: no figure {name} in {spec['log']}")
                    for kind in spec.get("markers", []):
                        if kind not in found:
                            errors.append(f"{level} {stage}: no {kind} line in {spec['log']}")
                    if "lines" in spec and "line" not in found:
                        errors.append(f"{level} {stage}: no summary line in {spec['log']}")
                    values.update(found)
                if "def" in spec:
                    for name, value in def_figures(os.path.join(folder, spec["def"]), spec.get("wire")).items():
                        values[f"def_{name}"] = value
                if "netlist" in spec:
                    for name, value in netlist_figures(os.path.join(folder, spec["netlist"])).items():
                        values[f"netlist_{name}"] = value
                for name in spec.get("files", []):
                    values[f"digest {name}"] = digest(os.path.join(folder, name), lambda line: False)
                for report in spec.get("violations", []):
                    values[f"violations {report}"] = violation_count(os.path.join(folder, report))
            except Missing as error:
                errors.append(f"{level} {stage}: {error}")
            for name, value in values.items():
                rows.append((level, stage, name, value))
    return rows, errors


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 4:
                raise SystemExit(f"FAIL stage-figures: {path} line {number} is not level, stage, figure, value")
            rows.append(tuple(parts))
    return rows


def load(source, markers):
    if os.path.isdir(source):
        rows, errors = stage_rows(source, markers)
        for error in errors:
            print(f"FAIL stage-figures {source}: {error}")
        if errors:
            raise SystemExit(1)
        return rows
    if not os.path.isfile(source):
        raise SystemExit(f"FAIL stage-figures: no build folder or table {source}")
    return read_table(source)


def write_table(rows, path, source):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/stage_figures.py from {source}\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


def main(argv):
    markers = {}
    while argv and argv[0] == "--marker":
        kind, _, pattern = argv[1].partition("=")
        markers[kind] = pattern
        argv = argv[2:]
    needed = {"overflow", "repair", "wiring"} - set(markers)
    if needed:
        raise SystemExit(f"FAIL stage-figures: no --marker for {', '.join(sorted(needed))}")

    if len(argv) in (2, 3) and argv[0] == "table":
        rows = load(argv[1], markers)
        width = max(len(name) for _, _, name, _ in rows)
        for level, stage, name, value in rows:
            print(f"{level:11} {stage:13} {name:{width}} {value}")
        if len(argv) == 3:
            write_table(rows, argv[2], argv[1])
        return 0

    if len(argv) in (3, 4) and argv[0] == "compare":
        first = load(argv[1], markers)
        second = load(argv[2], markers)
        if len(argv) == 4:
            write_table(first, argv[3], argv[1])
        keys = []
        values = ({}, {})
        for side, rows in enumerate((first, second)):
            for level, stage, name, value in rows:
                key = (level, stage, name)
                if key not in values[0] and key not in values[1]:
                    keys.append(key)
                values[side][key] = value
        differ = 0
        width = max(len(name) for _, _, name in keys)
        for key in keys:
            a, b = values[0].get(key, "(none)"), values[1].get(key, "(none)")
            mark = "  " if a == b else "!="
            if a != b:
                differ += 1
            print(f"{mark} {key[0]:11} {key[1]:13} {key[2]:{width}} {a:>20}   {b}")
        if differ:
            print(f"FAIL stage-figures: {differ} of {len(keys)} figures differ between {argv[1]} and {argv[2]}")
            return 1
        print(f"PASS stage-figures: all {len(keys)} figures equal in {argv[1]} and {argv[2]}")
        return 0

    raise SystemExit(__doc__.strip())


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
