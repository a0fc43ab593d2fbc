"""Which 10 um windows of the die the sign-off drc check drew, from its outputs.

Sign-off's drc check on ASAP7 runs the deck on a draw of 10 um windows of the
die and says only how many; its report does not name them. Each drawn
window leaves a clipped layout, drc/windowN.gds, in the run's folder. This
script places each such file on the die's grid of 10 um windows: the window
is the window of the die's grid (27 x 18 equal windows of 9.96 um here) that
the most shapes of the file touch, each window widened by 0.6 um on every
side (the die boundary layer left out). A clip holds whole shapes that touch
its window so widened, and a whole cell or SRAM pin that reaches into it, so
its own window is touched by nearly all of them. A tie stops the script. It then counts the distinct windows over all
runs given and lists those that no run drew.

Runs in KLayout's Python ($PYTHON_EXE). A folder without window files, or a
file whose window can't be placed, stops it with an error.

usage: drc_windows.py --die-width W --die-height H [--markers] RUN_NAME=FOLDER...
"""
import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW = 10.0
# A clip holds whole shapes that touch its window widened by this much (um).
MARGIN = 0.6
BOUNDARY = (235, 0)


def place(path, pitch_x, pitch_y, columns, rows):
    """The window that the most shapes of the clip touch, each window taken
    widened by MARGIN on every side; a tie stops it."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            first_column = max(0, math.ceil((box.left - MARGIN) / pitch_x - 1 - 1e-9))
            last_column = min(columns - 1, math.floor((box.right + MARGIN) / pitch_x + 1e-9))
            first_row = max(0, math.ceil((box.bottom - MARGIN) / pitch_y - 1 - 1e-9))
            last_row = min(rows - 1, math.floor((box.top + MARGIN) / pitch_y + 1e-9))
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    counts[(column, row)] = counts.get((column, row), 0) + 1
    if not counts:
        raise SystemExit(f"drc_windows: no shape to place {path}")
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
        raise SystemExit(f"drc_windows: {path} touches windows {ranked[0][0]} and {ranked[1][0]} equally")
    shapes = sum(1 for index in layout.layer_indexes() for _ in top.shapes(index).each()
                 if (layout.get_info(index).layer, layout.get_info(index).datatype) != BOUNDARY)
    return ranked[0][0], ranked[0][1] / shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--die-height", type=float, required=True)
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a drc run (the folder holding windowN.gds)")
    args = parser.parse_args()
    columns = math.ceil(args.die_width / WINDOW - 1e-9)
    rows = math.ceil(args.die_height / WINDOW - 1e-9)
    # The die is cut into equal windows of about 10 um: 268.92 um in 27.
    pitch_x = args.die_width / columns
    pitch_y = args.die_height / rows
    every = {(column, row) for column in range(columns) for row in range(rows)}
    covered = set()
    print(f"# die {args.die_width} x {args.die_height} um: {columns} x {rows} = {len(every)} windows of "
          f"{pitch_x:.2f} x {pitch_y:.2f} um")
    print("# run windows_drawn new_windows windows_covered_so_far")
    for item in args.runs:
        name, _, folder = item.partition("=")
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            raise SystemExit(f"drc_windows: no window files in {folder}")
        drawn = set()
        lowest = 1.0
        for path in files:
            window, share = place(path, pitch_x, pitch_y, columns, rows)
            lowest = min(lowest, share)
            if window not in every:
                raise SystemExit(f"drc_windows: {path} lies outside the die's windows: {window}")
            if window in drawn:
                raise SystemExit(f"drc_windows: {path} repeats window {window} within one run")
            drawn.add(window)
        new = drawn - covered
        covered |= drawn
        print(f"{name} {len(drawn)} {len(new)} {len(covered)} (lowest share of a clip's shapes on its window "
              f"{100 * lowest:.1f}%)")
    missing = sorted(every - covered)
    print(f"covered {len(covered)} of {len(every)}")
    print(f"not drawn (column,row; x from {pitch_x:.2f}*column um, y from {pitch_y:.2f}*row um): "
          + (" ".join(f"{c},{r}" for c, r in missing) if missing else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
