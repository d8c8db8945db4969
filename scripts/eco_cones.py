#!/usr/bin/env python3
"""Changed registers of a patched synthesis against a routed netlist, and
the new logic that the ECO copies into the routed database.

Every net of both netlists gets a value under the same random patterns at
the leaves (register outputs, ports, partition pins), so that logic that
synthesis restructured but did not change compares equal. A register, clock
gate or output port whose inputs differ is changed. Its new fan-in is copied
back to the first nets that equal a net of the routed netlist, which the
copy then reads. The final netlist is proved equal to the patched synthesis
by sign-off, so a false match here fails there and cannot pass.

usage: eco_cones.py ROUTED.v PATCHED.v --liberty LIB... --out CONES.tcl
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


class NetlistError(Exception):
    pass


# Liberty: pin directions and output functions

def read_liberty(paths):
    """Pins, their directions and output functions, by cell. A direction or
    function belongs to the pin or bus opened last."""
    cells = {}
    pattern = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)|\b(direction|function)\s*:\s*"([^"]*)"|'
                         r'\bdirection\s*:\s*(\w+)')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in pattern.finditer(text):
            if match.group(1) == 'cell':
                cell = match.group(2)
                cells[cell] = {}
                pin = None
            elif match.group(1):
                pin = match.group(2)
                cells[cell].setdefault(pin, {})
            elif cell is not None and pin is not None:
                key = match.group(3) or 'direction'
                value = match.group(4) if match.group(3) else match.group(5)
                cells[cell][pin].setdefault(key, value)
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python expression over pin values."""
    names = set(re.findall(r'[A-Za-z_]\w*', text))
    unknown = names - set(inputs)
    if unknown or re.search(r"[^\w\s()!*+^&|]", text):
        raise NetlistError("function %r is not read" % text)
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b1\b', 'MASK', expression)
    for name in sorted(names, key=len, reverse=True):
        expression = re.sub(r'\b%s\b' % name, 'values[%r]' % name, expression)
    return compile('(%s) & MASK' % expression, text, 'eval')


# Structural netlist

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*|\d+\'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;:.=]')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    words = TOKEN.findall(text)
    if sum(len(word) for word in words) != len(re.sub(r'\s', '', text)):
        raise NetlistError("text in the netlist that is not read")
    return [word[1:] if word.startswith('\\') else word for word in words]


def register_key(name):
    return re.sub(r'\$_\w+_$', '', name.replace('\\[', '[').replace('\\]', ']'))


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.parse(tokens(open(path).read()))
        self.index()

    def fail(self, message):
        raise NetlistError("%s: %s" % (self.path, message))

    def parse(self, words):
        position = 0

        def take(expected=None):
            nonlocal position
            word = words[position]
            if expected is not None and word != expected:
                self.fail("expected %s, read %s" % (expected, word))
            position += 1
            return word

        take('module')
        self.top = take()
        while take() != ';':
            pass
        while words[position] != 'endmodule':
            word = take()
            if word in ('input', 'output', 'wire', 'inout'):
                ranged = words[position] == '['
                high = low = 0
                if ranged:
                    take('[')
                    high = int(take())
                    take(':')
                    low = int(take())
                    take(']')
                while True:
                    name = take()
                    self.widths[name] = (high, low, ranged)
                    if word != 'wire':
                        self.ports[name] = word
                    if take() == ';':
                        break
                continue
            if word == 'assign':
                self.fail("assign statements are not read")
            master = word
            name = take()
            take('(')
            pins = {}
            while words[position] != ')':
                take('.')
                pin = take()
                take('(')
                start = position
                depth = 1
                while depth:
                    word = take()
                    depth += {'(': 1, ')': -1}.get(word, 0)
                if position - 1 > start:
                    pins[pin] = self.expression(words[start:position - 1])
                if words[position] == ',':
                    take(',')
            take(')')
            take(';')
            if name in self.cells:
                self.fail("cell %s twice" % name)
            if pins:
                self.cells[name] = (master, pins)

    def bits(self, name):
        if name not in self.widths:
            self.fail("undeclared net %s" % name)
        high, low, ranged = self.widths[name]
        if not ranged:
            return [name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def expression(self, words):
        """Bit nets of a connection, MSB first."""
        if words[0] == '{':
            if words[-1] != '}':
                self.fail("concatenation not closed")
            words = words[1:-1]
        result = []
        position = 0
        while position < len(words):
            word = words[position]
            if re.match(r"\d+'", word):
                self.fail("constant %s in a connection is not read" % word)
            if position + 1 < len(words) and words[position + 1] == '[':
                if words[position + 3] != ']':
                    self.fail("part select of %s is not read" % word)
                result.append("%s[%s]" % (word, words[position + 2]))
                position += 4
            else:
                result.extend(self.bits(word))
                position += 1
            if position < len(words):
                if words[position] != ',':
                    self.fail("connection %s is not read" % " ".join(words))
                position += 1
        return result

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.cell_inputs = {}
        self.cell_outputs = {}
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                if direction == 'input':
                    self.driver[bit] = ('port', port, bit)
                else:
                    self.loads[bit].append(('port', port, bit))
        for name, (master, pins) in self.cells.items():
            if master not in self.liberty:
                self.fail("no Liberty cell %s" % master)
            lib_pins = self.liberty[master]
            inputs = {}
            outputs = {}
            for pin, nets in pins.items():
                if len(nets) == 1 and pin in lib_pins:
                    entries = [(pin, nets[0])]
                else:
                    entries = [("%s[%d]" % (pin, len(nets) - 1 - index), net) for index, net in enumerate(nets)]
                for bit_pin, net in entries:
                    bus = re.sub(r'\[\d+\]$', '', bit_pin)
                    direction = lib_pins.get(bit_pin, {}).get('direction') or lib_pins.get(bus, {}).get('direction')
                    if direction is None:
                        self.fail("%s has no pin %s" % (master, bit_pin))
                    if direction == 'output':
                        if net in self.driver:
                            self.fail("net %s has two drivers" % net)
                        self.driver[net] = ('cell', name, bit_pin)
                        outputs[bit_pin] = net
                    else:
                        self.loads[net].append(('cell', name, bit_pin))
                        inputs[bit_pin] = net
            self.cell_inputs[name] = inputs
            self.cell_outputs[name] = outputs

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith(('DFF', 'SDF')):
            return 'register'
        if master.startswith('ICG'):
            return 'gate'
        if not re.search(r'_ASAP7_75t_(L|R|SL)$', master):
            return 'macro'
        return 'logic'


# Values under random patterns

def leaf_value(key):
    seed = int(hashlib.sha256(repr(key).encode()).hexdigest(), 16)
    return random.Random(seed).getrandbits(PATTERNS)


def leaf_of(netlist, net):
    """A net's leaf (port, register output, clock gate or partition pin), or
    None where logic drives it."""
    source = netlist.driver.get(net)
    if source is None:
        netlist.fail("net %s has no driver" % net)
    if source[0] == 'port':
        return ('port', source[2])
    kind = netlist.kind(source[1])
    if kind == 'logic':
        return None
    if kind == 'register':
        return ('register', register_key(source[1]), source[2])
    return (kind, source[1], source[2])


class NetWalk:
    """A figure of every net, from its leaf or from its driver's inputs,
    found depth first without recursion and kept."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            found = leaf_of(self.netlist, top)
            if found is not None:
                self.memo[top] = self.of_leaf(found)
                stack.pop()
                continue
            cell = self.netlist.driver[top][1]
            inputs = self.netlist.cell_inputs[cell]
            pending = [each for each in inputs.values() if each not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = self.of_cell(cell, self.netlist.driver[top][2], inputs)
            stack.pop()
        return self.memo[net]

    def function_text(self, cell, pin):
        master = self.netlist.cells[cell][0]
        text = self.netlist.liberty[master][pin].get('function')
        if text is None:
            self.netlist.fail("%s/%s has no function" % (master, pin))
        return text


class Values(NetWalk):
    """A net's values under the random patterns at the leaves."""

    def __init__(self, netlist):
        super().__init__(netlist)
        self.functions = {}

    def of_leaf(self, found):
        return leaf_value(found)

    def of_cell(self, cell, pin, inputs):
        master = self.netlist.cells[cell][0]
        if (master, pin) not in self.functions:
            names = [name for name, entry in self.netlist.liberty[master].items() if entry.get('direction') == 'input']
            self.functions[(master, pin)] = compile_function(self.function_text(cell, pin), names)
        values = {name: self.memo[each] for name, each in inputs.items()}
        return eval(self.functions[(master, pin)], {'MASK': MASK, 'values': values})


def matches(name, pattern):
    """Glob match in which brackets stand for themselves, as in bus bits."""
    literal = re.sub(r'[\[\]]', lambda found: '[' + found.group(0) + ']', pattern)
    return fnmatch.fnmatchcase(name, literal)


class Structure(NetWalk):
    """A net's structure: its leaf, or its driver's Liberty function over the
    structures of its inputs. Buffers are looked through, so that a net
    behind the flow's repair buffers has the structure of the net before
    them. Equal structures are equal logic."""

    def of_leaf(self, found):
        return found

    def of_cell(self, cell, pin, inputs):
        text = self.function_text(cell, pin)
        if re.fullmatch(r'\(?A\)?', text.strip()):
            return self.memo[inputs['A']]
        key = (text,) + tuple((name, self.memo[each]) for name, each in sorted(inputs.items()))
        return ('logic', hashlib.sha1(repr(key).encode()).hexdigest())


def clock_source(netlist, net):
    """The clock gate or port behind a clock pin, through buffers."""
    for _ in range(100):
        source = netlist.driver.get(net)
        if source is None:
            netlist.fail("clock net %s has no driver" % net)
        if source[0] == 'port':
            return ('port', source[2])
        master = netlist.cells[source[1]][0]
        if master.startswith(('BUF', 'CLKBUF', 'HB')):
            net = netlist.cell_inputs[source[1]]['A']
            continue
        if master.startswith('ICG'):
            return ('gate', source[1])
        netlist.fail("clock net %s is driven by %s" % (net, master))
    netlist.fail("clock net %s is behind 100 buffers" % net)


def endpoints(netlist, skipped):
    """Data inputs of registers and clock gates, and output ports other than
    the skipped ones (scan outputs, which the layout flow rewires)."""
    result = {}
    for name in netlist.cells:
        kind = netlist.kind(name)
        if kind == 'register':
            result[register_key(name)] = {'D': netlist.cell_inputs[name]['D']}
        elif kind == 'gate':
            result[name] = {'ENA': netlist.cell_inputs[name]['ENA']}
    for port, direction in netlist.ports.items():
        if direction == 'output':
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in skipped):
                continue
            for bit in netlist.bits(port):
                result['port ' + bit] = {'': bit}
    return result


def tcl_list(items):
    return '{' + ' '.join(items) + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('routed')
    parser.add_argument('patched')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--changed', required=True, help='registers that the change names, one glob a line')
    parser.add_argument('--skip-port', action='append', default=[], help='output ports not compared (glob)')
    arguments = parser.parse_args()

    try:
        liberty = read_liberty(arguments.liberty)
        old = Netlist(arguments.routed, liberty)
        new = Netlist(arguments.patched, liberty)
        if set(old.ports) != set(new.ports):
            raise NetlistError("the ports differ")
        old_values = Values(old)
        new_values = Values(new)
        old_endpoints = endpoints(old, arguments.skip_port)
        new_endpoints = endpoints(new, arguments.skip_port)
        new_cells = {register_key(cell) if new.kind(cell) == 'register' else cell: cell
                     for cell in new.cells if new.kind(cell) in ('register', 'gate')}
        old_names = {}
        for name in old.cells:
            if old.kind(name) in ('register', 'gate'):
                old_names[register_key(name) if old.kind(name) == 'register' else name] = name

        removed = sorted(set(old_endpoints) - set(new_endpoints))
        if removed:
            raise NetlistError("registers or gates removed by the change are not handled: %s" % ", ".join(removed[:5]))
        added = sorted(set(new_endpoints) - set(old_endpoints))

        old_structure = Structure(old)
        new_structure = Structure(new)
        listed = [line.split('#')[0].strip() for line in open(arguments.changed)]
        listed = [pattern for pattern in listed if pattern]
        matched = set()

        # Changed inputs. One whose structure differs is changed if the change
        # names its register; otherwise its values must agree, and it keeps
        # the routed logic.
        changed = []
        kept = []
        for name in sorted(set(new_endpoints) & set(old_endpoints)):
            for pin, net in new_endpoints[name].items():
                old_net = old_endpoints[name][pin]
                if old_structure.net(old_net) == new_structure.net(net):
                    continue
                named = [pattern for pattern in listed if matches(name, pattern)]
                matched.update(named)
                if named:
                    changed.append((name, pin, net))
                elif old_values.net(old_net) == new_values.net(net):
                    kept.append(name)
                else:
                    raise NetlistError("%s %s changes, but the change does not name it" % (name, pin))
        unmatched = [pattern for pattern in listed if pattern not in matched and
                     not any(matches(name, pattern) for name in added)]
        if unmatched:
            raise NetlistError("named as changed but unchanged or not found: %s" % ", ".join(unmatched))
        for name in sorted(set(new_endpoints) & set(old_endpoints)):
            if name.startswith('port ') or name not in old_names:
                continue
            new_cell = new_cells[name]
            if clock_source(old, old.cell_inputs[old_names[name]]['CLK']) != \
                    clock_source(new, new.cell_inputs[new_cell]['CLK']):
                raise NetlistError("the clock of %s changes" % name)

        # Nets of the routed netlist by structure, for reuse. A net on a port
        # is taken only where nothing else carries the signal.
        by_structure = defaultdict(list)
        for net in old.driver:
            by_structure[old_structure.net(net)].append(net)

        def candidates(net):
            found = by_structure.get(new_structure.net(net), [])
            inner = [each for each in found if all(load[0] != 'port' for load in old.loads[each])]
            inner = [each for each in inner if old.driver[each][0] != 'port'] or inner
            return sorted(inner, key=lambda each: (len(old.loads[each]), each))[:24]

        # Copy back from each changed input to the first nets of equal structure
        copied = set()
        references = {}
        stack = [net for _, _, net in changed]
        for name in added:
            cell = new_cells[name]
            stack.extend(net for pin, net in new.cell_inputs[cell].items() if pin not in ('CLK',))
        while stack:
            net = stack.pop()
            if net in references:
                continue
            source = new.driver[net]
            if source[0] == 'cell' and new.kind(source[1]) in ('register', 'gate'):
                kind = new.kind(source[1])
                key = register_key(source[1]) if kind == 'register' else source[1]
                if key in added:
                    references[net] = ('new', [net])
                    continue
            reuse = candidates(net)
            if reuse:
                references[net] = ('old', reuse)
                continue
            if source[0] == 'port' or new.kind(source[1]) != 'logic':
                raise NetlistError("%s has no equal in the routed netlist" % net)
            references[net] = ('new', [net])
            copied.add(source[1])
            stack.extend(new.cell_inputs[source[1]].values())
    except NetlistError as error:
        sys.exit("eco cones: %s" % error)

    def reference(net):
        kind, nets = references[net]
        return tcl_list([kind, tcl_list(nets)])

    lines = ["# Written by scripts/eco_cones.py from %s and %s; do not edit" % (arguments.routed, arguments.patched)]
    lines.append("set eco_logic {")
    for name in sorted(copied):
        master = new.cells[name][0]
        pins = ["%s %s" % (pin, reference(net)) for pin, net in sorted(new.cell_inputs[name].items())]
        pins += ["%s {new {%s}}" % (pin, net) for pin, net in sorted(new.cell_outputs[name].items())]
        lines.append("  {%s %s {%s}}" % (tcl_list([name]), master, " ".join(pins)))
    lines.append("}")
    lines.append("set eco_registers {")
    for name in added:
        cell = new_cells[name]
        master = new.cells[cell][0]
        pins = []
        for pin, net in sorted(new.cell_inputs[cell].items()):
            if pin == 'CLK':
                pins.append("%s {clock {%s}}" % (pin, " ".join(clock_source(new, net))))
            else:
                pins.append("%s %s" % (pin, reference(net)))
        pins += ["%s {new {%s}}" % (pin, net) for pin, net in sorted(new.cell_outputs[cell].items())]
        lines.append("  {%s %s {%s}}" % (tcl_list([cell]), master, " ".join(pins)))
    lines.append("}")
    lines.append("set eco_reconnect {")
    for name, pin, net in changed:
        if name.startswith('port '):
            sys.exit("eco cones: output port %s changes" % name[5:])
        lines.append("  {%s %s %s}" % (tcl_list([old_names[name]]), pin, reference(net)))
    lines.append("}")
    estimate = len(copied) + len(added)
    lines.append("set eco_estimate %d" % estimate)
    with open(arguments.out, 'w') as out:
        out.write("\n".join(lines) + "\n")

    print("eco cones: %d inputs changed, %d registers and gates added, %d cells copied, estimate %d cells, "
          "%d restructured inputs kept" % (len(changed), len(added), len(copied), estimate, len(kept)))
    for name, pin, _ in changed:
        print("changed %s %s" % (name, pin))
    for name in kept:
        print("restructured by synthesis, kept %s" % name)
    for name in added:
        print("added %s" % name)


if __name__ == '__main__':
    main()
