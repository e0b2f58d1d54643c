#!/usr/bin/env python3
"""Counts the DRC windows that sign-off's drc runs drew on a die, alone and together.

Usage: drc_windows.py --die WIDTH HEIGHT FOLDER [FOLDER ...]

Each FOLDER is the drc folder of one sign-off run (build/signoff/NAME/drc or a --out folder's drc). Sign-off cuts the
die into windows of at most 10 um on a side and writes each window it checks as windowN.gds, holding the shapes
that touch the window. The wires end at the window's edges, while a cell on an edge comes whole, so the window is the one
that holds the centre of the largest layer that spans less than 15 um.
"""

import argparse
import glob
import math
import os

import klayout.db as db


def window_of(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    best = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < 15 and box.height() < 15 and (best is None or box.area() > best.area()):
            best = box
    if best is None:
        raise SystemExit(f"{path}: no layer with shapes inside one window")
    column = min(columns - 1, int((best.left + best.right) / 2 // (width / columns)))
    row = min(rows - 1, int((best.bottom + best.top) / 2 // (height / rows)))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    width, height = arguments.die
    columns = math.ceil(width / 10)
    rows = math.ceil(height / 10)
    total = columns * rows
    drawn = set()
    for folder in arguments.folders:
        files = glob.glob(os.path.join(folder, "window*.gds"))
        if not files:
            raise SystemExit(f"{folder}: no window files")
        windows = {window_of(path, width, height, columns, rows) for path in files}
        new = windows - drawn
        drawn |= windows
        print(f"{folder}: {len(files)} files, {len(windows)} windows, {len(new)} new, "
              f"{len(drawn)} of {total} drawn so far ({100.0 * len(drawn) / total:.1f}%)")
    print(f"windows drawn: {len(drawn)} of {total} ({100.0 * len(drawn) / total:.1f}%), "
          f"{columns} by {rows} windows on a {width} by {height} um die")


if __name__ == "__main__":
    main()
