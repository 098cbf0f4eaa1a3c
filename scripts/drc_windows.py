"""Windows of the die that sign-off's drc runs have drawn.

Each run folder holds one GDS per window, cut from the layout. The window is found from the median place of the small
shapes in it, on the grid of 10 um windows that sign-off lays over the die (33 x 9 for 324 x 81 um). Prints the
windows of each run, the union and the windows never drawn; exits 1 when a window cannot be placed, two files of one
run fall on the same window, or a run folder has no window. With --def, the windows never drawn are split into those
that hold standard-cell rows of that layout and those that hold none.

    python3 scripts/drc_windows.py --die 324 81 --columns 33 --rows 9 build/signoff/cbe/drc build/drc_seed3/drc
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
ROW_HEIGHT = 0.27


def place(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        for shape in top.each_shape(layer):
            box = shape.dbbox()
            if box.width() <= 2.0 and box.height() <= 2.0:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        return None
    xs.sort()
    ys.sort()
    return int(xs[len(xs) // 2] // width), int(ys[len(ys) // 2] // height)


def row_windows(path, width, height, columns, rows):
    units = None
    held = set()
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = ROW.match(line)
            if not match:
                continue
            if units is None:
                raise ValueError(f"{path}: ROW before UNITS")
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            left, bottom = x / units, y / units
            right = left + max(count_x * step_x, 1) / units if count_y == 1 else left + 0.054
            top = bottom + ROW_HEIGHT if count_x >= 1 else bottom
            for column in range(columns):
                for row in range(rows):
                    if (min(right, (column + 1) * width) > max(left, column * width)
                            and min(top, (row + 1) * height) > max(bottom, row * height)):
                        held.add((column, row))
    if not held:
        raise ValueError(f"{path}: no ROW")
    return held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", type=float, nargs=2, required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    width = args.die[0] / args.columns
    height = args.die[1] / args.rows

    faults = []
    union = set()
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            faults.append(f"{folder}: no window")
            continue
        drawn = {}
        for path in files:
            window = place(path, width, height)
            if window is None or not (0 <= window[0] < args.columns and 0 <= window[1] < args.rows):
                faults.append(f"{path}: cannot be placed")
                continue
            if window in drawn:
                faults.append(f"{path} and {drawn[window]} fall on window {window}")
            drawn[window] = path
        union |= set(drawn)
        print(f"{folder}: {len(drawn)} windows: " + " ".join(f"{c},{r}" for c, r in sorted(drawn)))

    every = {(c, r) for c in range(args.columns) for r in range(args.rows)}
    missing = sorted(every - union)
    print(f"union: {len(union)} of {len(every)} windows")
    print(f"never drawn: {len(missing)}: " + " ".join(f"{c},{r}" for c, r in missing))
    if args.def_file:
        try:
            held = row_windows(args.def_file, width, height, args.columns, args.rows)
        except (OSError, ValueError) as error:
            held = set()
            faults.append(str(error))
        with_rows = [window for window in missing if window in held]
        without = [window for window in missing if window not in held]
        print(f"windows holding standard-cell rows: {len(held)}")
        print(f"never drawn, holding rows: {len(with_rows)}: " + " ".join(f"{c},{r}" for c, r in with_rows))
        print(f"never drawn, no row: {len(without)}: " + " ".join(f"{c},{r}" for c, r in without))
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
