#!/usr/bin/env python3
# Power of sign-off's instance table by the classes of scripts/cell_classes.tcl
#   power_by_class.py <power>/instances.tsv <file written to CLASSES_INSTANCES>

import csv
import sys
from collections import defaultdict

if len(sys.argv) != 3:
    sys.exit("usage: power_by_class.py INSTANCES.tsv CLASSES.tsv")
power_file, class_file = sys.argv[1:]

classes = {}
with open(class_file) as handle:
    for line_number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            sys.exit(f"power_by_class: {class_file}:{line_number}: not 'instance<TAB>class'")
        classes[fields[0]] = fields[1]
if not classes:
    sys.exit(f"power_by_class: {class_file} holds no instance")

# Registers by unit fold into one row, the rest keep their class
def row_of(name):
    return "register" if name.startswith("register ") else name

totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
missing = []
with open(power_file) as handle:
    reader = csv.DictReader(handle, delimiter="\t")
    needed = {"instance", "internal_w", "switching_w", "leakage_w", "total_w"}
    if reader.fieldnames is None or not needed <= set(reader.fieldnames):
        sys.exit(f"power_by_class: {power_file} lacks the columns {sorted(needed)}")
    for entry in reader:
        name = entry["instance"]
        if name not in classes:
            missing.append(name)
            continue
        row = totals[row_of(classes[name])]
        row[0] += 1
        for index, column in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), 1):
            row[index] += float(entry[column])
if missing:
    sys.exit(f"power_by_class: {len(missing)} instances have no class, first {missing[0]}")

print(f"{'Class':<44} {'Cells':>7} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total':>9}")
grand = [0, 0.0, 0.0, 0.0, 0.0]
for name in sorted(totals, key=lambda key: -totals[key][4]):
    row = totals[name]
    print(f"{name:<44} {row[0]:>7} " + " ".join(f"{value * 1e3:>9.3f}" for value in row[1:]))
    grand = [a + b for a, b in zip(grand, row)]
print(f"{'all instances (mW)':<44} {grand[0]:>7} " + " ".join(f"{value * 1e3:>9.3f}" for value in grand[1:]))
