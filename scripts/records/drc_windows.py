"""Windows of the die that a drc run's sampled GDS clips cover.

usage: drc_windows.py DIE_W DIE_H RUN_DIR [RUN_DIR ...]
Prints each run's windows as column,row on the sign-off command's grid, the
die cut into equal windows of at most 10 um a side, the windows that no run
covered, and a map of the die with each window checked or not. A clip is placed by the
median centre of its metal and via layers' bounding boxes. Device layers
are left out, because a single cell that crosses the window's edge can
carry most of them.
"""
import glob
import math
import re
import statistics
import sys

import klayout.db as db

BOUNDARY = (235, 0)
WINDOW_UM = 10.0
FIRST_METAL = 19


def window_of(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres_x, centres_y = [], []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) == BOUNDARY or info.layer < FIRST_METAL:
            continue
        box = top.dbbox_per_layer(layer)
        if not box.empty() and box.width() < 3 * width and box.height() < 3 * height:
            centres_x.append((box.left + box.right) / 2)
            centres_y.append((box.bottom + box.top) / 2)
    if not centres_x:
        raise SystemExit(f"{path}: no layer lies near one window")
    centre_x = statistics.median(centres_x)
    centre_y = statistics.median(centres_y)
    return int(centre_x // width), int(centre_y // height)


def main():
    die_w, die_h = float(sys.argv[1]), float(sys.argv[2])
    columns = math.ceil(die_w / WINDOW_UM)
    rows = math.ceil(die_h / WINDOW_UM)
    width, height = die_w / columns, die_h / rows
    covered = set()
    for run in sys.argv[3:]:
        clips = sorted(glob.glob(f"{run}/drc/window*.gds"), key=lambda p: int(re.findall(r"\d+", p.rsplit("/", 1)[1])[0]))
        if not clips:
            raise SystemExit(f"{run}: no window clips")
        windows = {window_of(clip, width, height) for clip in clips}
        new = windows - covered
        covered |= windows
        print(f"{run}: {len(clips)} clips, {len(windows)} windows, {len(new)} new, {len(covered)} of {columns * rows} so far")
    missing = sorted((c, r) for c in range(columns) for r in range(rows) if (c, r) not in covered)
    print(f"covered {len(covered)} of {columns * rows} windows of {width:.2f} x {height:.2f} um")
    print("unchecked:", " ".join(f"{c},{r}" for c, r in missing) if missing else "none")
    print("map, north at the top, west at the left (# checked, . unchecked):")
    for row in reversed(range(rows)):
        print(f"{row:3d} " + "".join("#" if (column, row) in covered else "." for column in range(columns)))


if __name__ == "__main__":
    main()
