# Map of the die's DRC windows that sign-off runs judged, from the clips they left
#   $PYTHON_EXE scripts/drc_windows.py DIE_WIDTH DIE_HEIGHT [--nets DEF NETS] DRC_FOLDER...
# With --nets, the windows that the wires of the nets listed in NETS (one a
# line) cross in DEF are marked too, and those that no run judged are listed.
import glob
import re
import sys

import klayout.db as db

COLUMNS = 37
ROWS = 28
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}

width, height = float(sys.argv[1]), float(sys.argv[2])
folders = sys.argv[3:]
crossed = None
if folders[:1] == ['--nets']:
    def_path, nets_path = folders[1:3]
    folders = folders[3:]


# Windows that the routing of the given nets crosses, from each wire
# segment's extent and each via's place
def crossed_windows(def_path, nets_path):
    wanted = {line.strip() for line in open(nets_path) if line.strip()}
    text = open(def_path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nNETS '):text.index('\nEND NETS')]
    windows = set()
    found = set()
    for entry in section.split(';'):
        head = re.match(r'\s*-\s+(\S+)', entry)
        if not head or head.group(1).replace('\\', '') not in wanted:
            continue
        found.add(head.group(1).replace('\\', ''))
        for path in re.split(r'\+\s*ROUTED|\bNEW\b', entry)[1:]:
            # A RECT's numbers are offsets from the last point, which the
            # point itself already places
            path = re.sub(r'RECT\s*\([^)]*\)', '', path)
            points = []
            for x, y in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)', path):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)))
            if not points:
                continue
            xs = [x / units for x, _ in points]
            ys = [y / units for _, y in points]
            for column in range(int(min(xs) // (width / COLUMNS)), int(max(xs) // (width / COLUMNS)) + 1):
                for row in range(int(min(ys) // (height / ROWS)), int(max(ys) // (height / ROWS)) + 1):
                    windows.add((column, row))
    missing = wanted - found
    if missing:
        raise SystemExit(f'drc_windows: no wiring in {def_path} for {sorted(missing)}')
    return windows


if crossed is None and 'def_path' in globals():
    crossed = crossed_windows(def_path, nets_path)


# A clip holds the shapes that touch its window and a small halo. Vias are
# short, so their extent marks the window; a clip with none (notch, macro
# tops) falls back to the short shapes of every layer. Returns the window
# and whether vias placed it.
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    vias = db.DBox()
    short = db.DBox()
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if layout.get_info(index).layer in VIA_LAYERS:
            vias += box
        elif box.width() < 15 and box.height() < 15:
            short += box
    box = vias if not vias.empty() else short
    if box.empty():
        raise SystemExit(f'drc_windows: no shape to place {path}')
    center = box.center()
    return (int(center.x // (width / COLUMNS)), int(center.y // (height / ROWS))), not vias.empty()


counts = {}
for folder in folders:
    clips = sorted(glob.glob(f'{folder}/window*.gds'))
    if not clips:
        raise SystemExit(f'drc_windows: no clips in {folder}')
    placed = {}
    for clip in clips:
        placed[clip] = window_of(clip)
    # Two clips placed by vias on one window mean a wrong grid: stop. A clip
    # without vias (a lone cell at the notch's edge) that lands on a window
    # that another clip holds is set aside: it judges no window here.
    windows = set()
    unplaced = []
    for clip, (window, by_vias) in sorted(placed.items(), key=lambda item: not item[1][1]):
        if window in windows:
            if by_vias:
                raise SystemExit(f'drc_windows: two clips in {folder} placed by vias on window {window}')
            unplaced.append(clip)
            continue
        windows.add(window)
    print(f'{folder}: {len(windows)} windows' +
          (f', {len(unplaced)} clips without vias not placed: {" ".join(c.split("/")[-1] for c in unplaced)}' if unplaced else ''))
    for window in windows:
        counts[window] = counts.get(window, 0) + 1

# North at the top; each character is one window, with the number of runs
# that judged it or a dot. With --nets, a window that the nets cross shows
# its count as a letter (a for 1, ...) or x where no run judged it.
print(f'{len(counts)} of {COLUMNS * ROWS} windows judged by at least one run')
for row in reversed(range(ROWS)):
    line = ''
    for column in range(COLUMNS):
        count = counts.get((column, row))
        if crossed is not None and (column, row) in crossed:
            line += chr(ord('a') + count - 1) if count else 'x'
        else:
            line += str(count) if count else '.'
    print(line)
if crossed is not None:
    unjudged = sorted(crossed - set(counts))
    print(f'{len(crossed)} windows crossed by the nets, {len(crossed) - len(unjudged)} judged, {len(unjudged)} not judged')
    for column, row in unjudged:
        print(f'  not judged: column {column}, row {row} '
              f'(x {column * width / COLUMNS:.1f} to {(column + 1) * width / COLUMNS:.1f} um, '
              f'y {row * height / ROWS:.1f} to {(row + 1) * height / ROWS:.1f} um)')
