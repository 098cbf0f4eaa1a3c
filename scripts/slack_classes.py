"""Setup endpoints by class of path, side by side for two or more sign-off runs.

Reads the per-endpoint slack rows of sign-off's timing tables (timing/MODE/CORNER/sta.tsv in a run's folder). A
class is an endpoint register or SRAM pin and its worst start point with the bit indices taken out. Prints, for each
class that keeps under the margin in any run, its endpoints that fail and that keep under the margin, and its worst
slack in ps, run by run. Exits 1 when a table is missing or holds no setup row.

    python3 scripts/slack_classes.py --margin 35 r27=build/signoff/r27/timing/func/SS/sta.tsv \\
        r29=build/signoff/r29_cbe_1200/timing/func/SS/sta.tsv
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INDEX = re.compile(r"\[[0-9]+\]")


def class_of(end, start):
    return f"{INDEX.sub('[*]', end)} <- {INDEX.sub('[*]', start)}"


def read_table(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[2] == "setup":
            rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--margin", type=float, default=35.0, help="ps; classes with an endpoint under it are listed")
    parser.add_argument("runs", nargs="+", help="NAME=PATH of a sign-off sta.tsv")
    args = parser.parse_args()

    tables = {}
    for run in args.runs:
        name, _, path = run.partition("=")
        if not path or not Path(path).is_file():
            print(f"FAIL {run}: no such table")
            return 1
        rows = read_table(path)
        if not rows:
            print(f"FAIL {run}: no setup slack row")
            return 1
        tables[name] = rows

    stats = {}
    listed = set()
    for name, rows in tables.items():
        by_class = defaultdict(lambda: [0, 0, float("inf")])
        for slack, end, start in rows:
            entry = by_class[class_of(end, start)]
            entry[0] += slack < 0
            entry[1] += 0 <= slack < args.margin
            entry[2] = min(entry[2], slack)
            if slack < args.margin:
                listed.add(class_of(end, start))
        stats[name] = by_class
        failing = sum(slack < 0 for slack, _, _ in rows)
        under = sum(0 <= slack < args.margin for slack, _, _ in rows)
        worst = min(slack for slack, _, _ in rows)
        print(f"{name}: {len(rows)} setup endpoints, {failing} fail, {under} more under {args.margin:g} ps, "
              f"worst {worst:+.1f} ps")

    print()
    names = list(tables)
    print("".join(f"{name + ' fail/under/worst':>26s}" for name in names) + "  class")
    order = sorted(listed, key=lambda key: min(stats[name][key][2] if key in stats[name] else float("inf")
                                                 for name in names))
    for key in order:
        cells = []
        for name in names:
            if key in stats[name]:
                failing, under, worst = stats[name][key]
                cells.append(f"{failing:>8d} {under:>6d} {worst:+9.1f}")
            else:
                cells.append(f"{'(no such path)':>24s}")
        print("".join(f"{cell:>26s}" for cell in cells) + f"  {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
