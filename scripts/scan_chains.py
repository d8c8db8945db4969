#!/usr/bin/env python3
"""Scan chains of a structural netlist, traced from scan_in[k] to scan_out[k].

usage: scan_chains.py NETLIST TOP OUT_DIR [PARTITION_MODULE PARTITION_CHAINS.json]

Writes OUT_DIR/chains.json, and chain_length.hex and chain_inverts.hex for
the scan shift bench, one line a chain in index order.
"""
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def parse_module(text, top):
    words = tokens(text)
    start = None
    for i in range(len(words) - 1):
        if words[i] == "module" and words[i + 1] == top:
            start = i
            break
    if start is None:
        raise NetlistError(f"no module {top}")
    end = words.index("endmodule", start)
    body = words[start:end]
    statements = []
    current = []
    for word in body[body.index(";") + 1:]:
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)
    if current:
        raise NetlistError(f"unterminated statement: {' '.join(current[:8])}")

    widths = {}
    ports = {}
    instances = []
    assigns = []
    for words in statements:
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            rest = words[1:]
            low = high = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                rest = rest[close + 1:]
            for name in [w for w in rest if w != ","]:
                if high is not None:
                    widths[name] = (high, low)
                if kind != "wire":
                    ports[name] = kind
        elif kind == "assign":
            equal = words.index("=")
            assigns.append((words[1:equal], words[equal + 1:]))
        else:
            if len(words) < 3 or words[2] != "(":
                raise NetlistError(f"unparsed statement: {' '.join(words[:8])}")
            instances.append((kind, words[1], words[3:-1]))
    return widths, ports, instances, assigns


def expand(words, widths):
    """Bits of a net expression, most significant first."""
    bits = []
    i = 0
    if words and words[0] == "{":
        words = words[1:-1]
    while i < len(words):
        word = words[i]
        if word == ",":
            i += 1
            continue
        if re.match(r"\d+'", word):
            size, value = word.split("'")
            bits += [f"const:{value}"] * int(size)
            i += 1
            continue
        if i + 1 < len(words) and words[i + 1] == "[":
            close = words.index("]", i)
            select = words[i + 2:close]
            if len(select) == 1:
                bits.append(f"{word}[{select[0]}]")
            else:
                high, low = int(select[0]), int(select[2])
                step = -1 if high >= low else 1
                bits += [f"{word}[{b}]" for b in range(high, low + step, step)]
            i = close + 1
            continue
        if word in widths:
            high, low = widths[word]
            step = -1 if high >= low else 1
            bits += [f"{word}[{b}]" for b in range(high, low + step, step)]
        else:
            bits.append(word)
        i += 1
    return bits


def connections(body, widths):
    pins = {}
    i = 0
    while i < len(body):
        if body[i] == ",":
            i += 1
            continue
        if body[i] != "." or body[i + 2] != "(":
            raise NetlistError(f"unparsed connection: {' '.join(body[i:i + 6])}")
        pin = body[i + 1]
        depth = 0
        j = i + 2
        while True:
            if body[j] == "(":
                depth += 1
            elif body[j] == ")":
                depth -= 1
                if depth == 0:
                    break
            j += 1
        pins[pin] = expand(body[i + 3:j], widths)
        i = j + 1
    return pins


def trace(netlist, top, partition_module=None, partition_chains=None):
    widths, ports, raw_instances, assigns = parse_module(Path(netlist).read_text(), top)

    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in assigns:
        for a, b in zip(expand(left, widths), expand(right, widths)):
            if root(a) != root(b):
                alias[root(a)] = root(b)

    loads = defaultdict(list)
    flops = {}
    for cell, name, body in raw_instances:
        pins = connections(body, widths)
        if cell.startswith("SDFH"):
            for pin in ("SI", "QN"):
                if len(pins.get(pin, [])) != 1:
                    raise NetlistError(f"scan flop {name} has no {pin}")
            flops[name] = pins["QN"][0]
            loads[root(pins["SI"][0])].append(("flop", name, 0))
        elif re.match(r"(BUF|INV|HB)", cell):
            if len(pins.get("A", [])) != 1 or len(pins.get("Y", [])) != 1:
                raise NetlistError(f"buffer {name} ({cell}) without A or Y")
            loads[root(pins["A"][0])].append(("buffer", pins["Y"][0], 1 if cell.startswith("INV") else 0))
        elif cell == partition_module:
            scan_in = pins.get("scan_in", [])
            scan_out = pins.get("scan_out", [])
            width = len(partition_chains)
            if len(scan_in) != width or len(scan_out) != width:
                raise NetlistError(f"{name}: scan ports of {len(scan_in)} and {len(scan_out)} bits, chains {width}")
            for k in range(width):
                chain = partition_chains[k]
                loads[root(scan_in[width - 1 - k])].append(
                    ("partition", (name, k, scan_out[width - 1 - k]), chain["inversions"]))

    if "scan_in" not in widths or "scan_out" not in widths:
        raise NetlistError(f"{top} has no scan_in or scan_out vector")
    high, low = widths["scan_in"]
    outputs = {root(f"scan_out[{k}]"): k for k in range(low, high + 1)}

    def next_stage(net):
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            net, inverted = todo.pop()
            net = root(net)
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("out", outputs[net], inverted))
            for kind, target, inverts in loads.get(net, []):
                if kind == "buffer":
                    todo.append((target, inverted ^ inverts))
                else:
                    found.append((kind, target, inverted ^ inverts))
        return found

    chains = []
    chained = set()
    for k in range(low, high + 1):
        net = f"scan_in[{k}]"
        length = 0
        inversions = 0
        members = []
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                where = members[-1] if members else f"scan_in[{k}]"
                raise NetlistError(f"chain {k}: {len(stages)} next stages after {where}")
            kind, target, inverted = stages[0]
            inversions += inverted
            if kind == "out":
                if target != k:
                    raise NetlistError(f"chain {k} ends at scan_out[{target}]")
                break
            if kind == "flop":
                if target in chained:
                    raise NetlistError(f"chain {k}: {target} is on a chain already")
                chained.add(target)
                members.append(target)
                length += 1
                inversions += 1
                net = flops[target]
            else:
                instance, sub, out_net = target
                length += partition_chains[sub]["length"]
                members.append(f"{instance}/chain{sub}")
                net = out_net
        chains.append({"index": k, "length": length, "inversions": inversions % 2,
                       "first": members[0] if members else "", "last": members[-1] if members else ""})
    unchained = sorted(set(flops) - chained)
    return chains, unchained


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit(__doc__)
    netlist, top, out = sys.argv[1:4]
    partition_module = partition_chains = None
    if len(sys.argv) == 6:
        partition_module = sys.argv[4]
        partition_chains = json.loads(Path(sys.argv[5]).read_text())["chains"]
    if not Path(netlist).is_file():
        print(f"FAIL scan chains: no netlist {netlist}")
        sys.exit(1)
    try:
        chains, unchained = trace(netlist, top, partition_module, partition_chains)
    except (NetlistError, ValueError, IndexError) as error:
        print(f"FAIL scan chains of {top}: {error}")
        sys.exit(1)

    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.json").write_text(json.dumps({"netlist": netlist, "top": top, "chains": chains,
                                                 "unchained": unchained}, indent=1))
    (out / "chain_length.hex").write_text("".join(f"{c['length']:x}\n" for c in chains))
    (out / "chain_inverts.hex").write_text("".join(f"{c['inversions']:x}\n" for c in chains))
    for c in chains:
        print(f"chain {c['index']}: {c['length']} flops, {'inverting' if c['inversions'] else 'not inverting'}")
    print(f"FIGURE {top}_scan_flops {sum(c['length'] for c in chains)}")
    print(f"FIGURE {top}_scan_unchained {len(unchained)}")
    if unchained:
        print(f"FAIL scan chains of {top}: {len(unchained)} scan flops on no chain, first {unchained[0]}")
        sys.exit(1)


if __name__ == "__main__":
    main()
