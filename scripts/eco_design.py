#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py    Design file and file list of a patched source copy
# ----------------------------------------------------------------------

"""Point the copy's design file and RTL list at the copy itself.

The bench runs from the project's root, so each run is also told where the
copy keeps its cases.
"""

import json
import sys
from pathlib import Path


def main():
    source = Path(sys.argv[1])
    prefix = source.as_posix().rstrip('/') + '/'

    rtl_list = []
    for line in (source / 'rtl' / 'files.f').read_text().splitlines():
        line = line.split('//')[0].split('#')[0].strip()
        if line:
            rtl_list.append(prefix + line)
    (source / 'files.f').write_text('\n'.join(rtl_list) + '\n')

    design = json.loads((source / 'design.json').read_text())
    design['files'] = [prefix + name for name in design['files']]
    bench = design['bench']
    bench['files'] = [prefix + name for name in bench['files']]
    bench['data'] = [prefix + name for name in bench['data']]
    bench['plusargs'] = [f'{entry} +cases={prefix}tests/cases/' for entry in bench['plusargs']]
    design['model'] = prefix + design['model']
    (source / 'design.json').write_text(json.dumps(design, indent=2) + '\n')


if __name__ == '__main__':
    main()
