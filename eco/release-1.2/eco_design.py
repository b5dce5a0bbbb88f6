#!/usr/bin/env python3
"""Design description of the patched copy: the patched design.json with its
RTL, bench and model paths moved into the copy's folder.

    scripts/eco_design.py COPY > DESCRIPTION
"""
import json
import os
import sys

copy = sys.argv[1]
design = json.load(open(os.path.join(copy, 'design.json')))


def moved(path):
    target = os.path.join(copy, path)
    if not os.path.exists(target):
        sys.exit(f'eco_design: {target} is missing')
    return target


design['files'] = [moved(path) for path in design['files']]
design['inc'] = [moved(path) for path in design['inc']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
design['bench']['inc'] = [moved(path) for path in design['bench']['inc']]
design['model'] = moved(design['model'])
json.dump(design, sys.stdout, indent=2)
print()
