#!/usr/bin/env python3
"""Logic difference between two synthesized netlists of the same design, as a patch for the
routed database of the first.

Every input of a register, latch, clock gate, macro or output port (a sink) is compared by the
structure of its fan-in cone, cut at register and macro outputs and input ports (the leaves),
with buffers taken as wires and cells compared by their Liberty functions. A sink whose cone
differs gets the new netlist's cone, built from the nets that the old netlist already has
wherever a sub-cone is the same, so only the changed logic is new.

usage: eco_diff.py OLD.v NEW.v PATCH.json --liberty LIB ... [--report REPORT.txt] [--timeout SECONDS]
"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

import numpy as np


# Liberty: functions of combinational outputs, and the cells that hold state
def read_liberty(paths):
    functions = {}
    stateful = set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            if re.search(r'\b(ff|latch|statetable)\s*\(', body) or 'clock_gating_integrated_cell' in body:
                stateful.add(name)
                continue
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function:
                    functions[(name, pin.group(1))] = re.sub(r'\s+', '', function.group(1))
    return functions, stateful


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError('unbalanced group in Liberty')


# Every tool call has a time-out, which fails the difference, because yosys-abc has hung on a
# long TMPDIR. In run r024 the longest call took 5.6 s.
TIMEOUT = 600


def run_tool(command, **options):
    try:
        subprocess.run(command, check=True, timeout=TIMEOUT, **options)
    except subprocess.TimeoutExpired:
        raise SystemExit(f'eco_diff: FAIL {command[0]} ran past its time-out of {TIMEOUT:g} s')
    except subprocess.CalledProcessError as error:
        raise SystemExit(f'eco_diff: FAIL {command[0]} ended with status {error.returncode}')


# netlist through Yosys into JSON, kit cells as black boxes
def netlist_json(path, liberty, workdir):
    out = os.path.join(workdir, os.path.basename(path) + '.json')
    script = ''.join(f'read_liberty -lib {lib}; ' for lib in liberty)
    script += f'read_verilog {path}; hierarchy -check -top sukhothai; write_json {out}'
    run_tool(['yosys', '-q', '-p', script])
    return json.load(open(out))


def db_name(component):
    return component.replace('[', '\\[').replace(']', '\\]')


class Flat:
    """A netlist flattened with OpenROAD's instance names: hierarchy joined by '/', brackets
    escaped in the names of hierarchical parents."""

    def __init__(self, data):
        self.modules = data['modules']
        self.cells = {}          # name -> (type, {pin: net})
        self.directions = {}     # name -> {pin: direction}
        self.ports = {}          # top port bit name -> (direction, net)
        self.parent = {}
        top = self.modules['sukhothai']
        bits = {}
        for name, port in top['ports'].items():
            for index, bit in enumerate(port['bits']):
                label = name if len(port['bits']) == 1 else f'{name}[{index}]'
                net = self.net(('', bit)) if isinstance(bit, int) else ('const', bit)
                self.ports[label] = (port['direction'], net)
                bits[bit] = net
        self.walk('sukhothai', '', bits)

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def net(self, key):
        return ('net', self.find(key))

    # A port bit that a child passes straight through joins two of the parent's nets.
    def join(self, first, second):
        if first[0] != 'net' or second[0] != 'net':
            raise SystemExit(f'a port joins a constant to a net: {first} {second}')
        self.parent[self.find(second[1])] = self.find(first[1])

    def walk(self, module_name, prefix, bits):
        module = self.modules[module_name]

        def resolve(bit):
            if not isinstance(bit, int):
                return ('const', bit)
            if bit in bits:
                return bits[bit]
            return self.net((prefix, bit))

        for cell_name, cell in module['cells'].items():
            kind = cell['type']
            child = self.modules.get(kind)
            if child is not None and not child.get('attributes', {}).get('blackbox'):
                inner = {}
                for pin, pin_bits in cell['connections'].items():
                    for index, bit in enumerate(pin_bits):
                        child_bit = child['ports'][pin]['bits'][index]
                        outer = resolve(bit)
                        if child_bit in inner and inner[child_bit] != outer:
                            self.join(inner[child_bit], outer)
                        else:
                            inner[child_bit] = outer
                path = prefix + db_name(cell_name) + '/'
                self.walk(kind, path, inner)
                continue
            name = prefix + cell_name
            pins = {}
            for pin, pin_bits in cell['connections'].items():
                for index, bit in enumerate(pin_bits):
                    label = pin if len(pin_bits) == 1 else f'{pin}[{index}]'
                    pins[label] = resolve(bit)
            self.cells[name] = (kind, pins)
            direction = {}
            for pin, value in cell.get('port_directions', {}).items():
                count = len(cell['connections'].get(pin, []))
                for index in range(count):
                    direction[pin if count == 1 else f'{pin}[{index}]'] = value
            self.directions[name] = direction

    def canonical(self, net):
        return ('net', self.find(net[1])) if net[0] == 'net' else net


# Liberty function to a NumPy evaluator over 64-bit words
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^'01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ('+', '^'):
            operator = take()
            right = term()
            node = (lambda a, b: lambda v: a(v) | b(v))(node, right) if operator == '+' else \
                (lambda a, b: lambda v: a(v) ^ b(v))(node, right)
        return node

    def term():
        node = factor()
        while peek() == '*':
            take()
            right = factor()
            node = (lambda a, b: lambda v: a(v) & b(v))(node, right)
        return node

    def factor():
        token = take()
        if token == '!':
            inner = factor()
            node = lambda v, inner=inner: ~inner(v)
        elif token == '(':
            node = expression()
            if take() != ')':
                raise ValueError(f'bad function {text}')
        elif token in ('0', '1'):
            node = lambda v, value=token: v['0'] if value == '0' else ~v['0']
        else:
            node = lambda v, name=token: v[name]
        while peek() == "'":
            take()
            node = (lambda inner: lambda v: ~inner(v))(node)
        return node

    result = expression()
    if position != len(tokens):
        raise ValueError(f'bad function {text}')
    return result


class Simulation:
    """Signatures of every net under one set of random leaf values, shared by both netlists:
    leaves and ports are matched by name, and an inverted register output by its register."""

    def __init__(self, functions, stateful, words):
        self.functions = functions
        self.evaluators = {key: compile_function(text) for key, text in functions.items()}
        self.combinational = {key[0] for key in functions}
        self.stateful = stateful
        self.words = words
        self.zero = np.zeros(words, dtype=np.uint64)

    def leaf_value(self, key):
        inverted = key[-1] in ('Q_N', 'QN')
        if inverted:
            key = key[:-1] + ('Q',)
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], 'little')
        value = np.random.default_rng(seed).integers(0, 2**64, self.words, dtype=np.uint64, endpoint=False)
        return ~value if inverted else value

    def is_leaf(self, kind):
        return kind in self.stateful or kind not in self.combinational

    def run(self, flat):
        driver = {}
        for name, (kind, pins) in flat.cells.items():
            for pin, net in pins.items():
                if flat.directions[name].get(pin) == 'output':
                    net = flat.canonical(net)
                    if net in driver:
                        raise SystemExit(f'net driven twice: {name}/{pin}')
                    driver[net] = (name, pin)
        for label, (direction, net) in flat.ports.items():
            if direction == 'input':
                driver[flat.canonical(net)] = ('port', label)

        values = {}
        origin = {}

        def value_of(net):
            net = flat.canonical(net)
            if net[0] == 'const':
                return self.zero if net[1] == '0' else ~self.zero
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = driver.get(current)
                if source is None:
                    raise SystemExit(f'undriven net {current}')
                name, pin = source
                if name == 'port':
                    values[current] = self.leaf_value(('port', pin))
                    origin[current] = ('port', pin)
                    stack.pop()
                    continue
                kind, pins = flat.cells[name]
                if self.is_leaf(kind):
                    values[current] = self.leaf_value((name, pin))
                    origin[current] = ('leaf', name, pin)
                    stack.pop()
                    continue
                inputs = [p for p in pins if flat.directions[name].get(p) == 'input']
                pending = [flat.canonical(pins[p]) for p in inputs
                           if pins[p][0] == 'net' and flat.canonical(pins[p]) not in values]
                if pending:
                    stack.extend(pending)
                    continue
                arguments = {'0': self.zero}
                for p in inputs:
                    arguments[p] = value_of(pins[p]) if pins[p][0] == 'const' else values[flat.canonical(pins[p])]
                values[current] = self.evaluators[(kind, pin)](arguments)
                origin[current] = ('cell', name, pin)
                stack.pop()
            return values[net]

        sinks = {}
        for name, (kind, pins) in flat.cells.items():
            if not self.is_leaf(kind):
                continue
            for pin, net in pins.items():
                if flat.directions[name].get(pin) == 'input':
                    sinks[(name, pin)] = value_of(net)
        for label, (direction, net) in flat.ports.items():
            if direction == 'output':
                sinks[('port', label)] = value_of(net)
        return driver, values, origin, sinks


class Miter:
    """Both netlists as one BLIF model over shared leaves, with one output per pair of nets
    that must be equal. ABC's SAT sweeping (&fraig) then proves the pairs: an output that it
    reduces to constant 0 is a proved pair, and any other (a difference, or a proof that ran
    out of conflicts) is taken as changed."""

    def __init__(self, functions, stateful, simulation):
        self.functions = functions
        self.simulation = simulation
        self.covers = {}

    def cover(self, kind, pin, inputs):
        key = (kind, pin)
        if key not in self.covers:
            rows = 1 << len(inputs)
            values = {'0': np.zeros(1, dtype=np.uint64)}
            for index, name in enumerate(inputs):
                pattern = 0
                for row in range(rows):
                    if row >> index & 1:
                        pattern |= 1 << row
                values[name] = np.array([pattern], dtype=np.uint64)
            result = int(self.simulation.evaluators[key](values)[0])
            self.covers[key] = [''.join(str(row >> index & 1) for index in range(len(inputs)))
                                for row in range(rows) if result >> row & 1]
        return self.covers[key]

    def prove(self, circuits, pairs, workdir, label):
        """circuits: {prefix: (flat, driver, origin)}; pairs: list of ((prefix, net), (prefix, net)).
        Returns the indices of the pairs proved equal."""
        lines = []
        inputs = {}
        written = set()

        def leaf_input(key):
            if key[-1] in ('Q_N', 'QN'):
                return leaf_input(key[:-1] + ('Q',)), True
            if key not in inputs:
                inputs[key] = f'p{len(inputs)}'
            return inputs[key], False

        def node(prefix, net):
            flat, driver, origin = circuits[prefix]
            net = flat.canonical(net)
            if net[0] == 'const':
                return 'k' + net[1]
            name = f'{prefix}{id_of(prefix, net)}'
            stack = [(net, name)]
            while stack:
                current, current_name = stack.pop()
                if current_name in written:
                    continue
                written.add(current_name)
                source = origin[current]
                if source[0] in ('port', 'leaf'):
                    key = ('port', source[1]) if source[0] == 'port' else (source[1], source[2])
                    pi, inverted = leaf_input(key)
                    lines.append(f'.names {pi} {current_name}\n{"0" if inverted else "1"} 1')
                    continue
                cell, pin = source[1], source[2]
                kind, pins = flat.cells[cell]
                names = sorted(p for p in pins if flat.directions[cell].get(p) == 'input')
                fanin = []
                for p in names:
                    child = flat.canonical(pins[p])
                    if child[0] == 'const':
                        fanin.append('k' + child[1])
                        continue
                    child_name = f'{prefix}{id_of(prefix, child)}'
                    fanin.append(child_name)
                    if child_name not in written:
                        stack.append((child, child_name))
                rows = self.cover(kind, pin, names)
                lines.append(f'.names {" ".join(fanin)} {current_name}' + ''.join(f'\n{row} 1' for row in rows))
            return name

        identities = {}

        def id_of(prefix, net):
            return identities.setdefault((prefix, net), len(identities))

        outputs = []
        for index, (first, second) in enumerate(pairs):
            a = node(*first)
            b = node(*second)
            outputs.append(f's{index}')
            lines.append(f'.names {a} {b} s{index}\n10 1\n01 1')
        path = os.path.join(workdir, f'{label}.blif')
        with open(path, 'w') as stream:
            stream.write('.model miter\n')
            stream.write('.inputs ' + ' '.join(sorted(set(inputs.values()))) + '\n')
            stream.write('.outputs ' + ' '.join(outputs) + '\n')
            stream.write('.names k0\n.names k1\n1\n')
            stream.write('\n'.join(lines) + '\n.end\n')
        result = os.path.join(workdir, f'{label}.out.blif')
        run_tool(['yosys-abc', '-c', f'read_blif {path}; strash; &get -n; &fraig; &put; write_blif {result}'],
                 stdout=subprocess.DEVNULL)
        proved = set()
        text = open(result).read()
        for match in re.finditer(r'^\.names\s+(s\d+)\s*\n((?:[ \t]*[01]?[ \t]*\n)*)', text, re.M):
            if match.group(2).strip() in ('', '0'):
                proved.add(int(match.group(1)[1:]))
        return proved


def signature(value):
    return hashlib.sha256(value.tobytes()).digest()


# 65,536 random vectors for the signatures that pick candidate pairs
WORDS = 1024


def main():
    global TIMEOUT
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('patch')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--report')
    parser.add_argument('--timeout', type=float, default=TIMEOUT, help='seconds for each tool call')
    args = parser.parse_args()
    TIMEOUT = args.timeout

    functions, stateful = read_liberty(args.liberty)
    with tempfile.TemporaryDirectory() as workdir:
        old = Flat(netlist_json(args.old, args.liberty, workdir))
        new = Flat(netlist_json(args.new, args.liberty, workdir))
    simulation = Simulation(functions, stateful, WORDS)
    old_driver, old_values, old_origin, old_sinks = simulation.run(old)
    new_driver, new_values, new_origin, new_sinks = simulation.run(new)

    only_new = sorted(set(new_sinks) - set(old_sinks))
    only_old = sorted(set(old_sinks) - set(new_sinks))
    if only_new or only_old:
        for key in only_new:
            print(f'sink only in the new netlist: {key}', file=sys.stderr)
        for key in only_old:
            print(f'sink only in the old netlist: {key}', file=sys.stderr)
        raise SystemExit('the netlists differ in their registers, macros or ports')
    # changed sinks, proved by SAT on a miter of both netlists
    miter = Miter(functions, stateful, simulation)
    circuits = {'o': (old, old_driver, old_origin), 'n': (new, new_driver, new_origin)}
    keys = sorted(new_sinks)

    def sink_net(flat, key):
        if key[0] == 'port':
            return flat.ports[key[1]][1]
        return flat.cells[key[0]][1][key[1]]

    with tempfile.TemporaryDirectory() as workdir:
        proved = miter.prove(circuits, [(('o', sink_net(old, key)), ('n', sink_net(new, key))) for key in keys],
                             workdir, 'sinks')
        changed = [key for index, key in enumerate(keys) if index not in proved]
        differing = sum(1 for key in changed if not np.array_equal(new_sinks[key], old_sinks[key]))

        # New nets in the changed cones, each paired with up to three old nets of the same
        # signature; only a pair that the miter proves lets a new net reuse an old one.
        by_signature = {}
        for net, value in old_values.items():
            if old_origin[net][0] == 'cell':
                by_signature.setdefault(signature(value), []).append(net)
        cone = []
        seen = set()
        stack = [new.canonical(sink_net(new, key)) for key in changed]
        while stack:
            net = stack.pop()
            if net in seen or net[0] == 'const':
                continue
            seen.add(net)
            origin = new_origin[net]
            if origin[0] != 'cell':
                continue
            cone.append(net)
            name = origin[1]
            for pin, child in new.cells[name][1].items():
                if new.directions[name].get(pin) == 'input':
                    stack.append(new.canonical(child))
        pairs = []
        for net in cone:
            candidates = sorted(by_signature.get(signature(new_values[net]), []),
                                key=lambda old_net: len(old.cells[old_origin[old_net][1]][1]) == 2)
            for old_net in candidates[:3]:
                pairs.append((net, old_net))
        proved_pairs = miter.prove(circuits, [(('n', net), ('o', old_net)) for net, old_net in pairs],
                                   workdir, 'nets') if pairs else set()
    # A proved old net also offers the drivers behind its buffers, since the flow removes
    # synthesis buffers and the database may keep only the net in front of one.
    def drivers_behind(net):
        sources = []
        while True:
            origin = old_origin[net]
            sources.append(list(origin[1:]))
            if origin[0] != 'cell':
                return sources
            kind, pins = old.cells[origin[1]]
            inputs = [p for p in pins if old.directions[origin[1]].get(p) == 'input']
            if len(inputs) != 1 or functions[(kind, origin[2])] != inputs[0] or pins[inputs[0]][0] != 'net':
                return sources
            net = old.canonical(pins[inputs[0]])

    reusable = {}
    for index, (net, old_net) in enumerate(pairs):
        if index in proved_pairs:
            for source in drivers_behind(old_net):
                if source not in reusable.setdefault(net, []):
                    reusable[net].append(source)

    cells = []
    made = {}
    counter = Counter()

    def reference(net):
        net = new.canonical(net)
        if net[0] == 'const':
            raise SystemExit(f'constant {net[1]} in a changed cone: give it a tie cell')
        origin = new_origin[net]
        if origin[0] == 'port':
            return {'port': origin[1]}
        if origin[0] == 'leaf':
            return {'old': [[origin[1], origin[2]]]}
        if net in reusable:
            return {'old': reusable[net]}
        if net in made:
            return {'new': made[net]}
        name, pin = origin[1], origin[2]
        kind, pins = new.cells[name]
        inputs = sorted(p for p in pins if new.directions[name].get(p) == 'input')
        if len(inputs) == 1 and functions[(kind, pin)] == inputs[0]:
            return reference(pins[inputs[0]])
        connections = {p: reference(pins[p]) for p in inputs}
        net_name = f'n{len(cells)}'
        made[net] = net_name
        connections[pin] = {'new': net_name}
        cells.append({'master': kind, 'pins': connections, 'source': name})
        counter[kind] += 1
        return {'new': net_name}

    sink_changes = []
    for inst, pin in changed:
        if inst == 'port':
            raise SystemExit(f'output port {pin} changes: not handled')
        net = new.cells[inst][1][pin]
        sink_changes.append({'inst': inst, 'pin': pin, 'net': reference(net)})

    patch = {'cells': cells, 'sinks': sink_changes}
    json.dump(patch, open(args.patch, 'w'), indent=1)

    lines = [f'sinks compared: {len(new_sinks)}',
             f'sinks changed: {len(changed)} ({differing} of them seen to differ on {WORDS * 64} random vectors)',
             f'new nets proved equal to old ones: {len(reusable)} of {len(cone)} in the changed cones']
    lines += [f'  {inst}/{pin}' for inst, pin in changed]
    lines.append(f'cells of the new logic: {len(cells)}')
    lines += [f'  {kind} {count}' for kind, count in sorted(counter.items())]
    text = '\n'.join(lines) + '\n'
    print(text, end='')
    if args.report:
        open(args.report, 'w').write(text)


if __name__ == '__main__':
    main()
