#!/usr/bin/env python3
"""Patterns and bench data of the serial scan test."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_formats import FormatError, read_chains, read_patterns, write_patterns  # noqa: E402
from scan_netlist import Netlist  # noqa: E402

TEST_PORTS = {"clk", "reg_clk", "test_mode", "test_scan_en"}
RESETS = {"rst_n", "reg_rst_n"}


def data_inputs(netlist):
    return [n for n in netlist.inputs
            if n not in TEST_PORTS | RESETS and not n.startswith("test_scan_in")]


def data_outputs(netlist):
    return [n for n in netlist.outputs if not n.startswith("test_scan_out")]


def grade_period(grades, grade):
    match = re.search(r"^\s*set\s+grade_periods\s+\{([^}]*)\}", Path(grades).read_text(), re.M)
    words = match.group(1).split() if match else []
    table = {words[i]: float(words[i + 1]) for i in range(0, len(words) - 1, 2)}
    if grade not in table:
        raise FormatError(f"grade {grade} not in {grades}")
    return table[grade]


# RANDOM PATTERNS
def random_patterns(args):
    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist)
    inputs = data_inputs(netlist)
    outputs = data_outputs(netlist)

    # A reset among the inputs, low in one pattern, makes the bench's reset assertion fire
    if args.reset_pulse is not None:
        inputs = inputs + ["rst_n"]
    draw = random.Random(args.seed)
    patterns = []
    for index in range(args.count):
        pi = "".join(draw.choice("01") for _ in data_inputs(netlist))
        if args.reset_pulse is not None:
            pi += "0" if index == args.reset_pulse else "1"
        patterns.append({
            "index": index,
            "pi": pi,
            "po": "X" * len(outputs),
            "load": {c["index"]: "".join(draw.choice("01") for _ in range(c["length"])) for c in chains},
            "unload": {},
        })
    write_patterns(args.output, inputs, outputs, patterns,
                   f"written by scripts/scan_capture.py random --seed {args.seed} --count {args.count}")


# SWAPPED CHAIN FILE
def swap_cells(args):
    chain, first, second = (int(word) for word in args.cells.split(":"))
    lines = Path(args.chains).read_text().splitlines()
    places = {}
    current = None
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
        elif words and words[0] == "cell" and current == chain and int(words[1]) in (first, second):
            places[int(words[1])] = number
    if len(places) != 2:
        raise FormatError(f"chain {chain} has no cells {first} and {second}")
    a, b = places[first], places[second]
    wa, wb = lines[a].split(), lines[b].split()
    wa[2], wb[2] = wb[2], wa[2]
    lines[a], lines[b] = " ".join(wa), " ".join(wb)
    lines.insert(0, f"# chain {chain}: cells {first} and {second} swapped from {args.chains}")
    Path(args.output).write_text("\n".join(lines) + "\n")


# BENCH DATA
def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def port_bits(names):
    """Ports as base name and width, from bit names"""
    widths = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        widths[base] = max(widths.get(base, 0), (bit + 1) if bit is not None else 0)
    return widths


def bits(text, width):
    """A $readmemb line with character i of text as bit i"""
    return "".join(reversed(text.ljust(width, "0")))


# REFERENCE NETLIST
# The kit's flop keeps its state in a table primitive, which no simulator lets a bench deposit into, and forces on
# 8,000 pins slowed the four-state run tenfold. The reference is therefore a copy of the netlist in which each
# scan flop's SI pin is a bit of a port of its own, so that one shift edge loads every state at once. Its SRAMs
# read unknown data, as the protocol has it.
def reference_netlist(path, chains, output):
    text = Path(path).read_text()
    header = re.search(r"^module\s+cbe\s*\(", text, re.M)
    if not header:
        raise FormatError(f"{path}: no module cbe")
    end = text.index(");", header.end())
    index = {}
    for chain in chains:
        for name, _, _ in chain["cells"]:
            index[name] = len(index)
    pieces = [text[:header.start()], "module cbe_reference (reference_load,", text[header.end():end + 2],
              f"\n input [{len(index) - 1}:0] reference_load;"]
    rest = text[end + 2:]
    found = 0
    position = 0
    body = []
    for match in re.finditer(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()(.*?\);)", rest, re.S | re.M):
        cell, name, connections = match.group(2), match.group(4), match.group(6)
        plain_name = name[1:] if name.startswith("\\") else name
        body.append(rest[position:match.start()])
        if cell == "fakeram_256x64":
            cell = "scan_unknown_ram"
        if plain_name in index:
            connections, count = re.subn(r"\.SI\([^()]*\)", f".SI(reference_load[{index[plain_name]}])", connections)
            found += count
        body.append(match.group(1) + cell + match.group(3) + name + match.group(5) + connections)
        position = match.end()
    body.append(rest[position:])
    if found != len(index):
        raise FormatError(f"{path}: {found} of {len(index)} SI pins of the chain cells found")
    Path(output).write_text("".join(pieces) + "".join(body))


def bench_data(args):
    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist)
    inputs, outputs, patterns = read_patterns(args.patterns, chains)
    if args.limit:
        patterns = patterns[:args.limit]
    if not patterns:
        raise FormatError(f"{args.patterns}: no pattern")
    out = Path(args.output)
    out.mkdir(parents=True, exist_ok=True)

    unknown = [n for n in inputs if n not in netlist.inputs or n in TEST_PORTS or n.startswith("test_scan_in")]
    if unknown or [n for n in outputs if n not in netlist.outputs]:
        raise FormatError(f"pattern ports not data ports of the netlist: {unknown[:4]}")
    flops = set(netlist.scan_flops())
    strangers = [name for c in chains for name, _, _ in c["cells"] if name not in flops]
    if strangers:
        raise FormatError(f"chain cells not scan flops of the netlist: {strangers[:4]}")
    srams = sorted(n for n, cell in netlist.cells.items() if cell.startswith("fakeram"))
    if not srams:
        raise FormatError("no SRAM in the netlist")

    longest = max(c["length"] for c in chains)
    offsets = []
    total = 0
    for chain in chains:
        offsets.append(total)
        total += chain["length"]
    period = grade_period(args.grades, args.grade)
    has_expected = all(all(p["unload"][c["index"]] is not None for c in chains) for p in patterns)

    # memories, one line a pattern and chain, or a pattern
    with open(out / "load.mem", "w") as file:
        for pattern in patterns:
            for chain in chains:
                file.write(bits(pattern["load"][chain["index"]], longest) + "\n")
    with open(out / "expect_value.mem", "w") as value, open(out / "expect_care.mem", "w") as care:
        for pattern in patterns:
            for chain in chains:
                text = pattern["unload"][chain["index"]] or "X" * chain["length"]
                value.write(bits(text.replace("X", "0"), longest) + "\n")
                care.write(bits("".join("0" if b == "X" else "1" for b in text), longest) + "\n")
    with open(out / "pi.mem", "w") as file:
        for pattern in patterns:
            file.write(bits(pattern["pi"] or "0", max(1, len(inputs))) + "\n")
    with open(out / "po_value.mem", "w") as value, open(out / "po_care.mem", "w") as care:
        for pattern in patterns:
            value.write(bits(pattern["po"].replace("X", "0"), len(outputs)) + "\n")
            care.write(bits("".join("0" if b == "X" else "1" for b in pattern["po"]), len(outputs)) + "\n")
    with open(out / "parity.mem", "w") as file:
        for chain in chains:
            file.write(bits("".join(str(c[1]) for c in chain["cells"]), longest) + "\n")
        for chain in chains:
            file.write(bits("".join(str(c[2]) for c in chain["cells"]), longest) + "\n")

    # generated part of the bench
    lines = []
    add = lines.append
    add(f"localparam int CHAINS = {len(chains)};")
    add(f"localparam int LONGEST = {longest};")
    add(f"localparam int CELLS = {total};")
    add(f"localparam int PATTERNS = {len(patterns)};")
    add(f"localparam int INPUTS = {max(1, len(inputs))};")
    add(f"localparam int OUTPUTS = {len(outputs)};")
    add(f"localparam bit HAS_EXPECTED = 1'b{int(has_expected)};")
    add(f"localparam real CORE_PERIOD_NS = {period / 1000.0:.6f};")
    add(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};")
    add(f"localparam int OFFSET [CHAINS] = '{{{', '.join(map(str, offsets))}}};")
    add(f"localparam bit REG_CLOCK [CHAINS] = '{{{', '.join('1' if c['clock'] == 'reg_clk' else '0' for c in chains)}}};")
    add(f"localparam string PATTERN_FILE = \"{args.patterns}\";")
    add("")

    in_widths = port_bits(netlist.inputs)
    out_widths = port_bits(netlist.outputs)
    data = [b for b in in_widths if b not in TEST_PORTS | RESETS and b != "test_scan_in"]
    for base in data:
        width = in_widths[base]
        add(f"logic {f'[{width - 1}:0] ' if width else ''}{base}_port = '0;")
    for base in sorted(RESETS):
        add(f"logic {base}_port = 1'b1;")
    for side in ("serial", "reference"):
        for base, width in out_widths.items():
            if base != "test_scan_out":
                add(f"wire {f'[{width - 1}:0] ' if width else ''}{side}_{base};")
    add("")

    for side in ("serial", "reference"):
        connections = [f".clk({side}_clk)", f".reg_clk({side}_reg_clk)", ".test_mode(1'b1)",
                       f".test_scan_en({side}_scan_en)", f".test_scan_in({side}_scan_in)",
                       f".test_scan_out({side}_scan_out)"]
        connections += [f".{base}({base}_port)" for base in data + sorted(RESETS)]
        connections += [f".{base}({side}_{base})" for base in out_widths if base != "test_scan_out"]
        if side == "reference":
            connections.append(".reference_load(reference_load)")
        add(f"{'cbe' if side == 'serial' else 'cbe_reference'} {side} (")
        add("  " + ",\n  ".join(connections))
        add(");")
        add("")

    add("task automatic apply_inputs(input logic [INPUTS-1:0] bits);")
    for index, name in enumerate(inputs):
        add(f"  {name.replace('[', '_port[', 1) if '[' in name else name + '_port'} = bits[{index}];")
    add("endtask")
    add("")
    add("task automatic rest_inputs();")
    for base in data:
        add(f"  {base}_port = '0;")
    for base in sorted(RESETS):
        add(f"  {base}_port = 1'b1;")
    add("endtask")
    add("")
    for side in ("serial", "reference"):
        add(f"wire [OUTPUTS-1:0] {side}_po;")
        for index, name in enumerate(outputs):
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            target = f"{side}_{match.group(1)}[{match.group(2)}]" if match else f"{side}_{name}"
            add(f"assign {side}_po[{index}] = {target};")
    add("")

    add("wire [CELLS-1:0] reference_state;")
    index = 0
    for chain in chains:
        for name, _, _ in chain["cells"]:
            add(f"assign reference_state[{index}] = ~reference.{escaped(name)}.QN;")
            index += 1
    add("")
    add("localparam string INPUT_NAMES = \"" + " ".join(inputs) + "\";")
    add("localparam string OUTPUT_NAMES = \"" + " ".join(outputs) + "\";")
    (out / "scan_capture.svh").write_text("\n".join(lines) + "\n")
    reference_netlist(args.netlist, chains, out / "reference_netlist.v")
    print(f"bench data: {len(chains)} chains, {total} cells, {len(patterns)} patterns, {len(inputs)} inputs,"
          f" {len(outputs)} outputs, {len(srams)} SRAMs, expected unloads {'given' if has_expected else 'none'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("random")
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--count", type=int, default=64)
    command.add_argument("--reset-pulse", type=int)
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("swap")
    command.add_argument("--chains", required=True)
    command.add_argument("--cells", required=True, help="CHAIN:POSITION:POSITION")
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("bench")
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--patterns", required=True)
    command.add_argument("--grade", required=True)
    command.add_argument("--limit", type=int, help="the first patterns only")
    command.add_argument("--grades", default=str(Path(__file__).resolve().parent.parent / "constraints/cbe_grade.sdc"))
    command.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        {"random": random_patterns, "swap": swap_cells, "bench": bench_data}[args.command](args)
    except (FormatError, OSError, ValueError) as error:
        print(f"scan_capture.py {args.command}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
