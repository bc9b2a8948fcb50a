#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py    Cells of a functional ECO, by simulation signatures
# ----------------------------------------------------------------------

"""Compare a layout netlist with a resynthesized one and list the edits.

Both netlists are simulated on the same random values at their register
outputs, macro outputs and input ports. An endpoint (a register's data pin,
a clock gate's enable, a macro input or an output port) whose values differ
has changed. Its cone in the new netlist is copied back to the nets whose
values equal a net of the layout, which are reused. The equivalence proof of
the patched layout decides, so a false match can only fail the proof.
"""

import argparse
import gzip
import hashlib
import re
import sys

import numpy as np

# Each word of 64 patterns sets the leaves to 1 with its own probability,
# so that long carry chains and wide conditions are reached too.
DENSITIES = [0.5] * 32 + [0.9] * 16 + [0.98] * 24 + [0.995] * 24 + [0.1] * 16 + [0.02] * 16
WORDS = len(DENSITIES)
MIN_ONES = 64

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|fakeram)')
REGISTER = re.compile(r'^(DFF|SDF)')
FLAVOUR = re.compile(r'_ASAP7_75t_(L|SL|R)$')


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def read_liberty(paths):
    """Pin directions and output functions by cell base name."""
    directions = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = FLAVOUR.sub('', match.group(1))
                    pin = None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*bus\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*(\w+)', line)
                if match and cell and pin:
                    directions[(cell, pin)] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and 'VDD' not in match.group(1):
                    functions[(cell, pin)] = match.group(1)
    return directions, functions


def compile_function(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    if expression.strip() == '1':
        return names, lambda values, ones: ones
    if expression.strip() == '0':
        return names, lambda values, ones: np.zeros_like(ones)
    code = compile(expression, text, 'eval')
    return names, lambda values, ones: eval(code, {}, values)


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    header = re.search(r'\bmodule\s+\S+\s*\(.*?\);', text, re.S)
    body = text[header.end():text.rindex('endmodule')]
    ports = {}
    cells = {}
    assigns = []
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith('wire'):
            continue
        match = re.match(r'(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
        if match:
            for name in match.group(5).split(','):
                name = clean(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f'{name}[{bit}]'] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        match = re.match(r'assign\s+(.*?)\s*=\s*(.*)$', statement, re.S)
        if match:
            assigns.append((clean(match.group(1)), clean(match.group(2))))
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            sys.exit(f'eco_cones: unparsed statement in {path}: {statement[:120]}')
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', connections):
            pin, net = pin_match.group(1), pin_match.group(2).strip()
            if net.startswith('{'):
                nets = [clean(item) for item in net[1:-1].split(',')]
                for index, item in enumerate(nets):
                    pins[f'{pin}[{len(nets) - 1 - index}]'] = item
            elif net:
                pins[pin] = clean(net)
        cells[name] = (master, pins)
    if assigns:
        sys.exit(f'eco_cones: {path} has assign statements, which are not handled')
    return ports, cells


def base_register(name):
    return re.sub(r'\$_.*$', '', name)


def pin_base(pin):
    return pin.split('[')[0]


class Design:
    def __init__(self, path, directions):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            base = FLAVOUR.sub('', master)
            for pin, net in pins.items():
                direction = directions.get((base, pin_base(pin)), directions.get((base, pin)))
                if direction is None:
                    sys.exit(f'eco_cones: no direction for {master}/{pin}')
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {base_register(name): name for name, (master, _) in self.cells.items()
                          if REGISTER.match(master)}


def read_places(path):
    """Cell origins of a DEF, by the netlist's names."""
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    places[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))
    return places


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

class Simulator:
    def __init__(self, seed, functions):
        self.seed = seed
        self.functions = {key: compile_function(text) for key, text in functions.items()}
        self.leaves = {}
        self.ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)

    def leaf(self, key):
        if key not in self.leaves:
            digest = hashlib.sha256(repr((self.seed, key)).encode()).digest()
            generator = np.random.default_rng(int.from_bytes(digest[:8], 'little'))
            bits = generator.random((WORDS, 64)) < np.array(DENSITIES)[:, None]
            self.leaves[key] = np.packbits(bits, axis=1, bitorder='little').view(np.uint64).ravel()
        return self.leaves[key]

    def run(self, design, held):
        values = {}
        for net in ('1\'b0', '1\'h0'):
            values[net] = np.zeros(WORDS, dtype=np.uint64)
        for net in ('1\'b1', '1\'h1'):
            values[net] = self.ones.copy()
        for port, direction in design.ports.items():
            if direction == 'input':
                values[port] = np.zeros(WORDS, dtype=np.uint64) if port in held else self.leaf(('port', port))

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in design.driver:
                    values[current] = self.leaf(('open', current))
                    stack.pop()
                    continue
                name, pin = design.driver[current]
                master, pins = design.cells[name]
                base = FLAVOUR.sub('', master)
                if SEQUENTIAL.match(master):
                    key = ('register', base_register(name), pin) if REGISTER.match(master) else ('cell', name, pin)
                    values[current] = self.leaf(key)
                    stack.pop()
                    continue
                inputs, function = self.functions[(base, pin)]
                missing = [pins[p] for p in inputs if pins.get(p) is not None and pins[p] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                arguments = {p: values[pins[p]] if p in pins else self.leaf(('unconnected', name, p))
                             for p in inputs}
                values[current] = function(arguments, self.ones) & self.ones
                stack.pop()
            return values[net]

        return values, value


def endpoints(design):
    points = {}
    for name, (master, pins) in design.cells.items():
        if REGISTER.match(master):
            if 'D' in pins:
                points[('register', base_register(name), 'D')] = pins['D']
        elif master.startswith('ICG'):
            points[('gate', name, 'ENA')] = pins.get('ENA')
        elif master.startswith('fakeram'):
            for pin, net in pins.items():
                if not pin.startswith('rd_out') and pin != 'clk':
                    points[('macro', name, pin)] = net
    for port, direction in design.ports.items():
        if direction == 'output' and not port.startswith('scan_out'):
            points[('port', port, '')] = port
    return points


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True)
    parser.add_argument('--target', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=['scan_en'])
    parser.add_argument('--prefix', default='parser_eco')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    directions, functions = read_liberty(arguments.liberty)
    layout = Design(arguments.layout, directions)
    target = Design(arguments.target, directions)

    simulator = Simulator(1, functions)
    layout_values, layout_value = simulator.run(layout, set(arguments.hold))
    target_values, target_value = simulator.run(target, set(arguments.hold))

    layout_points = endpoints(layout)
    target_points = endpoints(target)

    # Layout nets by signature, for reuse
    for net in list(layout.driver):
        layout_value(net)
    # Repair copies a signal onto many nets, so each use takes the copy
    # whose driver is nearest to the endpoint that it serves.
    places = read_places(arguments.def_file)
    by_signature = {}
    for net, value in layout_values.items():
        if net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        if layout.cells[name][0].startswith(('TIEHI', 'TIELO')) or name not in places:
            continue
        by_signature.setdefault(value.tobytes(), []).append((places[name], net))
    for port, direction in layout.ports.items():
        key = layout_values[port].tobytes() if port in layout_values else None
        if direction == 'input' and port not in arguments.hold and key not in by_signature:
            by_signature[key] = [(None, port)]

    def nearest(candidates, anchor):
        if anchor is None or candidates[0][0] is None:
            return candidates[0][1]
        return min(candidates, key=lambda entry: abs(entry[0][0] - anchor[0]) + abs(entry[0][1] - anchor[1]))[1]

    def reusable(value):
        ones = int(sum(bin(int(word)).count('1') for word in value))
        return MIN_ONES <= ones <= WORDS * 64 - MIN_ONES

    # A cone that reads an added register has changed, even where random
    # values seldom show it (the carry of a counter that it increments).
    added_bases = {base for base in target.registers if base not in layout.registers}
    reads_added = {}

    def reads_new_register(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_added:
                stack.pop()
                continue
            if current not in target.driver:
                reads_added[current] = False
                stack.pop()
                continue
            name, _ = target.driver[current]
            master, pins = target.cells[name]
            if SEQUENTIAL.match(master):
                reads_added[current] = REGISTER.match(master) is not None and base_register(name) in added_bases
                stack.pop()
                continue
            inputs = [net for pin, net in pins.items()
                      if directions.get((FLAVOUR.sub('', master), pin_base(pin))) != 'output']
            missing = [net for net in inputs if net not in reads_added]
            if missing:
                stack.extend(missing)
                continue
            reads_added[current] = any(reads_added[net] for net in inputs)
            stack.pop()
        return reads_added[net]

    changed = []
    added = []
    for key, net in sorted(target_points.items()):
        if key not in layout_points:
            if key[0] == 'register':
                added.append(key)
                continue
            sys.exit(f'eco_cones: endpoint {key} has no place in the layout')
        layout_net = layout_points[key]
        if layout_net is None or net is None:
            continue
        if reads_new_register(net) or not np.array_equal(layout_value(layout_net), target_value(net)):
            changed.append(key)
    removed = [key for key in layout_points if key not in target_points and key[0] == 'register']

    # Cone copies. Each unit (the first level of a name) gets copies of its
    # own, so that a gate shared by two distant units is not placed
    # between them. Added registers' outputs are shared.
    copies = {}
    new_nets = {}
    names = {}
    units = {}
    order = []
    anchor = [None]
    unit = ['']

    def fresh_net():
        names['nets'] = names.get('nets', 0) + 1
        return f'new {arguments.prefix}_net_{names["nets"] - 1}'

    def unit_of(name):
        return name.split('.')[0]

    def source(net):
        if (unit[0], net) in new_nets:
            return new_nets[(unit[0], net)]
        if ('', net) in new_nets:
            return new_nets[('', net)]
        value = target_value(net)
        if net in target.driver:
            name, pin = target.driver[net]
            master = target.cells[name][0]
            if REGISTER.match(master):
                base = base_register(name)
                if base in layout.registers:
                    layout_net = layout.cells[layout.registers[base]][1].get(pin)
                    if layout_net is None:
                        sys.exit(f'eco_cones: layout register {base} has no {pin} net')
                    new_nets[('', net)] = f'layout {layout_net}'
                else:
                    new_nets[('', net)] = fresh_net()
                return new_nets[('', net)]
        elif net in target.ports:
            new_nets[('', net)] = f'layout {net}'
            return new_nets[('', net)]
        # A net that reads an added register has no twin in the layout
        key = value.tobytes()
        if reusable(value) and key in by_signature and not reads_new_register(net):
            new_nets[(unit[0], net)] = f'layout {nearest(by_signature[key], anchor[0])}'
            return new_nets[(unit[0], net)]
        if net not in target.driver:
            sys.exit(f'eco_cones: target net {net} has no driver and no match')
        copy(target.driver[net][0])
        return new_nets[(unit[0], net)]

    def copy(name):
        if (unit[0], name) in copies:
            return
        master, pins = target.cells[name]
        copies[(unit[0], name)] = None
        connections = {}
        for pin, net in pins.items():
            direction = directions.get((FLAVOUR.sub('', master), pin_base(pin)))
            if direction == 'output':
                if (unit[0], net) not in new_nets:
                    new_nets[(unit[0], net)] = fresh_net()
                connections[pin] = new_nets[(unit[0], net)]
        for pin, net in pins.items():
            if pin not in connections:
                connections[pin] = source(net) if not net.startswith("1'") else f'constant {net[-1]}'
        copies[(unit[0], name)] = (f'{arguments.prefix}_{len(order)}', master, connections)
        order.append((unit[0], name))
        units[unit[0]] = units.get(unit[0], 0) + 1

    edits = []
    for key in changed:
        kind, name, pin = key
        net = target_points[key]
        anchor[0] = places.get(layout.registers[name] if kind == 'register' else name)
        unit[0] = unit_of(name)
        if kind == 'register':
            edits.append(('connect', layout.registers[name], pin, source(net)))
        elif kind in ('gate', 'macro'):
            edits.append(('connect', name, pin, source(net)))
        else:
            edits.append(('port', name, '', source(net)))

    flops = []
    for key in added:
        _, base, pin = key
        name = target.registers[base]
        master, pins = target.cells[name]
        output = pins.get('QN')
        if ('', output) not in new_nets:
            new_nets[('', output)] = fresh_net()
        anchor[0] = None
        unit[0] = unit_of(base)
        flops.append((name, master, new_nets[('', output)], source(pins['D'])))

    with open(arguments.out, 'w') as handle:
        handle.write(f'# {len(changed)} changed endpoints, {len(added)} added and '
                     f'{len(removed)} removed registers, {len(order)} copied cells\n')
        for key in changed:
            handle.write(f'# changed {key[0]} {key[1]} {key[2]}\n')
        for key in removed:
            handle.write(f'# removed {key[1]}\n')
        for entry in order:
            new_name, master, connections = copies[entry]
            pins = ' '.join(f'{{{pin} {connection}}}' for pin, connection in sorted(connections.items()))
            handle.write(f'cell {{{new_name}}} {master} {{{pins}}}\n')
        for name, master, output, data in flops:
            handle.write(f'flop {{{name}}} {master} {{{{QN {output}}} {{D {data}}}}}\n')
        for kind, name, pin, connection in edits:
            handle.write(f'{kind} {{{name}}} {pin} {{{connection}}}\n')
    print('eco_cones: copied cells by unit ' + ', '.join(f'{key} {value}' for key, value in sorted(units.items())))
    print(f'eco_cones: {len(changed)} changed endpoints, {len(added)} added registers, '
          f'{len(removed)} removed, {len(order)} cells copied')


if __name__ == '__main__':
    main()
