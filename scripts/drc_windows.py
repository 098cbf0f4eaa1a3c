"""Windows of the die that sign-off's drc runs have drawn.

Each run folder holds one GDS per window, cut from the layout. The window is found from the median place of the small
shapes in it, on the grid of 10 um windows that sign-off lays over the die (33 x 9 for 324 x 81 um). Prints the
windows of each run, the union and the windows never drawn; exits 1 when a window cannot be placed, two files of one
run fall on the same window, or a run folder has no window.

    python3 scripts/drc_windows.py --die 324 81 --columns 33 --rows 9 build/signoff/cbe/drc build/drc_seed3/drc
"""
import argparse
import glob
import os
import sys

import klayout.db as db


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", type=float, nargs=2, required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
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
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
