#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_port_wires.py    Port net wires of a layout against a reference
# ----------------------------------------------------------------------

"""Hold the wires of every port net of a layout DEF to a reference DEF's.

    check_port_wires.py REFERENCE_DEF LAYOUT_DEF [--list FILE]

A port net is an entry of the NETS section with a ( PIN name ) connection.
Each port net of either DEF is compared by its routing statements (+ ROUTED,
+ FIXED, + COVER, + NOSHIELD with their NEW paths, points, vias, RECT, MASK
and VIRTUAL items, and its NONDEFAULTRULE, which sets the wire widths), read
as tokens so that only whitespace and line breaks may differ, and by the set
of its connections. The first line is OK or FAIL, and FAIL exits 1. A port
net missing from either DEF, a DEF without port nets, an unreadable file
and a NETS entry that does not parse fail. --list writes the names of the
differing port nets, one a line; when the DEFs cannot be compared, an old
list at that path is removed.
"""

import argparse
import os
import re
import sys


SHOWN = 20

# Quoted strings stay whole, and a closing parenthesis is a token of its own
TOKEN = re.compile(r'"[^"]*"|"|\)|[^\s")][^\s"]*')
ROUTING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
OPTIONS = {'USE', 'SOURCE', 'WEIGHT', 'PROPERTY', 'FIXEDBUMP', 'FREQUENCY', 'ORIGINAL', 'PATTERN',
           'ESTCAP', 'XTALK', 'STYLE', 'NONDEFAULTRULE', 'SHIELDNET', 'VPIN'}


class DefError(Exception):
    pass


def parse(values):
    """Name, connections, routing token ranges and rule of one NETS entry."""
    last = len(values) - 1
    if last < 2 or values[0] != '-' or values[last] != ';' or values.count(';') != 1:
        raise DefError('not one entry from - to ;')
    name = values[1]
    connections = []
    index = 2
    while index < last and values[index] == '(':
        close = index + 1
        while close < last and values[close] != ')':
            close += 1
        if close == last or close - index < 3:
            raise DefError(f'net {name}: connection without component and pin')
        component = values[index + 1]
        connections.append(('PIN' if component.upper() == 'PIN' else component, values[index + 2]))
        index = close + 1
    routing = []
    rule = None
    while index < last:
        if values[index] != '+' or index + 1 == last:
            raise DefError(f'net {name}: {values[index]} where an option should start')
        keyword = values[index + 1].upper()
        end = index + 2
        while end < last and values[end] != '+':
            end += 1
        if keyword in ROUTING:
            routing.append((index, end))
        elif keyword not in OPTIONS:
            raise DefError(f'net {name}: + {values[index + 1]} is not read')
        elif keyword == 'NONDEFAULTRULE':
            if end != index + 3:
                raise DefError(f'net {name}: NONDEFAULTRULE without one rule name')
            rule = values[index + 2]
        index = end
    return name, connections, routing, rule


def entries(handle, path):
    """Line number and text of each NETS entry, after checking its count."""
    declared = None
    found = 0
    text = []
    start = 0
    for number, line in enumerate(handle, 1):
        if declared is None:
            match = re.match(r'\s*NETS\s+(\d+)\s*;', line)
            if match:
                declared = int(match.group(1))
            continue
        if not text:
            stripped = line.strip()
            if stripped.startswith('END NETS'):
                if found != declared:
                    raise DefError(f'{path}: NETS declares {declared} nets and holds {found}')
                return
            if not stripped or stripped.startswith('#'):
                continue
            if not stripped.startswith('-'):
                raise DefError(f'{path} line {number}: {stripped[:60]} outside a net')
            start = number
        text.append(line)
        if line.rstrip().endswith(';'):
            entry = ''.join(text)
            if entry.count('"') % 2 == 0:
                found += 1
                text = []
                yield start, entry
    if declared is None:
        raise DefError(f'{path}: no NETS section')
    where = f' in the net from line {start}' if text else ''
    raise DefError(f'{path}: NETS section ends without END NETS{where}')


def port_nets(path, wanted):
    """Connections and wires of the port nets and of the wanted nets."""
    nets = {}
    unparsed = []
    with open(path, encoding='utf-8', errors='surrogateescape') as handle:
        for line, entry in entries(handle, path):
            values = TOKEN.findall(entry)
            try:
                name, connections, routing, rule = parse(values)
            except DefError as error:
                unparsed.append(f'line {line}: {error}')
                continue
            if name in wanted or any(component == 'PIN' for component, _ in connections):
                if name in nets:
                    unparsed.append(f'line {line}: net {name} a second time')
                wires = [rule] + [value for start, end in routing for value in values[start:end]]
                nets[name] = (sorted(connections), wires)
    if unparsed:
        raise DefError(f'{path}: {len(unparsed)} NETS entries do not parse, first ' + '; '.join(unparsed[:3]))
    return nets


def main():
    parser = argparse.ArgumentParser(description='Port net wires of a layout against a reference.')
    parser.add_argument('reference')
    parser.add_argument('layout')
    parser.add_argument('--list', help='file for the names of the differing port nets')
    arguments = parser.parse_args()

    try:
        reference = port_nets(arguments.reference, set())
        reference = {name: net for name, net in reference.items()
                     if any(component == 'PIN' for component, _ in net[0])}
        if not reference:
            raise DefError(f'{arguments.reference}: no port nets in NETS')
        layout = port_nets(arguments.layout, set(reference))
        if not any(any(component == 'PIN' for component, _ in net[0]) for net in layout.values()):
            raise DefError(f'{arguments.layout}: no port nets in NETS')
    except (OSError, UnicodeError, DefError) as error:
        if arguments.list and os.path.exists(arguments.list):
            os.remove(arguments.list)
        print(f'FAIL port_wires: {error}')
        sys.exit(1)

    # A layout net joins the comparison if it is a port net there
    names = sorted(set(reference) | {name for name, net in layout.items()
                                     if any(component == 'PIN' for component, _ in net[0])})
    reasons = {}
    for name in names:
        if name not in layout:
            reasons[name] = 'missing from the layout'
        elif name not in reference:
            reasons[name] = 'missing from the reference'
        elif reference[name][0] != layout[name][0]:
            reasons[name] = 'connections differ'
        elif reference[name][1] != layout[name][1]:
            reasons[name] = 'wires differ'

    if arguments.list:
        with open(arguments.list, 'w') as handle:
            handle.writelines(f'{name}\n' for name in reasons)
    if not reasons:
        print(f'OK port_wires: {len(names)} port nets, wires equal to the reference')
        return

    print(f'FAIL port_wires: {len(reasons)} of {len(names)} port nets differ')
    for name in list(reasons)[:SHOWN]:
        print(f'  {name}: {reasons[name]}')
    if len(reasons) > SHOWN:
        print(f'  and {len(reasons) - SHOWN} more')
    counts = {reason: sum(1 for value in reasons.values() if value == reason)
              for reason in ('connections differ', 'wires differ', 'missing from the layout',
                             'missing from the reference')}
    print(f'  {counts["connections differ"]} with other connections, '
          f'{counts["wires differ"]} with the same connections and other wires, '
          f'{counts["missing from the layout"]} missing from the layout, '
          f'{counts["missing from the reference"]} missing from the reference')
    sys.exit(1)


if __name__ == '__main__':
    main()
