"""Flat netlist reader and chain trace, kept apart from the layout tool's so that the scan views can be checked."""

import os
import re
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEFS = [KIT / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [KIT / "fakeram_256x64.lef"]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?: \S+)?)\s*=\s*(\S+(?: \S+)?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def directions(lefs=LEFS):
    """Output pins of every cell the LEF files describe"""
    outputs = {}
    for lef in lefs:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        body = text[text.index(";") + 1:]
        self.inputs = []
        self.outputs = []
        for kind, high, low, name in PORT.findall(body):
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).extend(bits)

        # Assigns join two names into one net
        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self.alias[plain(left)] = plain(right)

        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        outputs = directions()
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "assign"):
                continue
            name = plain(name)
            self.cells[name] = cell
            pins = {}
            for pin, net in PIN.findall(connections):
                if not net:
                    continue
                net = self.net(net)
                pins[pin] = net
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = pins
        self.port_of_net = {}
        for port in self.outputs:
            self.port_of_net.setdefault(self.net(port), []).append(port)

    def net(self, name):
        name = plain(name)
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    def kind(self, name):
        cell = self.cells[name]
        if cell.startswith("SDFH"):
            return "flop"
        if re.match(r"(INV|CKINV)", cell):
            return "inverter"
        if re.match(r"(BUF|HB)", cell):
            return "buffer"
        return "other"

    def output_net(self, name):
        for pin, net in self.pins[name].items():
            if self.driver.get(net) == (name, pin):
                return net
        return None

    def stops(self, net, inversions=0):
        """SI pins and scan outputs reached from a net through buffers and inverters"""
        found = []
        for port in self.port_of_net.get(net, []):
            if port.startswith("test_scan_out"):
                found.append(("port", port, inversions))
        for name, pin in self.loads.get(net, []):
            kind = self.kind(name)
            if kind == "flop" and pin == "SI":
                found.append(("flop", name, inversions))
            elif kind in ("inverter", "buffer"):
                after = self.output_net(name)
                if after is not None:
                    found += self.stops(after, inversions + (kind == "inverter"))
        return found

    def clock_root(self, name):
        net = self.pins[name].get("CLK")
        for _ in range(100):
            if net is None:
                return None
            if net in self.inputs:
                return net
            if net not in self.driver:
                return None
            driver, _pin = self.driver[net]
            pins = self.pins[driver]
            if "CLK" in pins:
                net = pins["CLK"]
            else:
                inputs = [n for p, n in pins.items() if self.driver.get(n) != (driver, p)]
                if len(inputs) != 1:
                    return None
                net = inputs[0]
        return None

    def scan_flops(self):
        return sorted(n for n in self.cells if self.kind(n) == "flop" and not n.startswith("spare_"))

    def trace(self):
        """Chains as dicts of scan_in, scan_out, clock, total parity and cells with their in_parity; and faults"""
        chains = []
        faults = []
        seen = set()
        index = 0
        while f"test_scan_in[{index}]" in self.inputs:
            scan_in = f"test_scan_in[{index}]"
            net = self.net(scan_in)
            inversions = 0
            cells = []
            end = None
            while True:
                found = self.stops(net)
                if len(found) != 1:
                    faults.append(f"chain {index}: {len(found)} next stops after {cells[-1][0] if cells else scan_in}")
                    break
                kind, stop, passed = found[0]
                inversions += passed
                if kind == "port":
                    end = stop
                    break
                if stop in seen:
                    faults.append(f"chain {index}: {stop} reached twice")
                    break
                seen.add(stop)
                cells.append((stop, inversions % 2))
                inversions += 1
                net = self.pins[stop].get("QN")
            clocks = {self.clock_root(name) for name, _ in cells}
            chains.append({"scan_in": scan_in, "scan_out": end, "parity": inversions % 2, "cells": cells,
                           "clock": clocks.pop() if len(clocks) == 1 else ",".join(sorted(map(str, clocks)))})
            index += 1
        return chains, faults
