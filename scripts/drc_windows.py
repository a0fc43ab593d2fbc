"""Which 10 um windows of the die the sign-off drc check drew, from its outputs.

Sign-off's drc check on ASAP7 runs the deck on a draw of 10 um windows of the
die and says only how many; its report does not name them. Each drawn
window leaves a clipped layout, drc/windowN.gds, in the run's folder. This
script places each such file on the die's grid of 10 um windows: the window
is the one that holds the median centre of the file's small shapes (those up
to 12 um on a side, the die boundary layer left out), since a clip holds the
shapes that touch its window. It then counts the distinct windows over all
runs given and lists those that no run drew.

Runs in KLayout's Python ($PYTHON_EXE). A folder without window files, or a
file whose window can't be placed, stops it with an error.

usage: drc_windows.py --die-width W --die-height H [--markers] RUN_NAME=FOLDER...
"""
import argparse
import glob
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW = 10.0
BOUNDARY = (235, 0)


def place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() > 12 or box.height() > 12:
                continue
            centre = box.center()
            xs.append(centre.x)
            ys.append(centre.y)
    if not xs:
        raise SystemExit(f"drc_windows: no shape to place {path}")
    return int(statistics.median(xs) // WINDOW), int(statistics.median(ys) // WINDOW)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--die-height", type=float, required=True)
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a drc run (the folder holding windowN.gds)")
    args = parser.parse_args()
    columns = math.ceil(args.die_width / WINDOW - 1e-9)
    rows = math.ceil(args.die_height / WINDOW - 1e-9)
    every = {(column, row) for column in range(columns) for row in range(rows)}
    covered = set()
    print(f"# die {args.die_width} x {args.die_height} um: {columns} x {rows} = {len(every)} windows of {WINDOW:g} um")
    print("# run windows_drawn new_windows windows_covered_so_far")
    for item in args.runs:
        name, _, folder = item.partition("=")
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            raise SystemExit(f"drc_windows: no window files in {folder}")
        drawn = set()
        for path in files:
            window = place(path)
            if window not in every:
                raise SystemExit(f"drc_windows: {path} lies outside the die's windows: {window}")
            if window in drawn:
                raise SystemExit(f"drc_windows: {path} repeats window {window} within one run")
            drawn.add(window)
        new = drawn - covered
        covered |= drawn
        print(f"{name} {len(drawn)} {len(new)} {len(covered)}")
    missing = sorted(every - covered)
    print(f"covered {len(covered)} of {len(every)}")
    print("not drawn (column,row; x from 10*column um, y from 10*row um): "
          + (" ".join(f"{c},{r}" for c, r in missing) if missing else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
