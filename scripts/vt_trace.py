"""SLVT cells by unit at each step, from synthesis to the final layout.

Reads the synthesized netlist, the tables that the flow's repair steps write (vt_share_N.tsv in the flow's report
folder) and the final DEF. Prints the share after each step, what each step added, and the SLVT cells of each unit.
Exits 1 when a step's table is missing or holds no cell.

    python3 scripts/vt_trace.py build/synth/cbe.v build/flow/reports/asap7/cbe/base build/flow/results/asap7/cbe/base/6_final.def
"""
import re
import sys
from collections import Counter
from pathlib import Path

FLOW_STEPS = 9
UNIT = re.compile(r"^(gen_lane\[[0-9]+\][./]u_lane|u_[a-z_]+)[./]")
REPAIR = re.compile(r"^(hold|rebuffer|remap|split|load_slew|wire|max_length|max_cap|input|output|buffer|clone)[0-9]+$")
CLOCK = re.compile(r"^(clkbuf|clkload|clk_|delaybuf|cts)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unit_of(name):
    name = name.replace("\\", "")
    match = UNIT.match(name)
    if match:
        return match.group(1).replace("/", ".")
    if REPAIR.match(name):
        return "repair"
    if CLOCK.match(name):
        return "clock"
    if name.startswith("spare_"):
        return "spare"
    return "top"


def count(instances):
    cells, slvt = Counter(), Counter()
    for master, name in instances:
        flavour = FLAVOUR.search(master)
        if not flavour or PHYSICAL.match(master):
            continue
        unit = unit_of(name)
        cells[unit] += 1
        if flavour.group(1) == "SL":
            slvt[unit] += 1
    return cells, slvt


def netlist_instances(path):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            yield match.group(1), match.group(2)


def def_instances(path):
    inside = False
    for line in open(path):
        if re.match(r"^\s*COMPONENTS\s", line):
            inside = True
        elif re.match(r"^\s*END\s+COMPONENTS", line):
            break
        elif inside:
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                yield match.group(2), match.group(1)


def main(netlist, reports, final):
    steps = [("synthesis", *count(netlist_instances(netlist)))]
    for order in range(FLOW_STEPS):
        table = Path(reports) / f"vt_share_{order}.tsv"
        if not table.is_file():
            print(f"FAIL {table}: missing")
            return 1
        lines = table.read_text().splitlines()
        cells, slvt = Counter(), Counter()
        for line in lines[1:]:
            unit, total, low = line.split("\t")
            cells[unit], slvt[unit] = int(total), int(low)
        steps.append((lines[0].lstrip("# "), cells, slvt))
    steps.append(("final layout", *count(def_instances(final))))
    for name, cells, _ in steps:
        if not sum(cells.values()):
            print(f"FAIL {name}: no cell counted")
            return 1

    print(f"{'step':44s} {'cells':>7s} {'SLVT':>6s} {'share':>6s} {'added':>6s}")
    previous = 0
    for name, cells, slvt in steps:
        total, low = sum(cells.values()), sum(slvt.values())
        print(f"{name:44s} {total:7d} {low:6d} {100.0 * low / total:5.1f}% {low - previous:+6d}")
        previous = low

    units = sorted({unit for _, cells, _ in steps for unit in cells})
    print()
    print(f"{'SLVT cells by unit':24s}" + "".join(f"{index:>7d}" for index in range(len(steps))))
    for unit in units:
        print(f"{unit:24s}" + "".join(f"{slvt[unit]:7d}" for _, _, slvt in steps))
    print("columns: " + ", ".join(f"{index} {name}" for index, (name, _, _) in enumerate(steps)))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: vt_trace.py SYNTH_NETLIST FLOW_REPORTS FINAL_DEF")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
