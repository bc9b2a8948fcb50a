#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_models.py    Arc differences between two releases' models
# ----------------------------------------------------------------------

"""Compare the Liberty models of two hand-off folders arc by arc.

    compare_models.py OLD_FOLDER NEW_FOLDER

For each model present in both, prints the arcs that only one has and the
largest change of any arc, read at 20 ps on inputs and 2.88 fF on outputs as
the view check reads them, with its pin and arc. Exits 1 if
a model is missing or has no arcs.
"""

import re
import sys
from pathlib import Path


# Every arc is read at the view check's conditions
POINT = {'input_net_transition': 20.0, 'related_pin_transition': 20.0,
         'constrained_pin_transition': 20.0, 'total_output_net_capacitance': 2.88}


def interpolate(axis, value):
    """Index pair and weight for linear interpolation, extrapolating at ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = next((i for i, x in enumerate(axis) if x >= value), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def evaluate(template, values):
    variables, indices = template
    if not variables:
        return values[0]
    first = interpolate(indices[0], POINT.get(variables[0], 0.0))
    if len(variables) == 1:
        low, high, weight = first
        return values[low] + weight * (values[high] - values[low])
    second = interpolate(indices[1], POINT.get(variables[1], 0.0))
    columns = len(indices[1])

    def at(row, column):
        return values[row * columns + column]

    (r0, r1, wr), (c0, c1, wc) = first, second
    top = at(r0, c0) + wc * (at(r0, c1) - at(r0, c0))
    bottom = at(r1, c0) + wc * (at(r1, c1) - at(r1, c0))
    return top + wr * (bottom - top)


def numbers(text):
    return [float(value) for value in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', text)]


def arcs(path):
    """Arc values at the view check's point, by pin, related pin, timing
    type, condition, order among like arcs, and table."""
    lines = path.read_text().splitlines()
    templates = {}
    name = None
    for line in lines:
        stripped = line.strip()
        match = re.match(r'lu_table_template\s*\(\s*(\S+?)\s*\)', stripped)
        if match:
            name = match.group(1)
            templates[name] = ([], [])
            continue
        if name:
            match = re.match(r'variable_\d\s*:\s*(\w+)', stripped)
            if match:
                templates[name][0].append(match.group(1))
            match = re.match(r'index_\d\s*\((.*)\)', stripped)
            if match:
                templates[name][1].append(numbers(match.group(1)))
            if stripped.startswith('}'):
                name = None

    found = {}
    pin = related = timing_type = condition = table = template = None
    seen = {}
    values = None
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin, seen = match.group(1), {}
            continue
        if re.match(r'timing\s*\(\s*\)\s*\{', stripped):
            related = timing_type = condition = None
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', stripped)
        if match:
            related = match.group(1)
        match = re.match(r'timing_type\s*:\s*"?([^";]+)"?', stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r'(?:when|sdf_cond)\s*:\s*"?([^";]+)"?', stripped)
        if match:
            condition = match.group(1)
        match = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)'
                         r'\s*\(\s*(\S*?)\s*\)', stripped)
        if match:
            table, template, values = match.group(1), match.group(2), None
            continue
        match = re.match(r'values\s*\((.*)', stripped)
        if match and table:
            values = match.group(1)
            if not stripped.endswith(';'):
                continue
        elif values is not None and table:
            values += stripped
            if not stripped.endswith(';'):
                continue
        else:
            continue
        key = (pin, related, timing_type, condition, table)
        seen[key] = seen.get(key, 0) + 1
        found[key + (seen[key],)] = evaluate(templates.get(template, ([], [])), numbers(values))
        table = values = None
    return found


def main():
    old_folder, new_folder = Path(sys.argv[1]), Path(sys.argv[2])
    status = 0
    models = sorted(path.name for path in old_folder.glob('pearlite_*.lib'))
    if not models:
        print(f'FAIL compare_models: no models in {old_folder}')
        return 1
    for name in models:
        new_path = new_folder / name
        if not new_path.exists():
            print(f'FAIL compare_models: {name} missing in {new_folder}')
            status = 1
            continue
        old_arcs, new_arcs = arcs(old_folder / name), arcs(new_path)
        if not old_arcs or not new_arcs:
            print(f'FAIL compare_models: {name} has no arcs')
            status = 1
            continue
        only_old = sorted(set(old_arcs) - set(new_arcs))
        only_new = sorted(set(new_arcs) - set(old_arcs))
        worst = (0.0, None)
        changed = 0
        over = 0
        classes = {}
        for key in set(old_arcs) & set(new_arcs):
            difference = abs(new_arcs[key] - old_arcs[key])
            if difference > 0:
                changed += 1
            if difference > 2.0:
                over += 1
            if difference > worst[0]:
                worst = (difference, key)
            kind = 'output delay' if key[4].startswith('cell') else \
                   'input constraint' if key[4].endswith('constraint') else 'transition'
            if difference > classes.get(kind, (0.0, None))[0]:
                classes[kind] = (difference, key, new_arcs[key] - old_arcs[key])
        line = (f'{name}: {len(new_arcs)} tables, {len(only_old)} only in the old, '
                f'{len(only_new)} only in the new, {changed} changed')
        if worst[1]:
            pin, related, timing_type, condition, table, order = worst[1]
            line += f', largest change {worst[0]:.2f} ps in {table} of {pin} from {related} ({timing_type})'
        print(line)
        print(f'  {over} arcs changed by more than 2 ps')
        for kind, (difference, key, signed) in sorted(classes.items()):
            print(f'  largest {kind} change {signed:+.2f} ps: {key[4]} of {key[0]} from {key[1]} ({key[2]})')
    return status


if __name__ == '__main__':
    sys.exit(main())
