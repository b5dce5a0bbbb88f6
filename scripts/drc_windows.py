# Map of the die's DRC windows that sign-off runs judged, from the clips they left
#   $PYTHON_EXE scripts/drc_windows.py DIE_WIDTH DIE_HEIGHT DRC_FOLDER...
import glob
import sys

import klayout.db as db

COLUMNS = 37
ROWS = 28
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}

width, height = float(sys.argv[1]), float(sys.argv[2])
folders = sys.argv[3:]


# A clip holds the shapes that touch its window and a small halo. Vias are
# short, so their extent marks the window; a clip with none (notch, macro
# tops) falls back to the short shapes of every layer.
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
    return int(center.x // (width / COLUMNS)), int(center.y // (height / ROWS))


counts = {}
for folder in folders:
    windows = set()
    clips = sorted(glob.glob(f'{folder}/window*.gds'))
    if not clips:
        raise SystemExit(f'drc_windows: no clips in {folder}')
    for clip in clips:
        windows.add(window_of(clip))
    if len(windows) != len(clips):
        raise SystemExit(f'drc_windows: {len(clips)} clips in {folder} gave {len(windows)} windows')
    print(f'{folder}: {len(windows)} windows')
    for window in windows:
        counts[window] = counts.get(window, 0) + 1

# North at the top; each character is one window, with the number of runs
# that judged it or a dot
print(f'{len(counts)} of {COLUMNS * ROWS} windows judged by at least one run')
for row in reversed(range(ROWS)):
    print(''.join(str(counts.get((column, row), '.')) for column in range(COLUMNS)))
