#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]
SUM_TOLERANCE_W = 1e-12

# The analyzer sums each row in single precision, so a large row's total may stray by a few units of its last place
SINGLE_PRECISION_ROUNDING = 2.0 ** -22

SRAM = re.compile(r"^fakeram_")
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
TIE = re.compile(r"^TIE")

# Output pins of the kit's cells and of the SRAM macro, since the netlist carries no directions
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PORTS = ("clk", "reg_clk")

# NAME CLASSES
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clk_root$|clk_tap_)")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap|clone)[0-9]+$")
PORT_BUFFER = re.compile(r"^(input|output)[0-9]+$|^scan_out_buffer_[0-9]+$")
FILL_OR_TAP = re.compile(r"^(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)")


class BudgetError(Exception):
    pass


def unit_of(name):
    if "." in name:
        head = name.split(".", 1)[0]
        return "lanes" if head.startswith("gen_lane[") else head
    if CLOCK_BUFFER.match(name):
        return "clock buffers"
    if name.startswith("rebuffer"):
        return "rebuffer"
    if name.startswith("hold"):
        return "hold"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if name.startswith("load_slew"):
        return "load_slew"
    if name.startswith("spare_"):
        return "spares"
    if FILL_OR_TAP.match(name):
        return "fill and taps"
    if re.fullmatch(r"_[0-9]+_", name):
        return "top"
    return re.sub(r"[0-9_]+$", "", name)


def group_of(name, cell):
    if SRAM.match(cell):
        return "SRAMs"
    if PHYSICAL.match(cell):
        return "fill and taps"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flops"
    if CLOCK_BUFFER.match(name):
        return "clock buffers"
    if re.fullmatch(r"hold[0-9]+", name):
        return "hold buffers"
    if REPAIR_BUFFER.match(name):
        return "repair buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    return "other logic"


# POWER TABLE
def read_table(path):
    if not Path(path).is_file():
        raise BudgetError(f"{path}: no such file")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise BudgetError(f"{path}:1: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise BudgetError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BudgetError(f"{path}:{number}: a power field is not a number: {line.strip()}")
            if not name or not cell or not all(math.isfinite(value) for value in values):
                raise BudgetError(f"{path}:{number}: unparsed row: {line.strip()}")
            internal, switching, leakage, total = values

            # Liberty's internal energy may be slightly negative on a quiet cell, the other parts never
            if switching < 0.0 or leakage < 0.0:
                raise BudgetError(f"{path}:{number}: negative switching or leakage power: {line.strip()}")
            if abs(internal + switching + leakage - total) > max(SUM_TOLERANCE_W, SINGLE_PRECISION_ROUNDING * total):
                raise BudgetError(f"{path}:{number}: {name} total {total:.6e} W is not internal + switching + "
                                  f"leakage {internal + switching + leakage:.6e} W")
            if name in rows:
                raise BudgetError(f"{path}:{number}: {name} is listed twice")
            rows[name] = (cell, values)
    if not rows:
        raise BudgetError(f"{path}: no instance")
    return rows


# NETLIST
class Netlist:
    def __init__(self, path):
        if not Path(path).is_file():
            raise BudgetError(f"{path}: no such file")
        text = open(path).read()
        module = re.search(r"^\s*module\s+\w+\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
        if not module:
            raise BudgetError(f"{path}: no module")
        body = module.group(2)
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        statement = re.compile(r"\s*(.*?);", re.S)
        position = 0
        while True:
            match = statement.match(body, position)
            if not match or not match.group(1):
                break
            position = match.end()
            self.parse_statement(path, match.group(1).strip())
        if body[position:].strip():
            raise BudgetError(f"{path}: unparsed text: {body[position:position + 80].strip()}")
        if not self.cells:
            raise BudgetError(f"{path}: no instance")

    def parse_statement(self, path, text):
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", text, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            ports = self.inputs if kind == "input" else self.outputs if kind == "output" else None
            if ports is None:
                return
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if high is None:
                    ports.add(name)
                else:
                    bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                    ports.update(f"{name}[{bit}]" for bit in bits)
            return
        assign = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", text)
        if assign:
            self.alias[assign.group(1)] = assign.group(2)
            return
        instance = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", text, re.S)
        if not instance:
            raise BudgetError(f"{path}: unparsed statement: {text[:80]}")
        cell, name, connections = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
        self.cells[name] = cell
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
            if nets.startswith("{"):
                members = [net.strip().lstrip("\\") for net in nets[1:-1].split(",")]
                width = len(members)
                members = [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(members)]
            else:
                members = [(pin, nets.strip().lstrip("\\"))] if nets.strip() else []
            for bit, net in members:
                pins[bit] = net
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise BudgetError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, bit)
                else:
                    self.loads[net].append((name, bit))
        if not pins:
            raise BudgetError(f"{path}: {name} has no connection")
        self.pins[name] = pins

    def source(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def trace_clock(self, flop):
        net = self.pins[flop].get("CLK")
        if net is None:
            raise BudgetError(f"flop {flop} ({self.cells[flop]}) has no CLK pin")
        gates = []
        seen = set()
        while True:
            net = self.source(net)
            if net in seen:
                raise BudgetError(f"clock of {flop} loops at net {net}")
            seen.add(net)
            if net in self.inputs:
                if net not in CLOCK_PORTS:
                    raise BudgetError(f"clock of {flop} comes from port {net}, not a clock port")
                return net, gates
            if net not in self.driver:
                raise BudgetError(f"clock of {flop} cannot be traced: net {net} has no driver")
            instance, pin = self.driver[net]
            cell = self.cells[instance]
            if CLOCK_GATE.match(cell):
                gates.append(instance)
                net = self.pins[instance]["CLK"]
            elif TIE.match(cell):
                return "tied", gates
            elif PASS_THROUGH.match(cell) and "A" in self.pins[instance]:
                net = self.pins[instance]["A"]
            else:
                raise BudgetError(f"clock of {flop} cannot be traced: net {net} is driven by {instance} ({cell})")

    def hold_terminals(self, buffer):
        terminals = set()
        pending = [buffer]
        seen = set()
        while pending:
            instance = pending.pop()
            if instance in seen:
                continue
            seen.add(instance)
            output = [net for pin, net in self.pins[instance].items() if pin in OUTPUT_PINS]
            if len(output) != 1:
                raise BudgetError(f"hold buffer {instance} has {len(output)} outputs")
            net = output[0]
            loads = self.loads.get(net, [])
            if net in self.outputs:
                terminals.add("output port")
            elif not loads:
                raise BudgetError(f"hold buffer {instance} drives nothing on net {net}")
            for load, pin in loads:
                cell = self.cells[load]
                if re.fullmatch(r"hold[0-9]+", load):
                    pending.append(load)
                elif SRAM.match(cell):
                    terminals.add("SRAM pin")
                elif FLOP.match(cell) and pin == "SI":
                    terminals.add("scan-in")
                else:
                    terminals.add("other data")
        return terminals


# SUMS
def empty():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}


def add(entry, values):
    entry["cells"] += 1
    for part, value in zip(PARTS, values):
        entry[part] += value


def budget(rows, netlist):
    result = {"totals": empty(), "units": defaultdict(empty), "groups": defaultdict(empty),
              "srams": {}, "flops": defaultdict(empty)}
    for name, (cell, values) in sorted(rows.items()):
        add(result["totals"], values)
        add(result["units"][unit_of(name)], values)
        group = group_of(name, cell)
        add(result["groups"][group], values)
        if group == "SRAMs":
            result["srams"][name] = empty()
            add(result["srams"][name], values)
        if group == "flops":
            add(result["flops"][unit_of(name)], values)

    if netlist is None:
        return result

    missing = [name for name in netlist.cells if name not in rows]
    if missing:
        raise BudgetError(f"{len(missing)} netlist instances are not in the power table, first {missing[0]}")
    unplaced = [name for name, (cell, _) in rows.items() if name not in netlist.cells and not PHYSICAL.match(cell)]
    if unplaced:
        raise BudgetError(f"{len(unplaced)} power table instances are not in the netlist, first {unplaced[0]}")
    differ = [name for name, cell in netlist.cells.items() if rows[name][0] != cell]
    if differ:
        name = differ[0]
        raise BudgetError(f"{len(differ)} instances differ in cell, first {name}: "
                          f"{netlist.cells[name]} in the netlist, {rows[name][0]} in the table")

    clocking = defaultdict(lambda: defaultdict(empty))
    for name, cell in sorted(netlist.cells.items()):
        if not FLOP.match(cell):
            continue
        root, gates = netlist.trace_clock(name)
        kind = "tied" if root == "tied" else f"{root} {'gated' if gates else 'free-running'}"
        add(clocking[unit_of(name)][kind], rows[name][1])
    result["clocking"] = clocking

    holds = defaultdict(empty)
    for name in sorted(netlist.cells):
        if not re.fullmatch(r"hold[0-9]+", name):
            continue
        terminals = netlist.hold_terminals(name)
        kind = " and ".join(sorted(terminals))
        add(holds[kind], rows[name][1])
    result["holds"] = holds
    return result


# OUTPUT
def milliwatts(entry):
    return "".join(f"{entry[part] * 1e3:11.3f}" for part in PARTS)


def print_table(title, entries, order=None):
    print(f"{title:42s}{'cells':>8s}{'internal':>11s}{'switching':>11s}{'leakage':>11s}{'total':>11s}")
    keys = order if order is not None else sorted(entries, key=lambda key: -entries[key]["total"])
    for key in keys:
        print(f"  {key:40s}{entries[key]['cells']:8d}{milliwatts(entries[key])}")
    print()


def print_budget(result, table):
    print(f"POWER BUDGET in mW from {table}")
    print()
    print_table("totals", {"all instances": result["totals"]})
    print_table("by unit", result["units"])
    print_table("by group", result["groups"])
    print_table("SRAMs", result["srams"], sorted(result["srams"]))
    print_table("flops by unit", result["flops"])
    if "clocking" not in result:
        return
    rows = {}
    for unit in sorted(result["clocking"]):
        for kind in sorted(result["clocking"][unit]):
            rows[f"{unit}, {kind}"] = result["clocking"][unit][kind]
    sums = defaultdict(empty)
    for unit in result["clocking"].values():
        for kind, entry in unit.items():
            for key in entry:
                sums[f"all, {kind}"][key] += entry[key]
    rows.update(sorted(sums.items()))
    print_table("flops by unit and clock", rows, list(rows))
    print_table("hold buffers by load", result["holds"])


def main():
    parser = argparse.ArgumentParser(description="Power budget from sign-off's power table, in mW.")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", help="the layout's final Verilog netlist, for clock and hold tracing")
    parser.add_argument("--json", help="write the budget to this file as well")
    arguments = parser.parse_args()
    try:
        rows = read_table(arguments.table)
        netlist = Netlist(arguments.netlist) if arguments.netlist else None
        result = budget(rows, netlist)
    except BudgetError as error:
        print(f"power_budget: {error}", file=sys.stderr)
        return 1
    print_budget(result, arguments.table)
    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump(result, output, indent=1, sort_keys=True)
            output.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
