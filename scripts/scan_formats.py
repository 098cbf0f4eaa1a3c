"""Readers of the scan hand-off files: the chain description, the pattern file and the STIL protocol."""

import re
from pathlib import Path


class FormatError(Exception):
    pass


def _lines(path):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.strip() and not line.lstrip().startswith("#"):
            yield number, line.split()


def read_chains(path):
    """Chains of a chain description, each a dict with scan_in, scan_out, clock, length and cells
    (name, in_parity, out_parity); every line that the format does not give is an error"""
    chains = []
    declared = None
    current = None
    design = None
    for number, words in _lines(path):
        where = f"{path}:{number}"
        if words[0] == "design" and len(words) == 2 and design is None:
            design = words[1]
        elif words[0] == "chains" and len(words) == 2 and declared is None:
            declared = int(words[1])
        elif words[0] == "chain" and len(words) == 10 and current is None:
            keys = words[2::2]
            if keys != ["scan_in", "scan_out", "clock", "length"]:
                raise FormatError(f"{where}: chain line out of format")
            current = {"index": int(words[1]), "scan_in": words[3], "scan_out": words[5], "clock": words[7],
                       "length": int(words[9]), "cells": []}
            if current["index"] != len(chains):
                raise FormatError(f"{where}: chain {current['index']} out of order")
        elif words[0] == "cell" and len(words) == 5 and current is not None:
            position, name, in_parity, out_parity = int(words[1]), words[2], words[3], words[4]
            if position != len(current["cells"]) or in_parity not in "01" or out_parity not in "01":
                raise FormatError(f"{where}: cell line out of format or order")
            current["cells"].append((name, int(in_parity), int(out_parity)))
        elif words[0] == "end" and len(words) == 1 and current is not None:
            chains.append(current)
            current = None
        else:
            raise FormatError(f"{where}: unexpected line '{' '.join(words)}'")
    if design != "cbe" or declared is None or current is not None or declared != len(chains):
        raise FormatError(f"{path}: design, chains count or a chain's end missing")
    return chains


def read_patterns(path, chains=None):
    """Inputs, outputs and patterns of a pattern file; each pattern has pi, po, load and unload strings"""
    inputs = outputs = None
    declared = None
    patterns = []
    current = None
    for number, words in _lines(path):
        where = f"{path}:{number}"
        key = words[0]
        if key == "design" and len(words) == 2:
            if words[1] != "cbe":
                raise FormatError(f"{where}: design {words[1]}")
        elif key == "inputs" and inputs is None:
            inputs = words[1:]
        elif key == "outputs" and outputs is None:
            outputs = words[1:]
        elif key == "chains" and len(words) == 2 and declared is None:
            declared = int(words[1])
        elif key == "pattern" and len(words) == 2 and current is None:
            current = {"index": int(words[1]), "pi": None, "po": None, "load": {}, "unload": {}}
        elif key in ("pi", "po") and len(words) == 2 and current is not None:
            current[key] = words[1]
        elif key == "pi" and len(words) == 1 and current is not None and inputs == []:
            current[key] = ""
        elif key in ("load", "unload") and len(words) == 3 and current is not None:
            current[key][int(words[1])] = words[2]
        elif key == "end" and len(words) == 1 and current is not None:
            patterns.append(current)
            current = None
        else:
            raise FormatError(f"{where}: unexpected line '{' '.join(words)[:80]}'")
    if inputs is None or outputs is None or declared is None or current is not None:
        raise FormatError(f"{path}: header or a pattern's end missing")
    for pattern in patterns:
        where = f"{path}: pattern {pattern['index']}"
        if pattern["pi"] is None or len(pattern["pi"]) != len(inputs) or set(pattern["pi"]) - set("01"):
            raise FormatError(f"{where}: pi line wrong")
        if pattern["po"] is None:
            pattern["po"] = "X" * len(outputs)
        if len(pattern["po"]) != len(outputs) or set(pattern["po"]) - set("01X"):
            raise FormatError(f"{where}: po line wrong")
        if sorted(pattern["load"]) != list(range(declared)):
            raise FormatError(f"{where}: a load line missing")
        for chain in range(declared):
            pattern["unload"].setdefault(chain, None)
            if chains is not None:
                length = chains[chain]["length"]
                load = pattern["load"][chain]
                unload = pattern["unload"][chain]
                if len(load) != length or set(load) - set("01"):
                    raise FormatError(f"{where}: load {chain} is not {length} bits of 0 and 1")
                if unload is not None and (len(unload) != length or set(unload) - set("01X")):
                    raise FormatError(f"{where}: unload {chain} is not {length} bits of 0, 1 and X")
    if chains is not None and declared != len(chains):
        raise FormatError(f"{path}: {declared} chains, the chain file has {len(chains)}")
    return inputs, outputs, patterns


def write_patterns(path, inputs, outputs, patterns, comment):
    with open(path, "w") as file:
        file.write(f"# {comment}\n")
        file.write("design cbe\n")
        file.write("inputs " + " ".join(inputs) + "\n")
        file.write("outputs " + " ".join(outputs) + "\n")
        file.write(f"chains {len(patterns[0]['load']) if patterns else 0}\n")
        for pattern in patterns:
            file.write(f"pattern {pattern['index']}\n")
            file.write(f"pi {pattern['pi']}\n")
            file.write(f"po {pattern['po']}\n")
            for chain in sorted(pattern["load"]):
                file.write(f"load {chain} {pattern['load'][chain]}\n")
            for chain in sorted(pattern["unload"]):
                if pattern["unload"][chain] is not None:
                    file.write(f"unload {chain} {pattern['unload'][chain]}\n")
            file.write("end\n")


# STIL
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\"[^\"]*\"|'[^']*'|[{};=!]|[^\s{};=!\"']+", re.S)


def _tokens(text):
    return [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]


def _blocks(tokens, start=0):
    """Nested statements: (keyword words, children) for blocks, (words, None) for statements"""
    items = []
    words = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "{":
            children, index = _blocks(tokens, index + 1)
            items.append((words, children))
            words = []
        elif token == "}":
            if words:
                items.append((words, None))
            return items, index + 1
        elif token == ";":
            items.append((words, None))
            words = []
            index += 1
            continue
        else:
            words.append(token)
        if token != "{":
            index += 1
    if words:
        items.append((words, None))
    return items, index


def _unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def _time_ps(text):
    match = re.fullmatch(r"'\s*([0-9.]+)\s*(ps|ns)\s*'", text)
    if not match:
        raise FormatError(f"time {text} not read")
    return float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)


def read_stil(path):
    """The parts of a STIL protocol that the views hold: signals, tables, chains, procedures and macros"""
    text = Path(path).read_text()
    tokens = _tokens(text)
    if tokens[:3] != ["STIL", "1.0", ";"]:
        raise FormatError(f"{path}: no 'STIL 1.0;' first")
    items, _ = _blocks(tokens, 3)
    stil = {"signals": {}, "groups": {}, "tables": {}, "chains": [], "procedures": {}, "macros": {}}
    for words, children in items:
        if children is None:
            continue
        kind = words[0]
        if kind == "Signals":
            for signal, body in children:
                stil["signals"][_unquote(signal[0])] = (signal[1], body)
        elif kind == "SignalGroups":
            for group, _body in children:
                members = group[2].strip("'")
                stil["groups"][_unquote(group[0])] = [_unquote(m.strip()) for m in members.split("+")]
        elif kind == "Timing":
            for table, body in children:
                if table[0] != "WaveformTable":
                    continue
                entry = {"period": None, "waveforms": {}}
                for statement, inner in body:
                    if statement and statement[0] == "Period" and inner is None:
                        entry["period"] = _time_ps(statement[1])
                    elif statement and statement[0] == "Waveforms":
                        for signals, shapes in inner:
                            entry["waveforms"][" ".join(signals)] = shapes
                stil["tables"][_unquote(table[1])] = entry
        elif kind == "ScanStructures":
            for chain, body in children:
                entry = {"name": _unquote(chain[1]), "cells": [], "marks": []}
                for statement, _inner in body:
                    key = statement[0]
                    if key == "ScanCells":
                        inverted = 0
                        for word in statement[1:]:
                            if word == "!":
                                inverted ^= 1
                            else:
                                entry["cells"].append((_unquote(word), inverted))
                        entry["end_parity"] = inverted
                    elif key in ("ScanLength", "ScanInversion"):
                        entry[key] = int(statement[1])
                    elif key in ("ScanIn", "ScanOut", "ScanMasterClock"):
                        entry[key] = _unquote(statement[1])
                stil["chains"].append(entry)
        elif kind == "Procedures":
            for procedure, body in children:
                stil["procedures"][_unquote(procedure[0])] = body
        elif kind == "MacroDefs":
            for macro, body in children:
                stil["macros"][_unquote(macro[0])] = body
    return stil
