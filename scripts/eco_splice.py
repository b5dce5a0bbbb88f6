#!/usr/bin/env python3
"""Puts the wires of the changed nets, routed in the scratch session, into
the edited DEF. Every other line of the edited DEF is kept as it is.

    scripts/eco_splice.py EDITED_DEF ROUTED_DEF NETS_LIST OUT_DEF
"""
import re
import sys

edited_def, routed_def, nets_list, out_def = sys.argv[1:]
names = [line.strip() for line in open(nets_list) if line.strip()]
wanted = set(names)
entry_start = re.compile(r'^\s*- (\S+)')


def fail(message):
    sys.exit(f'eco_splice: {message}')


def nets_section(path):
    """Entries of the NETS section by name, each as its list of lines."""
    entries = {}
    inside = False
    name = None
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            match = entry_start.match(line)
            if match:
                name = match.group(1)
                entries[name] = []
            if name in wanted:
                entries[name].append(line)
            if line.rstrip().endswith(';'):
                name = None
    return entries


def connections(entry):
    text = ' '.join(line.strip() for line in entry)
    head = text.split(' + ', 1)[0].rstrip(' ;')
    return sorted(re.findall(r'\( (\S+ \S+) \)', head))


def via_names(path):
    names = set()
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith('VIAS '):
                inside = True
            elif line.startswith('END VIAS'):
                break
            elif inside:
                match = entry_start.match(line)
                if match:
                    names.add(match.group(1))
    return names


routed = nets_section(routed_def)
for name in names:
    if name not in routed:
        fail(f'{name} is not among the routed nets')
    routed_wires = any(re.search(r'\+ (ROUTED|FIXED)', line) for line in routed[name])
    if not routed_wires and len(connections(routed[name])) >= 2:
        fail(f'{name} has no wires in the routed DEF')

# Vias of the new wires must be defined in the edited DEF or be the
# technology's own, which the DEF does not list
block_vias = via_names(edited_def)
new_vias = via_names(routed_def) - block_vias
for name in names:
    for line in routed[name]:
        for via in new_vias:
            if re.search(rf'\) {re.escape(via)}\b', line):
                fail(f'{name} uses via {via}, which the edited DEF lacks')

# Copy, replacing each changed net's entry
spliced = set()
inside = False
with open(edited_def) as source, open(out_def, 'w') as out:
    for line in source:
        if not inside:
            inside = line.startswith('NETS ')
            out.write(line)
            continue
        if line.startswith('END NETS'):
            inside = False
            out.write(line)
            continue
        match = entry_start.match(line)
        if match and match.group(1) in wanted:
            name = match.group(1)
            edited_entry = [line]
            while not edited_entry[-1].rstrip().endswith(';'):
                edited_entry.append(next(source))
            if connections(edited_entry) != connections(routed[name]):
                fail(f'{name} is connected differently in the routed DEF')
            out.writelines(routed[name])
            spliced.add(name)
            continue
        out.write(line)

missing = wanted - spliced
if missing:
    fail(f'not in the edited DEF: {" ".join(sorted(missing))}')
print(f'eco_splice: {len(spliced)} nets routed into {out_def}')
