#!/usr/bin/env python3
# ----------------------------------------------------------------------
# port_wire_moved.py    One port net's wire moved by one track
# ----------------------------------------------------------------------

"""Move one routing point of the first routed port net of a DEF by 36 units.

    port_wire_moved.py DEF

The first port net of NETS with routing, a net with a ( PIN name )
connection, has its first point that starts a segment moved. Where the
next point repeats a coordinate with *, as OpenROAD writes it, the point
moves across the segment, which then lies one track over; otherwise it
moves along the segment, or along x when no segment starts there. Nothing
else changes. The DEF is written to a new file and renamed over the old
one, because the build folder of a copy may share its files with the
original by hard links.
"""

import os
import re
import shutil
import sys


SHIFT = 36

# Quoted strings stay whole, and a closing parenthesis is a token of its own
TOKEN = re.compile(r'"[^"]*"|"|\)|[^\s")][^\s"]*')
ROUTING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}


def moved(entry):
    """The entry with its first routing point moved, and what moved, or None."""
    matches = list(TOKEN.finditer(entry))
    values = [match.group() for match in matches]
    first_option = values.index('+') if '+' in values else len(values)
    if not any(values[index:index + 2] == ['(', 'PIN'] for index in range(first_option)):
        return None
    for index in range(first_option, len(values) - 1):
        if values[index] == '+' and values[index + 1].upper() in ROUTING:
            break
    else:
        return None
    # The first point that starts a segment, else the first point
    points = [position for position in range(index, len(values) - 1)
              if values[position] == '(' and values[position - 1] not in ('RECT', 'VIRTUAL')]
    starts = [position for position in points if values[values.index(')', position) + 1] == '(']
    if not points:
        return None
    start = (starts or points)[0]
    x, y = values[start + 1], values[start + 2]
    after = values.index(')', start) + 1
    following = values[after:after + 3] if values[after:after + 1] == ['('] else []
    # Across the segment that the point starts when the next point repeats a
    # coordinate with *, along it when the next point spells both out
    if following[1:2] == ['*'] or following[2:3] == ['*']:
        moves_y = following[2] == '*'
    else:
        moves_y = following[1:2] == [x]
    target = start + (2 if moves_y else 1)
    value = int(values[target]) + SHIFT
    span = matches[target].span()
    text = entry[:span[0]] + str(value) + entry[span[1]:]
    new = (x, str(value)) if moves_y else (str(value), y)
    return text, f'{values[1]} from ( {x} {y} ) to ( {new[0]} {new[1]} )'


def main():
    def_file = sys.argv[1]
    change = None
    with open(def_file, encoding='utf-8', errors='surrogateescape', newline='') as source, \
            open(def_file + '.fault', 'w', encoding='utf-8', errors='surrogateescape', newline='') as target:
        in_nets = False
        entry = []
        for line in source:
            if not in_nets:
                in_nets = re.match(r'\s*NETS\s+\d+\s*;', line) is not None
                target.write(line)
                continue
            if not entry and (line.strip().startswith('END NETS') or not line.strip().startswith('-')):
                target.write(line)
                if line.strip().startswith('END NETS'):
                    break
                continue
            entry.append(line)
            text = ''.join(entry)
            if not line.rstrip().endswith(';') or text.count('"') % 2:
                continue
            entry = []
            result = moved(text)
            if result:
                text, change = result
            target.write(text)
            if change:
                break
        shutil.copyfileobj(source, target, 1 << 20)

    if change is None:
        os.remove(def_file + '.fault')
        sys.exit(f'port_wire_moved: no routed port net in {def_file}')
    os.replace(def_file + '.fault', def_file)
    print(f'port_wire_moved: moved a point of {change}')


if __name__ == '__main__':
    main()
