#!/usr/bin/env python3
"""Tables of the bus plan and the integration notes, from the final build's
reports, written into the documents between their generated-block markers.

usage: doc_tables.py note DEF REPORT COMMIT
       doc_tables.py signed DEF REPORT
       doc_tables.py bus-plan DOC NOTE BUS_TABLES LAYER_TABLES LATENCY_LOG NETLIST...
       doc_tables.py integration DOC NOTE TOP_REPORT PARTITION_REPORT TOP_CONFIG PORT_TABLES
                     FLAT_LOG... SCAN_CHAINS_LOG SCAN_SHIFT_LOG

A block in a document runs from a line '.. generated: NAME' to a line
'.. end of generated: NAME'; everything between them is replaced.
"""
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path


class TableError(Exception):
    pass


def read_file(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"no file {path}")
    return path.read_text()


def read_tsv(path):
    rows = list(csv.DictReader(read_file(path).splitlines(), delimiter="\t"))
    if not rows:
        raise TableError(f"{path} has no rows")
    return rows


def read_report(path):
    try:
        report = json.loads(read_file(path))
    except json.JSONDecodeError as error:
        raise TableError(f"{path} is not JSON ({error})")
    if "figures" not in report or "checks" not in report:
        raise TableError(f"{path} has no figures or checks")
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise TableError(f"the sign-off report of {report.get('name')} has no figure {name}")
    return float(value)


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry["text"]
    raise TableError(f"the sign-off report of {report.get('name')} has no item {check} {name}")


def table(header, rows, title=None):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines)


def splice(doc, blocks):
    text = read_file(doc)
    for name, body in blocks.items():
        begin = f".. generated: {name}\n"
        end = f".. end of generated: {name}\n"
        start = text.find(begin)
        stop = text.find(end, start + len(begin)) if start >= 0 else -1
        if start < 0 or stop < 0:
            raise TableError(f"{doc} has no block '{name}' (lines '{begin.strip()}' and '{end.strip()}')")
        text = text[:start + len(begin)] + "\n" + body.rstrip() + "\n\n" + text[stop:]
    Path(doc).write_text(text)
    print(f"tables: {len(blocks)} blocks written into {doc}")


def sha256(path):
    if not Path(path).is_file():
        raise TableError(f"no file {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def ps(value):
    return f"{float(value):+.1f}" if value not in ("-", "") else "not timed"


# Source note

def note(def_path, report_path, commit):
    if not commit:
        raise TableError("no commit given: name the commit whose files built the database (BUILD_COMMIT=...)")
    digest = sha256(def_path)
    text = f"the final top of commit ``{commit}`` (``{def_path}``, sha256 ``{digest[:12]}``)"
    if not Path(report_path).is_file():
        return text + f", which no sign-off report in ``{report_path}`` covers."
    report = read_report(report_path)
    signed = report.get("inputs", {}).get(def_path)
    folder = Path(report_path).parent
    if signed == digest:
        return text + f", the DEF that the sign-off run in ``{folder}`` took (verdict {report.get('verdict')})."
    return text + f", which is not the DEF that the sign-off run in ``{folder}`` took."


def signed(def_path, report_path):
    """True when the sign-off report took exactly this DEF."""
    if not Path(def_path).is_file() or not Path(report_path).is_file():
        return False
    return read_report(report_path).get("inputs", {}).get(def_path) == sha256(def_path)


# Bus plan

TREE_BUSES = ("broadcast", "request", "scatter")
BUS_NAMES = {"broadcast": "broadcast", "request": "request", "scatter": "scatter return",
             "reduction": "reduction", "neighbor": "neighbor chain"}
BOUNDS = {"broadcast": 6, "reduction": 8}
REDUCTIONS = {0x28: "RADD", 0x29: "RIMIN", 0x2A: "RIMAX", 0x2B: "RFMIN", 0x2C: "RFMAX", 0x2D: "ROR"}


def hop_index(rows):
    hops = {}
    for row in rows:
        hops[(row["bus"], row["hop"])] = (float(row["length_um"]), float(row["slack_ps"]))
    return hops


def need(hops, bus, hop):
    if (bus, hop) not in hops:
        raise TableError(f"the bus report has no hop '{hop}' of the {bus} bus")
    return hops[(bus, hop)]


def tree_hop_names(bus, part):
    side = "east" if part < 3 else "west"
    if bus == "scatter":
        return [f"P{part} to {side} station", f"{side} station to hub"]
    return [f"hub to {side} station", f"{side} station to P{part}"]


def latency_figures(log_text):
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", log_text, re.M))
    probes = re.findall(r"^probe \d+ \(opcode (\w+)\): broadcast (\d+) cycles, decode to reduction register (\d+), "
                        r"reduction (\d+) cycles$", log_text, re.M)
    if "broadcast_cycles" not in figures or "reduction_cycles" not in figures or not probes:
        raise TableError("the latency log has no figures; run make latency-netlist")
    if not re.search(r"^BENCH PASS$", log_text, re.M):
        raise TableError("the latency bench did not pass")
    return int(figures["broadcast_cycles"]), int(figures["reduction_cycles"]), probes


def bus_plan(doc, source_note, bus_tables, layer_tables, latency_log, netlists):
    hops = hop_index(read_tsv(Path(bus_tables) / "hops.tsv"))
    units = read_tsv(Path(bus_tables) / "units.tsv")
    summary = dict(line.split("\t", 1) for line in read_file(Path(bus_tables) / "summary.tsv").splitlines() if "\t" in line)
    for key in ("parasitics", "feedthrough_arcs", "clock_to_output_arcs"):
        if key not in summary:
            raise TableError(f"the bus report's summary has no {key}")
    partitions = read_tsv(Path(layer_tables) / "partitions.tsv")
    buses = read_tsv(Path(layer_tables) / "buses.tsv")
    broadcast, reduction, probes = latency_figures(read_file(latency_log))

    blocks = {}
    netlist_text = ", ".join(f"``{path}`` (sha256 ``{sha256(path)[:12]}``)" for path in netlists)
    wires = summary["parasitics"].split()
    if wires[:2] == ["sign-off", "parasitics"] and len(wires) == 4:
        wires = f"the sign-off run's parasitics (``{wires[2]}`` and ``{wires[3]}``)"
    else:
        wires = summary["parasitics"]
    blocks["bus-source"] = (
        f"Generated by ``make bus-plan`` from {source_note} Hop slacks are timed on {wires}. "
        f"The latency bench ran on {netlist_text}.")

    # Summary by bus
    rows = []
    for bus in TREE_BUSES + ("reduction", "neighbor"):
        entries = [(hop, length, slack) for (name, hop), (length, slack) in hops.items() if name == bus]
        if not entries:
            raise TableError(f"the bus report has no hop of the {bus} bus")
        longest = max(entries, key=lambda entry: entry[1])
        tightest = min(entries, key=lambda entry: entry[2])
        if bus == "broadcast":
            latency = f"{broadcast} (bound {BOUNDS[bus]}), latency bench"
        elif bus == "reduction":
            latency = f"{reduction} (bound {BOUNDS[bus]}), latency bench"
        elif bus == "neighbor":
            latency = "1, one hop"
        else:
            for part in range(8):
                for hop in tree_hop_names(bus, part):
                    need(hops, bus, hop)
            latency = "2 from station 1, two hops"
        rows.append([BUS_NAMES[bus], latency, len(entries), f"{longest[1]:.1f} ({longest[0]})",
                     f"{tightest[2]:+.1f} ({tightest[0]})", summary["feedthrough_arcs"]])
    blocks["bus-summary"] = table(["bus", "latency (cycles)", "hops", "longest hop (um)", "tightest hop, setup slack (ps)",
                                   "feedthroughs"], rows)

    # Stations and nodes
    rows = []
    for unit in units:
        rows.append([unit["unit"], unit["registers"], f"{unit['x_um']}, {unit['y_um']}", unit["spread_um"],
                     f"{unit['region']} ({unit['region_box_um']})"])
    blocks["bus-units"] = table(["unit", "registers", "centre x, y (um)", "registers within x1 y1 x2 y2 (um)",
                                 "placement region (x1 y1 x2 y2, um)"], rows)

    # Tree hops
    rows = []
    for label, names in (("hub and east station", ("hub to east station", "hub to east station", "east station to hub")),
                         ("hub and west station", ("hub to west station", "hub to west station", "west station to hub"))):
        rows.append([label] + [f"{need(hops, bus, name)[0]:.1f} / {need(hops, bus, name)[1]:+.1f}"
                               for bus, name in zip(TREE_BUSES, names)])
    for part in range(8):
        side = "east" if part < 3 else "west"
        names = (f"{side} station to P{part}", f"{side} station to P{part}", f"P{part} to {side} station")
        rows.append([f"{side} station and P{part}"] + [f"{need(hops, bus, name)[0]:.1f} / {need(hops, bus, name)[1]:+.1f}"
                                                      for bus, name in zip(TREE_BUSES, names)])
    blocks["bus-tree-hops"] = table(["hop", "broadcast (um / ps)", "request (um / ps)", "scatter (um / ps)"], rows)

    # Reduction hops
    rows = []
    for (bus, hop), (length, slack) in hops.items():
        if bus == "reduction":
            rows.append([hop, f"{length:.1f}", f"{slack:+.1f}"])
    blocks["bus-reduction-hops"] = table(["hop", "length (um)", "setup slack (ps)"], rows)

    # Neighbor hops
    rows = []
    for part in range(1, 8):
        up = need(hops, "neighbor", f"P{part - 1} to P{part}")
        down = need(hops, "neighbor", f"P{part} to P{part - 1}")
        rows.append([f"P{part - 1} and P{part}", f"{up[0]:.1f} / {up[1]:+.1f}", f"{down[0]:.1f} / {down[1]:+.1f}"])
    blocks["bus-neighbor-hops"] = table(["partitions", f"towards P7 (um / ps)", f"towards P0 (um / ps)"], rows)

    # Latency bench
    rows = [[REDUCTIONS.get(int(opcode, 16), f"0x{opcode}"), cycles_b, stages, cycles_r]
            for opcode, cycles_b, stages, cycles_r in probes]
    blocks["bus-latency"] = table(["probe", f"broadcast (bound {BOUNDS['broadcast']})",
                                   "decode to lane reduction register", f"reduction (bound {BOUNDS['reduction']})"], rows)

    # Layers
    layers = [key[:-4] for key in buses[0] if key.endswith("_pct")]
    rows = [[BUS_NAMES.get(row["bus"], row["bus"]), row["groups"], f"{int(row['wire_um']):,}"] + [f"{float(row[layer + '_pct']):.1f}%" for layer in layers]
            for row in buses]
    blocks["bus-layers"] = table(["bus", "nets", "wire (um)"] + layers, rows)
    rows = [[f"P{re.sub(r'[^0-9]', '', row['partition'])}"] + [f"{float(row[key]):.1f}%" for key in
                                                             ("M6_whole_pct", "M7_whole_pct", "M6_band_pct", "M7_band_pct")]
            for row in partitions]
    blocks["bus-partition-layers"] = table(["partition", "M6, whole", "M7, whole", "M6, band", "M7, band"], rows)
    splice(doc, blocks)


# Integration notes

CLOCKS = ("clk", "hclk")
CORNERS = ("SS", "TT", "FF")


def port_budgets(config_path):
    """Port budgets of the functional mode by port pattern, from the sign-off
    configuration and the limits that it includes."""
    config = tomllib.loads(read_file(config_path))
    ports = list(config.get("timing", {}).get("port", []))
    include = config.get("include") or []
    limits = {}
    for path in [include] if isinstance(include, str) else include:
        included = tomllib.loads(read_file(path))
        ports += included.get("timing", {}).get("port", [])
        if path.endswith(".limits.toml"):
            limits = included
    budgets = {}
    for port in ports:
        if "func" in port.get("modes", []):
            budgets[port["name"]] = (port.get("input_ns"), port.get("output_ns"))
    return budgets, limits


INTERFACE_PORTS = {"op link": "op_*", "result": "res_*", "AXI4 master": "axi_*", "AHB-Lite slave": "ahb_*",
                   "scan": "scan_*"}


def budget_text(budgets, interface, direction):
    if interface == "core reset":
        return "asynchronous, 1,111 to its synchronizer"
    entry = budgets.get(INTERFACE_PORTS.get(interface))
    value = None
    if entry:
        value = entry[0] if direction == "input" else entry[1]
    if not value:
        raise TableError(f"no {direction} budget for the {interface} in the sign-off configuration")
    return f"{1000 * value[1]:,.0f}"


ARRAYS_ON_CHIP = 32


def integration(doc, source_note, top_path, partition_path, config_path, port_tables, flat_logs, chains_log, shift_log):
    top = read_report(top_path)
    partition = read_report(partition_path)
    budgets, limits = port_budgets(config_path)
    ports = read_tsv(Path(port_tables) / "ports.tsv")
    clock_pins = {row["clock"]: row for row in read_tsv(Path(port_tables) / "clock_pins.tsv")}

    blocks = {"integration-source": f"Generated by ``make integration-tables`` from {source_note}"}

    # Clocks
    rows = []
    for clock in CLOCKS:
        if clock not in clock_pins:
            raise TableError(f"the port report has no clock pin {clock}")
        pin = clock_pins[clock]
        arrivals = " / ".join(f"{1000 * figure(top, f'clock_arrival_{clock}_func_{corner}_ns'):.0f}" for corner in CORNERS)
        skews = []
        for corner in CORNERS:
            text = item(top, "clocks", f"port_skew/func/{corner}/{clock}")
            skews.append(float(text.split()[0]) * 1000)
        rows.append([f"``{clock}``", f"{1000 * figure(top, f'period_{clock}_ns'):.0f}", pin["load_ff"],
                     f"{pin['slew_fastest_ps']} to {pin['slew_slowest_ps']}", pin["first_cell"], arrivals,
                     f"{max(skews):.1f}"])
    blocks["integration-clocks"] = table(["clock", "period (ps)", "load at the pin (fF)", "slew at the pin (ps)",
                                          "first cell", "mean register arrival SS / TT / FF (ps)",
                                          "port register skew, worst corner (ps)"], rows)
    blocks["integration-clock-tree"] = (
        f"Over all of the top's registers the clock skew is {1000 * figure(top, 'clock_skew_ns'):.1f} ps and the worst "
        f"sink slew {figure(top, 'clock_slew_ps'):.1f} ps at TT (top sign-off). Inside a partition the insertion "
        f"delay is {1000 * figure(partition, 'clock_arrival_clk_func_SS_ns'):.0f} ps at SS and the clock skew "
        f"{1000 * figure(partition, 'clock_skew_ns'):.1f} ps (partition sign-off).")

    # Port budgets
    rows = []
    for row in ports:
        worst = f"``{row['setup_from']}`` to ``{row['setup_to']}``" if row["setup_from"] != "-" else "none"
        rows.append([row["interface"], row["direction"], row["ports"], budget_text(budgets, row["interface"], row["direction"]),
                     ps(row["setup_slow_ps"]), ps(row["hold_fast_ps"]), worst])
    blocks["integration-budgets"] = table(["interface", "direction", "ports", "outside the block (ps)",
                                           "setup slack, SS (ps)", "hold slack, FF (ps)", "worst setup path"], rows)
    worst = []
    for name, kind in (("setup/func/SS", "setup at SS"), ("hold/func/FF", "hold at FF")):
        match = re.match(r"(-?[\d.]+) ns \(at least [^)]*\), (\S+) to (\S+)$", item(top, "slack", name))
        if not match:
            raise TableError(f"the top's sign-off item slack {name} reads '{item(top, 'slack', name)}'")
        worst.append(f"{kind} {1000 * float(match.group(1)):+.1f} ps from ``{match.group(2)}`` to ``{match.group(3)}``")
    blocks["integration-signoff-slack"] = f"The top's sign-off run read {worst[0]}, and {worst[1]}."

    # Power and drop
    power = figure(top, "power_mw")
    partition_power = figure(partition, "power_mw")
    volts = figure(top, "ir_drop_mv") / figure(top, "ir_drop_pct") / 10.0
    own = power - figure(top, "macro_power_mw")
    rows = [[f"{ARRAYS_ON_CHIP} arrays", f"{ARRAYS_ON_CHIP * power / 1000:.2f} W", f"{ARRAYS_ON_CHIP * power / volts / 1000:.2f} A"],
            ["one array (top and eight partitions)", f"{power:.1f} mW", f"{power / volts:.0f} mA"],
            ["one partition", f"{partition_power:.1f} mW", f"{partition_power / volts:.1f} mA"],
            ["the top's own cells", f"{own:.1f} mW", f"{own / volts:.1f} mA"]]
    blocks["integration-power"] = table(["part", "power at the workload", f"current per rail at {volts:.2f} V"],
                                        rows)
    rows = []
    partition_limits = tomllib.loads(read_file(Path(config_path).with_name("lane_pair.limits.toml")))
    for name, report, share in (("partition (``lane_pair``)", partition, partition_limits),
                                ("top (``simd_array``)", top, limits)):
        limit = share.get("limits", {}).get("ir_drop_pct")
        if limit is None:
            raise TableError(f"no ir_drop_pct limit for {name}")
        cells = []
        for net in ("VDD", "VSS"):
            text = item(report, "ir", f"drop/{net}")
            match = re.match(r"([\d.]+) % \(at most [^)]*\), ([\d.]+ mV) at (\S+)", text)
            if not match:
                raise TableError(f"the sign-off item ir drop/{net} of {name} reads '{text}'")
            cells.append(f"{float(match.group(1)):.2f}%, {match.group(2)} at ``{match.group(3)}``")
        rows.append([name, f"{limit}"] + cells)
    total = figure(top, "ir_drop_pct") + figure(partition, "ir_drop_pct")
    rows.append(["both levels, worst rail of each", "3.0", f"{total:.2f}%", ""])
    blocks["integration-ir"] = table(["level", "share (%)", "VDD", "VSS"], rows)

    # Flat timing
    rows = []
    for log in flat_logs:
        text = read_file(log)
        lines = re.findall(r"^flat (\w+) (\w+) setup_wns_ps (\S+) tns_ps (\S+) hold_wns_ps (\S+)$", text, re.M)
        verdict = re.search(r"^flat (\w+): (pass|FAIL.*)$", text, re.M)
        if not lines or not verdict:
            raise TableError(f"{log} has no flat timing figures")
        for mode, corner, setup, tns, hold in lines:
            rows.append([mode, corner, f"{float(setup):+.1f}", f"{float(tns):.1f}", f"{float(hold):+.1f}", verdict.group(2)])
    blocks["integration-flat"] = table(["mode", "corner", "setup WNS (ps)", "setup TNS (ps)", "hold WNS (ps)", "verdict"],
                                       rows)

    # Scan chains
    chains = [(int(index), int(flops), inverting == "inverting")
              for index, flops, inverting in re.findall(r"^chain (\d+): (\d+) flops, (inverting|not inverting)$",
                                                         read_file(chains_log), re.M)]
    if len(chains) != 74:
        raise TableError(f"{chains_log} lists {len(chains)} chains, not 74")
    shift = read_file(shift_log)
    if not re.search(r"^PASS scan shift", shift, re.M):
        raise TableError(f"{shift_log} has no passing scan shift")
    groups = [(f"{8 * part} to {8 * part + 7}", "``clk``", f"partition P{part}", range(8 * part, 8 * part + 8))
              for part in range(8)]
    groups += [("64 to 72", "``clk``", "top", range(64, 73)), ("73", "``hclk``", "top", range(73, 74))]
    rows = []
    for label, clock, owner, members in groups:
        lengths = [flops for index, flops, inverting in chains if index in members]
        inverted = sum(1 for index, flops, inverting in chains if index in members and inverting)
        span = f"{min(lengths)}" if min(lengths) == max(lengths) else f"{min(lengths)} to {max(lengths)}"
        rows.append([label, clock, owner, span, inverted])
    blocks["integration-scan"] = table(["chains", "clock", "flops of", "flops a chain", "inverting chains"], rows)
    splice(doc, blocks)


def main():
    arguments = sys.argv[1:]
    try:
        if arguments[:1] == ["note"] and len(arguments) == 4:
            print(note(*arguments[1:]))
        elif arguments[:1] == ["signed"] and len(arguments) == 3:
            sys.exit(0 if signed(*arguments[1:]) else 1)
        elif arguments[:1] == ["bus-plan"] and len(arguments) >= 7:
            bus_plan(arguments[1], arguments[2], arguments[3], arguments[4], arguments[5], arguments[6:])
        elif arguments[:1] == ["integration"] and len(arguments) >= 11:
            integration(*arguments[1:7], arguments[7:-2], arguments[-2], arguments[-1])
        else:
            sys.exit(__doc__)
    except TableError as error:
        print(f"FAIL tables: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
