#!/usr/bin/env python3
"""Windows of sign-off's drc grid that the wiring of some nets crosses.

Reads the nets' routing from a DEF (segments and vias of each ROUTED or NEW path) and prints, for each net and in
all, the windows it touches as column,row from the south-west corner. The nets come from an ECO's mapping report
(lines "net NAME ..."). Exits 1 when a listed net is missing from the DEF or has no wiring.

    python3 scripts/net_windows.py --die 324 81 --columns 33 --rows 9 DEF MAPPING
"""
import argparse
import re
import sys


def routed_nets(path, wanted):
    wiring = {}
    section = False
    name = None
    text = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and name is not None:
                if name in wanted:
                    wiring[name] = " ".join(text)
                name = None
    return wiring


def points(wiring, units):
    found = []
    for path in re.split(r"\+ ROUTED |\bNEW ", wiring)[1:]:
        last = None
        for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            x = last[0] if x_text == "*" else int(x_text) / units
            y = last[1] if y_text == "*" else int(y_text) / units
            if last is not None:
                found.append((last, (x, y)))
            else:
                found.append(((x, y), (x, y)))
            last = (x, y)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", type=float, nargs=2, required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("def_file")
    parser.add_argument("mapping")
    args = parser.parse_args()
    width = args.die[0] / args.columns
    height = args.die[1] / args.rows

    nets = [line.split()[1] for line in open(args.mapping) if line.startswith("net ")]
    wiring = routed_nets(args.def_file, set(nets))
    faults = []
    union = set()
    for net in nets:
        if net not in wiring or "ROUTED" not in wiring[net]:
            faults.append(f"{net} has no wiring in {args.def_file}")
            continue
        windows = set()
        for (x0, y0), (x1, y1) in points(wiring[net], args.units):
            for column in range(int(min(x0, x1) // width), int(max(x0, x1) // width) + 1):
                for row in range(int(min(y0, y1) // height), int(max(y0, y1) // height) + 1):
                    windows.add((column, row))
        union |= windows
        print(f"{net}: {' '.join(f'{c},{r}' for c, r in sorted(windows))}")
    print(f"all {len(union)} windows: {' '.join(f'{c},{r}' for c, r in sorted(union))}")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
