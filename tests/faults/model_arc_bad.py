#!/usr/bin/env python3
# ----------------------------------------------------------------------
# model_arc_bad.py    One Liberty delay table 3 ps late
# ----------------------------------------------------------------------

"""Make one arc of a Liberty model 3 ps late.

    model_arc_bad.py LIB_FILE

Adds 3 ps, in the model's time unit, to every value of the cell_rise table
of the first output pin's first timing group that has one, and prints which
arc it is. The model is written to a new file and renamed over the old one,
because the build folder of a copy may share its files with the original by
hard links.
"""

import os
import re
import sys
from pathlib import Path


LATE_PS = 3.0
TIME_UNITS = {'fs': 0.001, 'ps': 1.0, 'ns': 1000.0, 'us': 1e6}
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
NUMBER = re.compile(r'-?\d+(?:\.(\d*))?(?:[eE][-+]?\d+)?')


def braces(line):
    """Opened less closed braces of a line, outside strings."""
    bare = re.sub(r'"[^"]*"', '', line)
    return bare.count('{') - bare.count('}')


def late(match, amount, places):
    decimals = len(match.group(1) or '')
    return f'{float(match.group()) + amount:.{max(decimals, places)}f}'


def main():
    if len(sys.argv) != 2:
        print('usage: model_arc_bad.py LIB_FILE')
        return 2
    path = Path(sys.argv[1])
    lines = path.read_text().splitlines(keepends=True)

    # Time unit, 1ns if the header gives none
    scale, unit = 1000.0, '1ns'
    for line in lines:
        match = re.match(r'\s*time_unit\s*:\s*"?\s*([\d.]+)\s*(\w+)', line)
        if match:
            scale = float(match.group(1)) * TIME_UNITS[match.group(2).lower()]
            unit = match.group(1) + match.group(2)
            break
    amount = LATE_PS / scale
    places = len(f'{amount:.10f}'.rstrip('0').split('.')[1])

    # Groups as a stack of kind, name, depth and attributes
    stack = []
    depth = 0
    chosen = None
    for number, line in enumerate(lines):
        match = GROUP.match(line)
        if match:
            stack.append({'kind': match.group(1), 'name': match.group(2), 'depth': depth, 'line': number})
        elif stack:
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?', line)
            if attribute:
                stack[-1][attribute.group(1)] = attribute.group(2).strip()
        depth += braces(line)
        while stack and depth <= stack[-1]['depth']:
            group = stack.pop()
            group['end'] = number
            if group['kind'] != 'cell_rise' or len(stack) < 2 or stack[-1]['kind'] != 'timing':
                continue
            timing, pin = stack[-1], stack[-2]
            direction = pin.get('direction') or next(
                (outer.get('direction') for outer in reversed(stack[:-2]) if outer['kind'] == 'bus'), None)
            if pin['kind'] == 'pin' and direction == 'output':
                chosen = (pin, timing, group)
                break
        if chosen:
            break

    if not chosen:
        print(f'model_arc_bad: no output pin with a cell_rise table in {path}')
        return 1
    pin, timing, table = chosen

    # Every number inside the quotes of the table's values
    raised = 0
    inside = False
    for number in range(table['line'], table['end'] + 1):
        inside = inside or re.search(r'\bvalues\s*\(', lines[number])
        if not inside:
            continue
        raised += sum(len(NUMBER.findall(text)) for text in re.findall(r'"[^"]*"', lines[number]))
        lines[number] = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(
            lambda match: late(match, amount, places), quoted.group()), lines[number])
        if ';' in re.sub(r'"[^"]*"', '', lines[number]):
            break
    if not raised:
        print(f'model_arc_bad: the cell_rise table of {pin["name"]} at line {table["line"] + 1} has no values')
        return 1

    fault = path.with_name(path.name + '.fault')
    fault.write_text(''.join(lines))
    os.replace(fault, path)
    related = timing.get('related_pin', 'no related pin')
    condition = ''.join(f', {name} {timing[name]}' for name in ('when', 'sdf_cond') if name in timing)
    print(f'model_arc_bad: {raised} values of cell_rise of {pin["name"]} from {related} '
          f'({timing.get("timing_type", "combinational")}{condition}, line {table["line"] + 1}) '
          f'raised by {LATE_PS:g} ps ({amount:g} at {unit}) in {path}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
