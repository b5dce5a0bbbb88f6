#!/usr/bin/env python3
"""Copy of an ECO's DEF in which one held net has one wire moved by a track,
so that the ECO wire check must fail.

    tests/cases/eco_wire_moved.py ECO_DEF NETS_LIST OUT_DEF
"""
import re
import sys

eco_def, nets_list, out_def = sys.argv[1:]
changed = {line.strip() for line in open(nets_list) if line.strip()}
segment = re.compile(r'^(\s*NEW M3 \( )(\d+)( \d+ \) \( \* \d+ \).*)$')
inside = False
net = None
moved = None
with open(eco_def) as source, open(out_def, 'w') as out:
    for line in source:
        if line.startswith('NETS '):
            inside = True
        elif line.startswith('END NETS'):
            inside = False
        elif inside:
            start = re.match(r'^\s*- (\S+)', line)
            if start:
                net = start.group(1)
            match = segment.match(line)
            if moved is None and match and net not in changed:
                line = f'{match.group(1)}{int(match.group(2)) + 36}{match.group(3)}\n'
                moved = net
        out.write(line)
if moved is None:
    sys.exit('eco_wire_moved: no M3 wire to move')
print(f'eco_wire_moved: one M3 wire of {moved} moved by 36 nm')
