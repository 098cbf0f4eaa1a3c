"""Windows of the die that sign-off's drc runs have drawn.

Each run folder holds one GDS per window, cut from the layout on the grid of 10 um windows that sign-off lays over the
die (33 x 9 for 324 x 81 um). A cut holds whole every wire and cell that comes within 0.6 um of its window, and now
and then a stray cell further out, so its shapes reach past the window's edges, and a window over an SRAM can hold
more shapes beside it than inside it. Each file is therefore placed on the grid window whose box, widened by that
margin, meets the most of its shapes. The place is taken only when that window meets nearly all of them and clearly
more than any other.

Prints the windows of each run, the union and the windows never drawn. Exits 1 when a window cannot be placed, two
files of one run fall on the same window, a run folder has no window, or the run's report gives another count of
windows or another grid. With --def, the windows never drawn are split into those that hold standard-cell rows of
that layout and those that hold none.

    python3 scripts/drc_windows.py --die 324 81 --columns 33 --rows 9 build/signoff/cbe/drc build/drc_seed3/drc
"""
import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db
import numpy

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
RAN = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
ROW_HEIGHT = 0.27

# A placed window meets all shapes of its file but stray cells, and clearly more than its neighbours
FULL_SHARE = 0.95
RUNNER_SHARE = 0.9


def place(path, width, height, columns, rows, margin):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [shape.dbbox() for layer in layout.layer_indexes() for shape in top.each_shape(layer)]
    if not boxes:
        return None, "no shape"
    left = numpy.array([box.left for box in boxes])
    right = numpy.array([box.right for box in boxes])
    bottom = numpy.array([box.bottom for box in boxes])
    upper = numpy.array([box.top for box in boxes])

    # Shapes met by each column and each row of windows, widened by the cut's margin
    meets_column = numpy.array([(right >= column * width - margin) & (left <= (column + 1) * width + margin)
                                for column in range(columns)], dtype=numpy.int64)
    meets_row = numpy.array([(upper >= row * height - margin) & (bottom <= (row + 1) * height + margin)
                             for row in range(rows)], dtype=numpy.int64)
    met = meets_column @ meets_row.T
    order = numpy.argsort(met, axis=None)[::-1]
    best = numpy.unravel_index(order[0], met.shape)
    runner = numpy.unravel_index(order[1], met.shape)
    count, second = int(met[best]), int(met[runner])
    summary = (f"window {best[0]},{best[1]} meets {count} of {len(boxes)} shapes, "
               f"window {runner[0]},{runner[1]} meets {second}")
    if count < FULL_SHARE * len(boxes) or second > RUNNER_SHARE * count:
        return None, summary
    return (int(best[0]), int(best[1])), summary


def drawn_count(folder):
    report = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    if not os.path.exists(report):
        return None
    with open(report) as handle:
        for note in json.load(handle).get("checks", {}).get("drc", {}).get("notes", []):
            match = RAN.search(note)
            if match:
                return int(match.group(1)), int(match.group(2))
    raise ValueError(f"{report}: no count of drc windows")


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
    parser.add_argument("--margin", type=float, default=0.6)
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
            window, summary = place(path, width, height, args.columns, args.rows, args.margin)
            if window is None:
                faults.append(f"{path}: cannot be placed: {summary}")
                continue
            if window in drawn:
                faults.append(f"{path} and {drawn[window]} fall on window {window}")
            drawn[window] = path
        try:
            count = drawn_count(folder)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            count = None
        if count and count != (len(files), args.columns * args.rows):
            faults.append(f"{folder}: the report gives {count[0]} of {count[1]} windows, "
                          f"against {len(files)} files on a grid of {args.columns * args.rows}")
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
