#!/usr/bin/env python3
# Floorplan picture of bam from its DEF

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

arguments = argparse.ArgumentParser()
arguments.add_argument("def_file")
arguments.add_argument("png_file")
arguments.add_argument("lef_files", nargs="+")
arguments.add_argument("--width", type=int, default=800)
arguments = arguments.parse_args()

# Cell sizes and classes
sizes = {}
blocks = set()
for lef in arguments.lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(macro)
        elif macro and words == ["END", macro]:
            macro = None

# Units whose cells are averaged, by instance-name prefix
units = {
    "parser": "u_parser.",
    "lookup": "u_lookup.",
    "dispatcher": "u_dispatch.",
    "collector": "u_collector.",
    "retry queue": "u_retry_queue.",
    "registers": "u_regs.",
    "APB slave": "u_apb.",
}
sums = {name: [0.0, 0.0, 0] for name in units}
bank_sums = {}

# Die, notch, macros, unit cells and pins from the DEF
die = None
notch = None
macros = []
pins = []
dbu = 1000.0
section = None
pin = None
component = re.compile(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
for line in open(arguments.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        dbu = float(words[3])
    elif words[0] == "DIEAREA":
        die = db.DBox(float(words[2]) / dbu, float(words[3]) / dbu, float(words[6]) / dbu, float(words[7]) / dbu)
    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
        section = words[0]
    elif words[0] == "END" and words[1:2] == [section]:
        section = None

    elif section == "COMPONENTS" and words[0] == "-":
        match = component.search(line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(match.group(3)) / dbu
        y = int(match.group(4)) / dbu
        if master in blocks:
            macros.append((name, db.DBox(x, y, x + width, y + height)))
            continue
        center_x = x + width / 2
        center_y = y + height / 2
        bank = re.match(r"g_bank\[(\d+)\]\.", name)
        if bank:
            entry = bank_sums.setdefault(int(bank.group(1)), [0.0, 0.0, 0])
        else:
            unit = next((unit for unit, prefix in units.items() if name.startswith(prefix)), None)
            if unit is None:
                continue
            entry = sums[unit]
        entry[0] += center_x
        entry[1] += center_y
        entry[2] += 1

    elif section == "PINS" and words[0] == "-":
        pin = None if re.search(r"USE (POWER|GROUND)", line) else words[1]
    elif section == "PINS" and pin and re.search(r"USE (POWER|GROUND)", line):
        pin = None
    elif section == "PINS" and pin and words[1] in ("PLACED", "FIXED"):
        pins.append((pin, float(words[3]) / dbu, float(words[4]) / dbu))
        pin = None

    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        # Partial blockages carry their density before the rectangle
        at = words.index("RECT")
        box = db.DBox(float(words[at + 2]) / dbu, float(words[at + 3]) / dbu, float(words[at + 6]) / dbu, float(words[at + 7]) / dbu)
        if box.right == die.right and box.top == die.top:
            notch = box

if die is None or notch is None or not macros or not pins:
    sys.exit(f"picture: {arguments.def_file} has no die, notch, macros or pins")
centroids = {unit: (x / count, y / count) for unit, (x, y, count) in sums.items() if count}
missing = [unit for unit in units if unit not in centroids]
if missing or not bank_sums:
    sys.exit(f"picture: no cells found for {', '.join(missing) or 'the banks'}")

# Macros by role, from their instance names
roles = [
    ("bank", r"g_bank\[(\d+)\]", "#8eaad8"),
    ("map", r"u_lookup\.u_map\.", "#6fb585"),
    ("context", r"u_lookup\.g_context\[(\d+)\]", "#b3dbbd"),
    ("queue", r"u_retry_queue\.g_memory\[(\d+)\]", "#e8a070"),
]
placed = []
for name, box in macros:
    for role, pattern, color in roles:
        match = re.match(pattern, name)
        if match:
            placed.append((role, match.group(1) if match.groups() else "", box))
            break
    else:
        sys.exit(f"picture: macro {name} has no role")

# Bank logic by arm, the north arm being the banks whose macros stand above
# the notch's lower edge
arms = {"south": [], "north": []}
for role, number, box in placed:
    if role == "bank":
        arms["north" if box.center().y > notch.bottom else "south"].append(int(number))
for arm, banks in arms.items():
    x = sum(bank_sums[bank][0] for bank in banks)
    y = sum(bank_sums[bank][1] for bank in banks)
    count = sum(bank_sums[bank][2] for bank in banks)
    centroids[f"banks {min(banks)} to {max(banks)}"] = (x / count, y / count)
    arms[arm] = f"banks {min(banks)} to {max(banks)}"

# Pins by interface
groups = [
    ("RX stream", r"rx_", "#c0392b"),
    ("retry records", r"rty_", "#8e44ad"),
    ("TX records", r"txr_", "#1f6fb2"),
    ("APB", r"apb_", "#138d75"),
    ("clocks, resets", r"(clk|rst_n|pclk|presetn)$", "#d35400"),
    ("scan", r"(scan_|test_mode)", "#5d6d7e"),
]
pin_groups = {label: [] for label, pattern, color in groups}
for name, x, y in pins:
    label = next((label for label, pattern, color in groups if re.match(pattern, name)), None)
    if label is None:
        sys.exit(f"picture: pin {name} belongs to no interface")
    pin_groups[label].append((x, y))


def outward(x, y):
    if y < die.bottom + 1:
        return (0, -1)
    if x < die.left + 1:
        return (-1, 0)
    if abs(x - notch.left) < 1 and y > notch.bottom:
        return (1, 0)
    if x > die.right - 1:
        return (1, 0)
    return (0, 1)


# Layout of the floorplan, one layer for each colour. Halos are cut at the die
# edge, and each pin is drawn as a tick 5 um long outside the block, because
# the pins themselves are a fraction of a pixel.
halo = float(os.environ.get("BAM_HALO", 2))
cell_color = "#dbe8f4"
halo_color = "#f3c77a"
tick = 5.0
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bam")
styles = []


def layer(color, edge=None, fill=True, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, color, edge or color, fill, width))
    return top.shapes(index)


die_region = db.Region(die.to_itype(layout.dbu))
block = die_region - db.Region(notch.to_itype(layout.dbu))
layer(cell_color).insert(block)
layer("#e4e4e4", edge="#a0a0a0").insert(notch)
halos = db.Region()
for role, number, box in placed:
    halos.insert(box.enlarged(halo, halo).to_itype(layout.dbu))
layer(halo_color).insert(halos & die_region)
macro_layers = {role: layer(color, edge="#3c4a60") for role, pattern, color in roles}
for role, number, box in placed:
    macro_layers[role].insert(box)
layer("#303030", fill=False, width=2).insert(block)
for label, pattern, color in groups:
    shapes = layer(color)
    for x, y in pin_groups[label]:
        dx, dy = outward(x, y)
        shapes.insert(db.DBox(x, y, x + dx * tick, y + dy * tick).enlarged(0.15 * abs(dy), 0.15 * abs(dx)))

# Floorplan image, with room for the pin labels west and south of the die
frame = db.DBox(die.left - 62, die.bottom - 26, die.right + 6, die.top + 5)
scale = arguments.width / frame.width()
height = round(frame.height() * scale)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for index, color, edge, fill, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(edge[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
floorplan_png = tempfile.NamedTemporaryFile(suffix=".png", delete=False).name
view.save_image_with_options(floorplan_png, arguments.width, height, 0, 3, 0, frame, False)


def pixel(x, y):
    return (x - frame.left) * scale, (frame.top - y) * scale


# Labels, unit dots and flow arrows, drawn over the floorplan image
overlay = ["stroke-linejoin round", "stroke-linecap round"]


def text(x, y, string, size=11, anchor="middle", color="#000000", angle=0, bold=False, backing=None):
    u, v = pixel(x, y)
    font = "DejaVu-Sans-Bold" if bold else "DejaVu-Sans"
    overlay.extend(["push graphic-context", f"translate {u:.1f},{v:.1f}", f"rotate {angle}",
                    f"font '{font}'", f"font-size {size}", f"text-anchor {anchor}"])
    baseline = 0.36 * size
    if backing:
        overlay.extend([f"stroke '{backing}'", "stroke-width 3", f"fill '{backing}'", f"text 0,{baseline:.1f} '{string}'"])
    overlay.extend(["stroke none", f"fill '{color}'", f"text 0,{baseline:.1f} '{string}'", "pop graphic-context"])


flow_color = "#a31515"


def arrow(start, end, bend=0.0, start_gap=0.0, end_gap=6.0, color=flow_color):
    (x0, y0), (x1, y1) = pixel(*start), pixel(*end)
    control = ((x0 + x1) / 2 - bend * (y1 - y0), (y0 + y1) / 2 + bend * (x1 - x0))
    points = []
    for step in range(41):
        t = step / 40
        points.append(((1 - t) ** 2 * x0 + 2 * t * (1 - t) * control[0] + t * t * x1,
                       (1 - t) ** 2 * y0 + 2 * t * (1 - t) * control[1] + t * t * y1))
    points = [p for p in points if math.dist(p, (x0, y0)) >= start_gap and math.dist(p, (x1, y1)) >= end_gap]
    tip = points[-1]
    direction = (tip[0] - points[-2][0], tip[1] - points[-2][1])
    length = math.hypot(*direction)
    ux, uy = direction[0] / length, direction[1] / length
    base = (tip[0] - 9 * ux, tip[1] - 9 * uy)
    line = [p for p in points if math.dist(p, tip) > 7] + [(tip[0] - 7 * ux, tip[1] - 7 * uy)]
    overlay.extend([f"stroke '{color}'", "stroke-width 2.2", "fill none",
                    "polyline " + " ".join(f"{u:.1f},{v:.1f}" for u, v in line),
                    "stroke none", f"fill '{color}'",
                    f"polygon {tip[0]:.1f},{tip[1]:.1f} {base[0] - 4 * uy:.1f},{base[1] + 4 * ux:.1f} "
                    f"{base[0] + 4 * uy:.1f},{base[1] - 4 * ux:.1f}"])


# Macro labels
for role, number, box in placed:
    center = box.center()
    if role == "bank":
        text(center.x, center.y, number, size=12, bold=True)
    elif role == "map":
        text(center.x, center.y, "map", size=10, angle=-90)
    elif role == "context":
        text(center.x, center.y, f"context {number}", size=10, angle=-90)
    else:
        text(center.x, center.y, f"queue {number}", size=9, angle=-90)

# Pin group labels beside each group. Labels below the die are stacked and
# end under their group's east end, because the groups there are too short
# for them.
south_line = 0
for label, pattern, color in groups:
    xs = [x for x, y in pin_groups[label]]
    ys = [y for x, y in pin_groups[label]]
    x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    dx, dy = outward(x, y)
    if dx < 0:
        text(x - tick - 2, y, label, anchor="end", color=color, bold=True)
    elif dx > 0:
        text(x + tick + 4, y, label, angle=-90, color=color, bold=True)
    else:
        text(max(xs), y - tick - 5 - 8 * south_line, label, anchor="end", color=color, bold=True)
        south_line += 1

# Data flow between the centroids of the units' cells
rx = pin_groups["RX stream"]
retry = pin_groups["retry records"]
rx_mid = (rx[0][0], (min(y for x, y in rx) + max(y for x, y in rx)) / 2)
retry_mid = ((min(x for x, y in retry) + max(x for x, y in retry)) / 2, retry[0][1])
south_banks = centroids[arms["south"]]
north_banks = centroids[arms["north"]]
flow = [
    (rx_mid, centroids["parser"], 0.0),
    (centroids["parser"], centroids["lookup"], 0.0),
    (centroids["lookup"], centroids["dispatcher"], 0.0),
    (centroids["dispatcher"], south_banks, 0.0),
    (centroids["dispatcher"], north_banks, -0.15),
    (south_banks, centroids["collector"], 0.0),
    (north_banks, centroids["collector"], 0.25),
    (centroids["collector"], centroids["retry queue"], 0.0),
    (centroids["retry queue"], retry_mid, 0.0),
]
for start, end, bend in flow:
    start_gap = 0 if start in (rx_mid, retry_mid) else 6
    end_gap = 0 if end in (rx_mid, retry_mid) else 6
    arrow(start, end, bend, start_gap, end_gap)

# Unit dots and labels, north-east of the dot where the arrows leave room
beside = {arms["north"]: (0, -6, "middle"), arms["south"]: (-4, 0, "end"), "registers": (4, 0, "start"),
          "dispatcher": (4, -3, "start"), "retry queue": (die.right - 2 - centroids["retry queue"][0], 7, "end")}
for unit, (x, y) in centroids.items():
    u, v = pixel(x, y)
    overlay.extend(["stroke '#ffffff'", "stroke-width 1", "fill '#000000'", f"circle {u:.1f},{v:.1f} {u + 3.5:.1f},{v:.1f}"])
    dx, dy, anchor = beside.get(unit, (4, 5, "start"))
    text(x + dx, y + dy, unit, anchor=anchor, bold=True, backing="#ffffff")

# Legend in the notch
text(notch.center().x, notch.top - 8, "RX frame buffer (outside bam)", size=11, bold=True)
role_colors = {role: color for role, pattern, color in roles}
legend = [
    ("box", role_colors["bank"], "scoreboard bank"),
    ("box", role_colors["map"], "station map"),
    ("box", role_colors["context"], "context bank"),
    ("box", role_colors["queue"], "retry-queue register file"),
    ("box", halo_color, f"halo, {halo:g} um"),
    ("box", cell_color, "standard-cell area"),
    ("dot", "#000000", "unit, at the centroid of its cells"),
    ("arrow", flow_color, "data flow"),
]
x = notch.left + 22
y = notch.top - 22
for kind, color, label in legend:
    u, v = pixel(x, y)
    if kind == "box":
        overlay.extend(["stroke '#3c4a60'", "stroke-width 1", f"fill '{color}'",
                        f"rectangle {u - 6:.1f},{v - 5:.1f} {u + 6:.1f},{v + 5:.1f}"])
    elif kind == "dot":
        overlay.extend(["stroke none", f"fill '{color}'", f"circle {u:.1f},{v:.1f} {u + 3.5:.1f},{v:.1f}"])
    else:
        arrow((x - 4, y), (x + 4, y), end_gap=0)
    text(x + 6, y, label, anchor="start", size=10)
    y -= 8.5

# Overlay, with the generator named in the PNG's comment
subprocess.run(["convert", floorplan_png, "-draw", "\n".join(overlay),
                "-set", "comment", f"Generated by scripts/picture.py from {os.path.basename(arguments.def_file)}",
                "-define", "png:exclude-chunks=date,time", arguments.png_file], check=True)
os.remove(floorplan_png)
