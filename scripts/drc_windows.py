#!/usr/bin/env python3
"""Windows of the die that sign-off DRC draws have checked.

Each argument is the output folder of a `signoff run --only drc` (or of a full run's drc
folder's parent). Each window clip (drc/window*.gds) is placed on the 10 um window grid by
the centre of the vias that it keeps. A folder whose clips are not 90, or a clip without vias,
is an error. Prints the count of windows checked, then the windows not checked as x and y
ranges in um from the die origin, for a die of COLUMNS x ROWS windows.

    $PYTHON_EXE scripts/drc_windows.py [--columns 30 --rows 15] FOLDER...
"""
import argparse
import glob
import sys

import klayout.db as db

VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)     # ASAP7 GDS layers V0 to V7


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for layer in VIA_LAYERS:
        index = layout.find_layer(layer, 0)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box = region.bbox() if box is None else box + region.bbox()
    if box is None:
        raise SystemExit("no vias in %s" % path)
    box = box.to_dtype(layout.dbu)
    return int((box.left + box.right) / 2 // 10), int((box.bottom + box.top) / 2 // 10)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--columns", type=int, default=30)
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    checked = set()
    for folder in args.folders:
        paths = sorted(glob.glob(folder + "/drc/window*.gds"))
        windows = {window_of(path) for path in paths}
        if len(paths) != 90 or len(windows) != 90:
            raise SystemExit("%s: %d clips in %d windows, 90 expected" % (folder, len(paths), len(windows)))
        checked |= windows
    missing = [(x, y) for y in range(args.rows) for x in range(args.columns) if (x, y) not in checked]
    print("%d of %d windows checked" % (len(checked), args.columns * args.rows))
    print(", ".join("(%d-%d, %d-%d)" % (10 * x, 10 * x + 10, 10 * y, 10 * y + 10) for x, y in missing))


if __name__ == "__main__":
    main()
