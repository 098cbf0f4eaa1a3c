"""Clock buffers of final DEF files side by side, traced from the clock ports.

Each buffer is counted by tree (the root and taps of flow/cts.tcl, the tree under each tap net, the subtree under
each clock gate, reg_clk), by level below its tap or port, and as a leaf when it drives no other buffer.
    python3 scripts/clock_tree.py r45=build/flow/results/asap7/cbe/base/6_final.def \\
        compact=build/compact/flow/results/asap7/cbe/base/6_final.def
Exits 1 when a file has no clock net, a clock net has no driver, or a buffer named as the clock tree's is not reached
from a clock port.
"""
import re
import statistics
import sys
from collections import Counter, defaultdict

from power_budget import CLOCK_BUFFER

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) ")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE = re.compile(r"(?:\+ ROUTED|NEW) M\d+(?: TAPER)?(?: \d+)? ((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)")
OUTPUTS = ("Y", "GCLK")


def wire_length(statement, units):
    total = 0
    for points in WIRE.findall(statement):
        last = None
        for x, y in POINT.findall(points):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return total / units


def read_def(path):
    cells, nets, wires = {}, {}, {}
    section, statement, units = None, "", None
    for line in open(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        if len(words) == 3 and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            continue
        if words[:1] == ["END"] and words[1:2] == [section]:
            section = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                cells[match.group(1)] = match.group(2)
        elif section == "NETS":
            statement += line
            if line.rstrip().endswith(";"):
                if "+ USE CLOCK" in statement:
                    head = statement.split("+", 1)[0]
                    name = head.split()[1]
                    nets[name] = CONNECTION.findall(head)
                    wires[name] = wire_length(statement, units)
                statement = ""
    if not nets:
        raise SystemExit(f"{path}: no clock net")
    return cells, nets, wires


def trace(path):
    cells, nets, wires = read_def(path)
    driver, loads = {}, defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN" or pin in OUTPUTS:
                driver[net] = (instance, pin)
            else:
                loads[net].append(instance)
    for net in nets:
        if net not in driver:
            raise SystemExit(f"{path}: clock net {net} has no driver")
    output = {instance: net for net, (instance, _) in driver.items() if instance != "PIN"}

    buffers = {}
    sram_gates = Counter()

    def walk(net, clock, tree, level):
        for instance in loads[net]:
            if instance not in output:
                continue
            cell = cells[instance]
            if cell.startswith("ICG"):
                below = loads[output[instance]]
                unit = "SRAM gates" if any(cells[load].startswith("fakeram") for load in below) else \
                    instance.split(".")[0].replace("\\", "")
                if unit == "SRAM gates":
                    sram_gates[tree[0]] += 1
                walk(output[instance], clock, (tree[0], unit), level)
                continue
            below = loads[output[instance]]
            sinks = sum(1 for load in below if load not in output)
            drives_buffer = any(load in output and not cells[load].startswith("ICG") for load in below)
            if instance == "clk_root" or instance.startswith("clk_tap_"):
                part = ("root and taps", "")
                next_tree, next_level = (instance[len("clk_tap_"):] if instance != "clk_root" else "", "tap net"), 0
            else:
                part = tree
                next_tree, next_level = tree, level + 1
            if CLOCK_BUFFER.match(instance):
                role = "tree builder" if instance.startswith("clkbuf_") else "flow/cts.tcl"
            else:
                role = "repair"
            buffers[instance] = {"clock": clock, "part": part, "level": next_level, "cell": cell, "sinks": sinks,
                                 "leaf": not drives_buffer, "wire": wires[output[instance]], "role": role}
            walk(output[instance], clock, next_tree, next_level)

    for net, (instance, pin) in driver.items():
        if instance == "PIN":
            walk(net, pin, ("", "port net"), 0)
    stray = [name for name in cells if CLOCK_BUFFER.match(name) and name not in buffers]
    if stray:
        raise SystemExit(f"{path}: {len(stray)} clock buffers not reached from a clock port, such as {stray[0]}")
    return buffers, sram_gates


def label(buffer):
    if buffer["clock"] != "clk":
        return buffer["clock"]
    slice_name, part = buffer["part"]
    return f"{slice_name} {part}".strip()


def main():
    runs = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not runs or any(len(run) != 2 for run in runs):
        raise SystemExit(__doc__)
    traced = [(name, *trace(path)) for name, path in runs]

    print(f"{'tree':28s}" + "".join(f"{name:>12s}" for name, _, _ in traced))
    groups = sorted({label(buffer) for _, buffers, _ in traced for buffer in buffers.values()})
    for group in groups:
        print(f"{group:28s}" + "".join(f"{sum(1 for b in buffers.values() if label(b) == group):>12d}"
                                       for _, buffers, _ in traced))
    print(f"{'all':28s}" + "".join(f"{len(buffers):>12d}" for _, buffers, _ in traced))
    print(f"{'SRAM gates on the taps':28s}" + "".join(f"{sum(gates.values()):>12d}" for _, _, gates in traced))

    print()
    print(f"{'placed by':28s}" + "".join(f"{name:>12s}" for name, _, _ in traced))
    for role in ("flow/cts.tcl", "tree builder", "repair"):
        print(f"{role:28s}" + "".join(f"{sum(1 for b in buffers.values() if b['role'] == role):>12d}"
                                      for _, buffers, _ in traced))

    print()
    print(f"{'clk level below its tap':28s}" + "".join(f"{name:>12s}" for name, _, _ in traced))
    levels = sorted({b["level"] for _, buffers, _ in traced for b in buffers.values() if b["clock"] == "clk"})
    for level in levels:
        print(f"{level:<28d}" + "".join(
            f"{sum(1 for b in buffers.values() if b['clock'] == 'clk' and b['level'] == level):>12d}"
            for _, buffers, _ in traced))

    print()
    print(f"{'clk leaves driving sinks':28s}" + "".join(f"{name:>12s}" for name, _, _ in traced))
    leaves = [[b for b in buffers.values() if b["clock"] == "clk" and b["leaf"] and b["sinks"]]
              for _, buffers, _ in traced]
    print(f"{'count':28s}" + "".join(f"{len(group):>12d}" for group in leaves))
    print(f"{'sinks a leaf, mean':28s}" + "".join(f"{statistics.mean(b['sinks'] for b in group):>12.1f}"
                                                  for group in leaves))
    print(f"{'wire a leaf, mean um':28s}" + "".join(f"{statistics.mean(b['wire'] for b in group):>12.1f}"
                                                    for group in leaves))
    print(f"{'wire a leaf, largest um':28s}" + "".join(f"{max(b['wire'] for b in group):>12.1f}"
                                                       for group in leaves))
    cells = sorted({b["cell"] for _, buffers, _ in traced for b in buffers.values()},
                   key=lambda cell: Counter(b["cell"] for _, buffers, _ in traced for b in buffers.values())[cell],
                   reverse=True)
    print()
    print(f"{'cell':28s}" + "".join(f"{name:>12s}" for name, _, _ in traced))
    for cell in cells:
        print(f"{cell:28s}" + "".join(f"{sum(1 for b in buffers.values() if b['cell'] == cell):>12d}"
                                      for _, buffers, _ in traced))


if __name__ == "__main__":
    main()
