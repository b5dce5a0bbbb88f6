#!/usr/bin/env python3
"""Holds a metal-only ECO's DEF to its start: the same cells in the same
places, the same pins and supplies, and every net that is not listed with
exactly its wires and vias. The listed nets may use M2 to M4 only.

    scripts/check_eco_wires.py START_DEF ECO_DEF NETS_LIST [REMOVED_LAYERS]

REMOVED_LAYERS (such as M5,VIA45) names layers above M4 on which a listed net
may lose wires or vias of the start; each such loss is printed.
"""
import re
import sys
from collections import Counter

start_def, eco_def, nets_list = sys.argv[1:4]
removable = set(sys.argv[4].split(',')) if len(sys.argv) > 4 else set()
changed = {line.strip() for line in open(nets_list) if line.strip()}
NEW_WIRE_LAYERS = {'M2', 'M3', 'M4'}
NEW_VIA_LAYERS = {'M1', 'M2', 'M3'}
LOW_VIAS = {'VIA12', 'VIA23', 'VIA34'}
entry_start = re.compile(r'^\s*- (\S+)')


def sections(path):
    """Entries of each section by name, as their text joined on one line."""
    found = {}
    section = None
    name = None
    with open(path) as lines:
        for line in lines:
            if section is None:
                word = line.split(' ', 1)[0]
                if word in ('VIAS', 'COMPONENTS', 'PINS', 'BLOCKAGES', 'SPECIALNETS', 'NETS'):
                    section = word
                    found[section] = {}
                    count = 0
                elif line.startswith(('DIEAREA', 'ROW', 'TRACKS', 'GCELLGRID')):
                    found.setdefault('FLOORPLAN', {})[line.strip()] = line.strip()
                continue
            if line.startswith('END ' + section):
                section = None
                continue
            match = entry_start.match(line)
            if match:
                name = match.group(1)
                if section == 'BLOCKAGES':
                    count += 1
                    name = f'{count}'
                found[section][name] = []
            found[section][name].append(line.strip())
    return {section: {name: ' '.join(text) for name, text in entries.items()}
            for section, entries in found.items()}


def split_net(text):
    """Connections, other attributes and wiring statements of a net."""
    tokens = text.rstrip(' ;').split()[2:]
    pins = []
    attributes = []
    statements = []
    index = 0
    while index < len(tokens) and tokens[index] == '(':
        end = tokens.index(')', index)
        pins.append(' '.join(tokens[index + 1:end]))
        index = end + 1
    current = None
    while index < len(tokens):
        token = tokens[index]
        if token == '+':
            keyword = tokens[index + 1]
            if keyword in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                current = [keyword]
                statements.append(current)
            else:
                current = None
                attributes.append(keyword)
            index += 2
            continue
        if token == 'NEW' and current is not None:
            current = [statements[-1][0]]
            statements.append(current)
        elif current is not None:
            current.append(token)
        else:
            attributes.append(token)
        index += 1
    return sorted(pins), attributes, Counter(canonical(item) for item in statements)


def canonical(statement):
    """A wiring statement with every * replaced by the coordinate it repeats."""
    out = []
    last = None
    index = 0
    while index < len(statement):
        if statement[index] == '(':
            end = statement.index(')', index)
            point = statement[index + 1:end]
            if last is not None:
                point = [last[i] if value == '*' and i < 2 else value for i, value in enumerate(point)]
            if statement[index - 1] != 'RECT':
                last = point
            out.append('(' + ' '.join(point) + ')')
            index = end + 1
        else:
            out.append(statement[index])
            index += 1
    return ' '.join(out)


def layers(statement):
    """Wire layer, or the via's lower layer, and whether it is a via."""
    words = statement.split()
    layer = words[1]
    tail = [word for word in words[2:] if not word.startswith('(') and not word.endswith(')')
            and not re.fullmatch(r'-?\d+', word) and word not in ('RECT', 'MASK', 'VIRTUAL', 'TAPER', 'STYLE')]
    return layer, bool(tail)


faults = []


def fault(message):
    faults.append(message)
    if len(faults) <= 20:
        print(f'FAIL {message}')


start = sections(start_def)
eco = sections(eco_def)

# Floorplan, cells, pins, blockages and supplies unchanged
for section in ('FLOORPLAN', 'VIAS', 'COMPONENTS', 'PINS', 'BLOCKAGES', 'SPECIALNETS'):
    before = start.get(section, {})
    after = eco.get(section, {})
    for name in sorted(before.keys() - after.keys()):
        fault(f'{section} {name} removed')
    for name in sorted(after.keys() - before.keys()):
        fault(f'{section} {name} added')
    for name in sorted(before.keys() & after.keys()):
        if before[name] != after[name]:
            fault(f'{section} {name} changed')

# Nets: only the listed ones may appear, go or change
held = 0
new_layers = set()
for name in sorted(start['NETS'].keys() | eco['NETS'].keys()):
    before = start['NETS'].get(name)
    after = eco['NETS'].get(name)
    if name in changed:
        if after is None:
            fault(f'changed net {name} is not in the ECO')
            continue
        for statement in split_net(after)[2]:
            layer, is_via = layers(statement)
            allowed = NEW_VIA_LAYERS if is_via else NEW_WIRE_LAYERS
            new_layers.add(statement.split()[-1] if is_via else layer)
            if layer not in allowed:
                shape = f'via {statement.split()[-1]}' if is_via else f'wire on {layer}'
                fault(f'changed net {name} has {shape}: {statement}')
        if before is not None:
            removed = Counter()
            for statement in split_net(before)[2]:
                layer, is_via = layers(statement)
                kind = statement.split()[-1] if is_via else layer
                if (is_via and kind not in LOW_VIAS) or (not is_via and layer not in NEW_WIRE_LAYERS | {'M1'}):
                    if kind not in removable:
                        fault(f'changed net {name} had {kind} at the start, which the ECO cannot keep')
                        break
                    removed[kind] += 1
            for kind, count in sorted(removed.items()):
                print(f'REMOVED changed net {name}: {count} {kind} shapes of the start')
        continue
    if before is None or after is None:
        fault(f'net {name} {"added" if before is None else "removed"} but not listed')
        continue
    if before == after:
        held += 1
        continue
    pins_before, attributes_before, wires_before = split_net(before)
    pins_after, attributes_after, wires_after = split_net(after)
    if pins_before != pins_after:
        fault(f'net {name} connected differently but not listed')
    elif attributes_before != attributes_after:
        fault(f'net {name} has other attributes: {attributes_before} against {attributes_after}')
    elif wires_before != wires_after:
        lost = wires_before - wires_after
        gained = wires_after - wires_before
        fault(f'net {name} wires changed: {sum(lost.values())} shapes lost ({next(iter(lost), "")}), '
              f'{sum(gained.values())} gained ({next(iter(gained), "")})')
    else:
        held += 1

print(f'{held} nets held, {len(changed)} changed, new wires on {" ".join(sorted(new_layers))}')
if faults:
    print(f'ECO WIRES FAIL: {len(faults)} faults')
    sys.exit(1)
print('ECO WIRES PASS')
