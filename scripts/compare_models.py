#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_models.py    Every table point of two releases' models
# ----------------------------------------------------------------------

"""Hold the Liberty models of a new hand-off folder to a reference's.

    compare_models.py REFERENCE_FOLDER NEW_FOLDER [--tolerance-ps 2] [--report-only]
                      [--waivers FILE]

An arc is one table of a timing group: its pin, related pin, timing type,
condition and table. Every arc of each mode and corner is read at every
index point of the reference's table. A delay (cell_rise, cell_fall and the
transitions) may move by the tolerance either way, and a constraint (setup,
hold, recovery, removal, pulse width) may rise by it. Where the new table
has other index values, it is interpolated at the reference's points. An
arc in one model only, a missing model, a model with no arcs or a table
that does not parse fails. The last line is OK or FAIL, and FAIL exits 1.
With --report-only the same is printed, and only a missing or unreadable
model exits 1. A waiver line gives a pin, a timing type, a bound in ps and
a reason, and an arc of that pin and type beyond the rule passes while its
largest change stays within the bound.
"""

import argparse
import itertools
import re
import sys
from pathlib import Path


MODELS = [f'pearlite_{mode}_{corner}.lib' for mode in ('func', 'shift') for corner in ('ss', 'tt', 'ff')]
TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint')
TIME_UNITS = {'fs': 0.001, 'ps': 1.0, 'ns': 1000.0, 'us': 1e6}
LOAD_UNITS = {'ff': 1.0, 'pf': 1000.0, 'nf': 1e6}
TIME_VARIABLES = {'input_net_transition': 'input slew', 'related_pin_transition': 'related slew',
                  'constrained_pin_transition': 'constrained slew', 'input_transition_time': 'input slew'}
LOAD_VARIABLES = {'total_output_net_capacitance': 'load',
                  'related_out_total_output_net_capacitance': 'related load'}
SHOWN = 20

TOKEN = re.compile(r'"[^"]*"|\\[ \t]*\r?\n|[{}();:,]|\n|[^\s{}();:,"\\]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind, self.arguments, self.line = kind, arguments, line
        self.attributes = {}
        self.groups = []


class Table:
    def __init__(self, kind, variables, indices, values, line):
        self.kind, self.variables, self.indices, self.values, self.line = kind, variables, indices, values, line

    def points(self):
        return itertools.product(*[range(len(axis)) for axis in self.indices])

    def at(self, position):
        offset = 0
        for axis, index in zip(self.indices, position):
            offset = offset * len(axis) + index
        return self.values[offset]

    def evaluate(self, point):
        """Multilinear interpolation at point, extrapolating at the ends."""
        spans = [span(axis, value) for axis, value in zip(self.indices, point)]
        total = 0.0
        for corner in itertools.product((0, 1), repeat=len(spans)):
            weight = 1.0
            position = []
            for (lower, upper, fraction), high in zip(spans, corner):
                weight *= fraction if high else 1.0 - fraction
                position.append(upper if high else lower)
            if weight:
                total += weight * self.at(position)
        return total


def span(axis, value):
    """Index pair and fraction for linear interpolation along one axis."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = next((i for i, x in enumerate(axis) if x >= value), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def parse(text):
    """Liberty groups and attributes, as a tree under one root group."""
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group().count('\n'), text, flags=re.S)
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith('\\'):
            line += 1
            continue
        tokens.append((token, line))
        line += token.count('\n')
    tokens.append((None, line))

    root = Group('root', [], 0)
    stack = [root]
    position = 0

    def skip_newlines(position):
        while tokens[position][0] == '\n':
            position += 1
        return position

    while True:
        position = skip_newlines(position)
        token, line = tokens[position]
        if token is None:
            break
        if token == ';':
            position += 1
            continue
        if token == '}':
            if len(stack) == 1:
                raise LibertyError(f'line {line}: unmatched closing brace')
            stack.pop()
            position += 1
            continue
        if token in '{}():,':
            raise LibertyError(f'line {line}: unexpected {token}')
        name = token
        position = skip_newlines(position + 1)
        token, line = tokens[position]
        if token == ':':
            # Simple attribute, ended by a semicolon or the end of its line
            words = []
            position += 1
            while tokens[position][0] not in (';', '\n', '}', None):
                words.append(tokens[position][0].strip('"'))
                position += 1
            stack[-1].attributes[name] = ' '.join(words)
        elif token == '(':
            arguments = []
            position += 1
            while tokens[position][0] != ')':
                if tokens[position][0] is None:
                    raise LibertyError(f'line {line}: {name} not closed')
                if tokens[position][0] not in (',', '\n'):
                    arguments.append(tokens[position][0].strip('"'))
                position += 1
            position = skip_newlines(position + 1)
            if tokens[position][0] == '{':
                group = Group(name, arguments, line)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = arguments
        else:
            raise LibertyError(f'line {line}: {name} is neither an attribute nor a group')
    if len(stack) > 1:
        raise LibertyError(f'{stack[-1].kind} from line {stack[-1].line} not closed')
    return root


def unit(value, units, default):
    """Scale of a unit such as "1ns" or (1,pf) in ps or fF, and its name."""
    if value is None:
        return units[default], f'1{default} (not given)'
    text = ''.join(value) if isinstance(value, list) else value
    match = re.fullmatch(r'\s*([\d.]+)\s*([a-zA-Z]+)\s*', text)
    if not match or match.group(2).lower() not in units:
        raise LibertyError(f'unit {text} not known')
    return float(match.group(1)) * units[match.group(2).lower()], text.strip()


def numbers(strings):
    return [float(value) for value in re.split(r'[\s,]+', ' '.join(strings).strip()) if value]


class Model:
    """The arcs of one model file, in ps and fF, and the tables that did not read."""

    def __init__(self, path):
        self.path = path
        self.arcs = {}
        self.unparsed = []
        root = parse(path.read_text(errors='replace'))
        libraries = [group for group in root.groups if group.kind == 'library']
        if len(libraries) != 1:
            raise LibertyError(f'{len(libraries)} library groups')
        library = libraries[0]
        self.time_scale, self.time_unit = unit(library.attributes.get('time_unit'), TIME_UNITS, 'ns')
        self.load_scale, self.load_unit = unit(library.attributes.get('capacitive_load_unit'), LOAD_UNITS, 'ff')
        self.templates = {}
        for group in library.groups:
            if group.kind == 'lu_table_template' and group.arguments:
                self.templates[group.arguments[0]] = group
        for cell in library.groups:
            if cell.kind == 'cell':
                for group in cell.groups:
                    self.read_pins(cell.arguments[0] if cell.arguments else '', group)

    def read_pins(self, cell, group):
        if group.kind in ('bus', 'bundle'):
            for member in group.groups:
                self.read_pins(cell, member)
            names = group.arguments
        elif group.kind == 'pin':
            names = group.arguments
        else:
            return
        seen = {}
        for timing in (member for member in group.groups if member.kind == 'timing'):
            attributes = timing.attributes
            related = attributes.get('related_pin')
            timing_type = attributes.get('timing_type', 'combinational')
            condition = ' '.join(f'{name} {attributes[name]}' for name in ('when', 'sdf_cond') if name in attributes)
            for table in (member for member in timing.groups if member.kind in TABLES):
                for pin in names:
                    key = (cell, pin, related, timing_type, condition, table.kind)
                    seen[key] = seen.get(key, 0) + 1
                    self.arcs[key + (seen[key],)] = self.read_table(table)

    def read_table(self, group):
        try:
            template = group.arguments[0] if group.arguments else 'scalar'
            if template == 'scalar':
                variables, template_indices = [], {}
            elif template in self.templates:
                attributes = self.templates[template].attributes
                variables = [attributes[f'variable_{i}'] for i in (1, 2, 3) if f'variable_{i}' in attributes]
                template_indices = {i: attributes[f'index_{i}'] for i in (1, 2, 3) if f'index_{i}' in attributes}
            else:
                raise LibertyError(f'template {template} not defined')
            indices = []
            for number, variable in enumerate(variables, 1):
                index = group.attributes.get(f'index_{number}', template_indices.get(number))
                if index is None:
                    raise LibertyError(f'no index_{number}')
                scale = self.time_scale if variable in TIME_VARIABLES else \
                    self.load_scale if variable in LOAD_VARIABLES else 1.0
                axis = [value * scale for value in numbers(index)]
                if not axis or any(b <= a for a, b in zip(axis, axis[1:])):
                    raise LibertyError(f'index_{number} empty or not increasing')
                indices.append(axis)
            if 'values' not in group.attributes:
                raise LibertyError('no values')
            values = [value * self.time_scale for value in numbers(group.attributes['values'])]
            expected = 1
            for axis in indices:
                expected *= len(axis)
            if len(values) != expected:
                raise LibertyError(f'{len(values)} values for {expected} index points')
        except (LibertyError, ValueError, TypeError) as error:
            self.unparsed.append((group.line, group.kind, str(error)))
            return None
        return Table(group.kind, tuple(variables), indices, values, group.line)


def kind_of(key):
    table = key[5]
    return 'constraint' if table.endswith('constraint') else 'transition' if table.endswith('transition') else 'delay'


def arc_name(key):
    cell, pin, related, timing_type, condition, table, order = key
    name = f'{pin} from {related}' if related else pin
    name += f', {timing_type} {table}'
    if condition:
        name += f' [{condition}]'
    if order > 1:
        name += f' (group {order})'
    return name


def axes_name(table):
    names = [TIME_VARIABLES.get(variable, LOAD_VARIABLES.get(variable, variable)) for variable in table.variables]
    return ' and '.join(names) or 'scalar'


def point_name(table, position):
    if not table.variables:
        return 'scalar'
    words = []
    for variable, axis, index in zip(table.variables, table.indices, position):
        if variable in TIME_VARIABLES:
            words.append(f'{TIME_VARIABLES[variable]} {axis[index]:.6g} ps')
        elif variable in LOAD_VARIABLES:
            words.append(f'{LOAD_VARIABLES[variable]} {axis[index]:.6g} fF')
        else:
            words.append(f'{variable} {axis[index]:.6g}')
    return ', '.join(words)


def same_axis(first, second):
    return len(first) == len(second) and all(abs(a - b) <= 1e-6 * max(1.0, abs(a)) for a, b in zip(first, second))


def compare_arc(reference, new, tolerance):
    """Every reference point of one arc: (difference, point, old, new, beyond)
    per point, whether the new table was interpolated, or an error."""
    if sorted(reference.variables) != sorted(new.variables):
        return None, False, f'axes differ: {axes_name(reference)} against {axes_name(new)}'
    order = [reference.variables.index(variable) for variable in new.variables]
    interpolated = reference.variables != new.variables or \
        not all(same_axis(reference.indices[i], axis) for i, axis in zip(order, new.indices))
    constraint = reference.kind.endswith('constraint')
    points = []
    for position in reference.points():
        old = reference.at(position)
        if interpolated:
            value = new.evaluate([reference.indices[i][position[i]] for i in order])
        else:
            value = new.at(position)
        difference = round(value - old, 6)
        beyond = difference > tolerance if constraint else abs(difference) > tolerance
        points.append((difference, position, old, value, beyond))
    return points, interpolated, None


class Result:
    """One model's comparison."""

    def __init__(self, name):
        self.name = name
        self.problem = None
        self.arcs = 0
        self.points = 0
        self.points_beyond = 0
        self.interpolated = 0
        self.only_reference = 0
        self.only_new = 0
        self.violations = []
        self.largest = {}

    def note(self, label, difference, key, table, position, worse):
        if label not in self.largest or worse(difference, self.largest[label][0]):
            self.largest[label] = (difference, key, table, position)


def compare_model(name, reference_folder, new_folder, tolerance):
    result = Result(name)
    models = []
    for folder in (reference_folder, new_folder):
        path = folder / name
        if not path.is_file():
            result.problem = f'missing in {folder}'
            return result
        try:
            models.append(Model(path))
        except (OSError, LibertyError) as error:
            result.problem = f'unreadable in {folder}: {error}'
            return result
    reference, new = models
    result.units = (reference.time_unit, new.time_unit, reference.load_unit, new.load_unit)
    for model in models:
        if not model.arcs:
            result.problem = f'no arcs in {model.path.parent}'
            return result
        if model.unparsed:
            line, table, error = model.unparsed[0]
            result.problem = (f'{len(model.unparsed)} tables unparsed in {model.path.parent}, '
                              f'first {table} at line {line}: {error}')
            return result

    keys = list(reference.arcs) + [key for key in new.arcs if key not in reference.arcs]
    result.arcs = len(keys)
    for key in keys:
        if key not in new.arcs:
            result.only_reference += 1
            result.violations.append((key, 'only in the reference'))
            continue
        if key not in reference.arcs:
            result.only_new += 1
            result.violations.append((key, 'only in the new'))
            continue
        table = reference.arcs[key]
        points, interpolated, error = compare_arc(table, new.arcs[key], tolerance)
        if error:
            result.violations.append((key, error))
            continue
        result.points += len(points)
        result.interpolated += interpolated
        kind = kind_of(key)
        for difference, position, old, value, beyond in points:
            result.note(f'{kind} increase', difference, key, table, position, lambda a, b: a > b)
            result.note(f'{kind} decrease', difference, key, table, position, lambda a, b: a < b)
        beyond = [point for point in points if point[4]]
        if beyond:
            result.points_beyond += len(beyond)
            if kind == 'constraint':
                difference, position, old, value, _ = max(beyond, key=lambda point: point[0])
            else:
                difference, position, old, value, _ = max(beyond, key=lambda point: abs(point[0]))
            text = (f'{old:.2f} -> {value:.2f} ps ({difference:+.2f} ps) at {point_name(table, position)}, '
                    f'{len(beyond)} of {len(points)} points beyond')
            if interpolated:
                text += ', interpolated'
            result.violations.append((key, text))
    return result


def print_result(result, tolerance):
    if result.problem:
        print(f'{result.name}: FAIL {result.problem}')
        return
    print(f'{result.name}: {result.arcs} arcs, {result.points} points compared, '
          f'{len(result.violations)} arcs beyond {tolerance:g} ps ({result.points_beyond} points)')
    reference_time, new_time, reference_load, new_load = result.units
    print(f'  units: time {reference_time} and {new_time}, load {reference_load} and {new_load}; '
          f'reported in ps and fF')
    if result.interpolated:
        print(f'  {result.interpolated} arcs have other index values in the new model and are read '
              f'at the reference\'s index points by bilinear interpolation')
    for label in ('delay increase', 'delay decrease', 'transition increase', 'transition decrease',
                  'constraint increase', 'constraint decrease'):
        largest = result.largest.get(label)
        if not largest or round(largest[0], 2) == 0 or (largest[0] < 0) == label.endswith('increase'):
            print(f'  largest {label}: none')
            continue
        difference, key, table, position = largest
        print(f'  largest {label} {difference:+.2f} ps: {arc_name(key)} at {point_name(table, position)}')
    if result.only_reference or result.only_new:
        print(f'  {result.only_reference} arcs only in the reference, {result.only_new} only in the new')


def read_waivers(path):
    """Pin, timing type, bound in ps and reason of each waiver line."""
    waivers = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith('#'):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4:
            raise ValueError(f'{path} line {number}: pin, timing type, bound and reason are needed')
        waivers.append((fields[0], fields[1], float(fields[2]), fields[3]))
    if not waivers:
        raise ValueError(f'{path}: no waivers')
    return waivers


def main():
    parser = argparse.ArgumentParser(description='Hold the models of a hand-off folder to a reference\'s.')
    parser.add_argument('reference', type=Path, help='reference release\'s hand-off folder')
    parser.add_argument('new', type=Path, help='new release\'s hand-off folder')
    parser.add_argument('--tolerance-ps', type=float, default=2.0, help='allowed change in ps (2)')
    parser.add_argument('--report-only', action='store_true',
                        help='report the differences, and fail only on a missing or unreadable model')
    parser.add_argument('--waivers', type=Path,
                        help='file of arcs allowed beyond the rule up to a bound of their own')
    arguments = parser.parse_args()
    tolerance = arguments.tolerance_ps
    try:
        waivers = read_waivers(arguments.waivers) if arguments.waivers else []
    except (OSError, ValueError) as error:
        print(f'FAIL compare_models: waivers unreadable: {error}')
        return 1

    names = MODELS + sorted({path.name for folder in (arguments.reference, arguments.new)
                             for path in folder.glob('pearlite_*.lib')} - set(MODELS))
    print(f'compare_models: {arguments.new} against {arguments.reference}, delays within {tolerance:g} ps '
          f'either way, constraints at most {tolerance:g} ps above, at every index point'
          + (' (report only)' if arguments.report_only else ''))
    results = []
    for name in names:
        result = compare_model(name, arguments.reference, arguments.new, tolerance)
        print_result(result, tolerance)
        results.append(result)

    violations = []
    waived = []
    used = set()
    for result in results:
        for key, text in result.violations:
            match = re.search(r'\(([-+][0-9.]+) ps\)', text)
            waiver = None
            if match:
                difference = float(match.group(1))
                for number, (pin, timing_type, bound, _) in enumerate(waivers):
                    if key[1] == pin and key[3] == timing_type and abs(difference) <= bound:
                        waiver = number
                        break
            if waiver is None:
                violations.append((result.name, key, text))
            else:
                used.add(waiver)
                waived.append((result.name, key, text))
    if waivers:
        print(f'{len(waived)} arcs beyond the rule are waived, within the bounds of '
              f'{len(used)} of {len(waivers)} waivers in {arguments.waivers}')
        for number, (pin, timing_type, bound, reason) in enumerate(waivers):
            if number not in used:
                print(f'  waiver not used: {pin} {timing_type} {bound:g} ps')
    if violations:
        print(f'First {min(SHOWN, len(violations))} of {len(violations)} arcs beyond the rule:')
        for name, key, text in violations[:SHOWN]:
            print(f'  {name.removeprefix("pearlite_").removesuffix(".lib")}: {arc_name(key)}: {text}')

    arcs = sum(result.arcs for result in results)
    problems = [result for result in results if result.problem]
    line = f'compare_models: {arguments.new} against {arguments.reference}, '
    if violations or problems:
        line = f'FAIL {line}{len(violations)} of {arcs} arcs beyond {tolerance:g} ps'
        if problems:
            line += f', {len(problems)} of {len(results)} models missing or unreadable'
        print(line)
        return 1 if problems or not arguments.report_only else 0
    print(f'OK {line}{arcs - len(waived)} of {arcs} arcs within {tolerance:g} ps'
          + (f', {len(waived)} waived within their bounds' if waived else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
