#!/usr/bin/env python3
# =============================================================================
# drc_windows.py : which windows of the die the DRC runs checked
# =============================================================================
"""List the windows of the die that one or more DRC runs checked, and their
union.

The sign-off's DRC on this kit checks a sample of the die's 10 um windows,
and writes each sampled window as a clipped layout (window*.gds) into the
drc folder of its run. A clip holds the shapes around its window: the rails
and long wires that cross it run past it on some sides, and a sparse layer
may cover only part of it, but most layers are centred on it. The die is split
into as many equal windows as 10 um steps fit into it, rounded up (18 by 12
for this block, each 9.876 x 9.338 um); the clip's window is the one that
holds the median, in x and in y, of the centres of every layer's extent but
the outline.

  drc_windows.py --die 177.768 112.050 RUN_DRC_FOLDER [...]

prints, for each folder, the number of clips and of distinct windows, then
the union over all folders against the windows of the die. It stops with an
error on a folder without clips, a clip without shapes, or a window off
the die.
"""

import argparse
import math
import pathlib
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
OUTLINE_LAYER = (235, 0)


def window_of(path, pitch):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE_LAYER:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        sys.exit(f"drc_windows.py: no shapes in {path}")
    return (int(math.floor(statistics.median(xs) / pitch[0])),
            int(math.floor(statistics.median(ys) / pitch[1])))


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / WINDOW_UM)
    rows = math.ceil(args.die[1] / WINDOW_UM)
    pitch = (args.die[0] / columns, args.die[1] / rows)
    union = set()
    for folder in args.folders:
        clips = sorted(pathlib.Path(folder).glob("window*.gds"))
        if not clips:
            sys.exit(f"drc_windows.py: no window clips in {folder}")
        windows = {window_of(clip, pitch) for clip in clips}
        outside = [w for w in windows if not (0 <= w[0] < columns and 0 <= w[1] < rows)]
        if outside:
            sys.exit(f"drc_windows.py: windows off the die in {folder}: {outside}")
        union |= windows
        print(f"{folder}: {len(clips)} clips, {len(windows)} windows")
    print(f"union: {len(union)} of {columns * rows} windows ({columns} x {rows})")
    missing = sorted((c, r) for c in range(columns) for r in range(rows) if (c, r) not in union)
    print("not checked (column, row from the south-west corner): "
          + (" ".join(f"{c},{r}" for c, r in missing) if missing else "none"))


if __name__ == "__main__":
    main()
