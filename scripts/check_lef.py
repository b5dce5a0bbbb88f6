#!/usr/bin/env python3
"""Compare the abstract of bam with the final DEF: size, L and notch, and
every pin's name, direction, layer and shape. Exit 1 on a mismatch, 2 when
either file can't be read."""

import re
import sys


def read_def(path):
    layout = {"pins": {}, "notch": [], "straps": {}, "layers": set()}
    section = None
    pin = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError("die area is not a rectangle: " + line.strip())
                layout["die"] = tuple(numbers)
            elif words[0] in ("PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    match = re.search(r"\+ DIRECTION (\w+)", line)
                    use = re.search(r"\+ USE (\w+)", line)
                    layout["pins"][pin] = {"direction": match.group(1) if match else None,
                                           "use": use.group(1) if use else "SIGNAL",
                                           "ports": [], "shapes": []}
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
                    layout["pins"][pin]["shapes"].append((words[2], tuple(numbers)))
                elif words[0] == "+" and words[1] in ("FIXED", "PLACED", "COVER"):
                    x, y = int(words[3]), int(words[4])
                    orientation = words[6]
                    entry = layout["pins"][pin]
                    if orientation != "N":
                        raise ValueError(f"pin {pin} has orientation {orientation}, which this check does not read")
                    for layer, (x1, y1, x2, y2) in entry["shapes"]:
                        entry["ports"].append((layer, (x + x1, y + y1, x + x2, y + y2)))
                    entry["shapes"] = []
            elif section == "BLOCKAGES":
                if words[:2] == ["-", "PLACEMENT"]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["notch"].append(tuple(numbers[:4]))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if match:
                    layer, width = match.group(1), int(match.group(2))
                    layout["layers"].add(layer)
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    half = width // 2
                    if y1 == y2:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    layout["straps"].setdefault(net, set()).add((layer, box))
                else:
                    for layer in re.findall(r"(?:ROUTED|NEW) (M\d+) ", line):
                        layout["layers"].add(layer)
            elif section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d+) ", line):
                    layout["layers"].add(layer)
    for key in ("dbu", "die"):
        if key not in layout:
            raise ValueError(f"DEF has no {key}")
    if not layout["pins"]:
        raise ValueError("DEF has no pins")
    return layout


def read_lef(path, dbu):
    abstract = {"pins": {}, "obs": {}}
    to_dbu = lambda text: round(float(text) * dbu)
    pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                abstract["size"] = (to_dbu(words[1]), to_dbu(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                abstract["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif keyword == "DIRECTION" and pin:
                abstract["pins"][pin]["direction"] = words[1]
            elif keyword == "USE" and pin:
                abstract["pins"][pin]["use"] = words[1]
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(to_dbu(value) for value in words[1:5])
                if in_obs:
                    abstract["obs"].setdefault(layer, []).append(box)
                elif pin:
                    abstract["pins"][pin]["shapes"].append((layer, box))
                else:
                    raise ValueError(f"line {number}: rectangle outside a pin or OBS")
            elif keyword == "POLYGON":
                raise ValueError(f"line {number}: polygons are not read by this check")
            elif keyword == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
            elif keyword == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MACRO", "CLASS", "ORIGIN", "FOREIGN",
                             "SYMMETRY", "PORT", "END", ";"):
                pass
            else:
                raise ValueError(f"line {number}: unexpected {keyword}")
    if "size" not in abstract:
        raise ValueError("LEF has no SIZE")
    return abstract


def area(boxes):
    """Area of the union of boxes, by vertical slabs."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main(lef_path, def_path):
    layout = read_def(def_path)
    dbu = layout["dbu"]
    abstract = read_lef(lef_path, dbu)
    faults = []
    microns = lambda box: "(" + " ".join(f"{value / dbu:.3f}" for value in box) + ")"

    # Size and outline
    die = layout["die"]
    if die[0] != 0 or die[1] != 0:
        faults.append(f"die starts at ({die[0]}, {die[1]}), not at the origin")
    size = (die[2] - die[0], die[3] - die[1])
    if abstract["size"] != size:
        faults.append(f"SIZE {abstract['size'][0] / dbu} x {abstract['size'][1] / dbu} um, DEF die {size[0] / dbu} x {size[1] / dbu} um")
    # The notch is the blockage at the northeast corner; the small ones round
    # its inner corner lie inside the L and keep cells back only
    corner = [box for box in layout["notch"] if tuple(box[2:]) == tuple(die[2:])]
    if len(corner) != 1:
        faults.append(f"DEF has {len(corner)} placement blockages at the die's northeast corner, expected the notch alone")
    notch = corner[0] if corner else (0, 0, 0, 0)
    outline_area = area([die]) - area([notch])

    # Obstructions: on every layer that the layout uses, inside the L and
    # covering all of it but the clearance around the pins on that layer
    clearance = round(0.2 * dbu)
    for layer in sorted(layout["layers"] | {shape[0] for entry in layout["pins"].values() for shape in entry["ports"]}):
        boxes = abstract["obs"].get(layer, [])
        if not boxes:
            faults.append(f"no obstruction on {layer}, which the layout uses")
            continue
        for box in boxes:
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                faults.append(f"obstruction on {layer} {microns(box)} reaches outside the die")
            if overlaps(box, notch):
                faults.append(f"obstruction on {layer} {microns(box)} covers part of the notch")
        pins_here = [box for entry in abstract["pins"].values() for shape_layer, box in entry["shapes"] if shape_layer == layer]
        allowance = area([(x1 - clearance, y1 - clearance, x2 + clearance, y2 + clearance) for x1, y1, x2, y2 in pins_here])
        open_area = outline_area - area(boxes)
        if open_area > allowance:
            faults.append(f"obstructions on {layer} leave {open_area / dbu ** 2:.3f} um2 of the L open, more than the pins' clearance of {allowance / dbu ** 2:.3f} um2")

    # Pins: the same names, directions, layers and shapes
    def_names = set(layout["pins"])
    lef_names = set(abstract["pins"])
    for name in sorted(def_names - lef_names):
        faults.append(f"pin {name} is in the DEF but not in the abstract")
    for name in sorted(lef_names - def_names):
        faults.append(f"pin {name} is in the abstract but not in the DEF")
    for name in sorted(def_names & lef_names):
        placed = layout["pins"][name]
        written = abstract["pins"][name]
        if placed["direction"] != written["direction"]:
            faults.append(f"pin {name} is {written['direction']} in the abstract and {placed['direction']} in the DEF")
        if placed["use"] != written["use"]:
            faults.append(f"pin {name} has use {written['use']} in the abstract and {placed['use']} in the DEF")
        shapes = set(written["shapes"])
        if placed["use"] in ("POWER", "GROUND"):
            expected = {shape for shape in layout["straps"].get(name, set()) if shape[0] in ("M8", "M9")}
            if not expected:
                faults.append(f"supply {name} has no strap on M8 or M9 in the DEF")
        else:
            expected = set(placed["ports"])
        for layer, box in sorted(expected - shapes):
            faults.append(f"pin {name}: {layer} {microns(box)} of the DEF is missing from the abstract")
        for layer, box in sorted(shapes - expected):
            faults.append(f"pin {name}: {layer} {microns(box)} of the abstract is not in the DEF")
        for layer, box in shapes:
            if overlaps(box, notch):
                faults.append(f"pin {name}: {layer} {microns(box)} lies in the notch")

    signals = sum(1 for entry in layout["pins"].values() if entry["use"] not in ("POWER", "GROUND"))
    straps = sum(len(abstract["pins"][name]["shapes"]) for name in lef_names if abstract["pins"][name]["use"] in ("POWER", "GROUND"))
    print(f"check_lef: die {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um, notch {microns(notch)}, "
          f"{signals} signal pins, {straps} strap shapes, obstructions on {len(abstract['obs'])} layers")
    for fault in faults[:50]:
        print("  " + fault)
    if len(faults) > 50:
        print(f"  and {len(faults) - 50} more")
    print(f"check_lef: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_lef.py ABSTRACT.lef FINAL.def")
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_lef: ERROR, {error}")
        sys.exit(2)
