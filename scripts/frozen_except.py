#!/usr/bin/env python3
# ----------------------------------------------------------------------
# frozen_except.py    Frozen-layout exceptions from an ECO's change report
# ----------------------------------------------------------------------

"""Write the cells that an ECO removed or moved and the flip-flops that it
added into the except list of a sign-off configuration's [frozen] table.

    frozen_except.py REPORT CONFIG
"""

import re
import sys


def main():
    report, config = sys.argv[1:3]
    removed = []
    added = []
    moved = []
    section = None
    for line in open(report):
        if line.startswith('removed cells'):
            section = removed
        elif line.startswith('added flip-flops'):
            section = added
        elif line.startswith('moved cells'):
            section = moved
        elif line.startswith('  ') and section is not None:
            name = re.match(r'\s*(\{[^}]*\}|\S+)', line).group(1).strip('{}')
            section.append(name.replace('\\', ''))
        elif not line.strip():
            section = None
    if not removed and not added and not moved:
        sys.exit(f'frozen_except: no removed, added or moved cells in {report}')

    moved = sorted(set(moved))
    names = sorted(removed) + sorted(added) + moved
    rows = []
    for start in range(0, len(names), 4):
        rows.append('    ' + ' '.join(f'"{name}",' for name in names[start:start + 4]))
    block = ('except = [\n'
             f'    # {len(removed)} removed cells, {len(added)} added flip-flops and {len(moved)} moved\n'
             '    # cells, written by scripts/frozen_except.py from the ECO\'s change\n'
             '    # report\n'
             + '\n'.join(rows) + '\n]')

    text = open(config).read()
    text, count = re.subn(r'^except = \[.*?^\]', lambda match: block, text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f'frozen_except: no except list in {config}')
    open(config, 'w').write(text)
    print(f'frozen_except: {len(removed)} removed cells, {len(added)} added flip-flops, {len(moved)} moved cells')


if __name__ == '__main__':
    main()
