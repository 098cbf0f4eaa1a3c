#!/usr/bin/env python3
"""Reads the scan views back and holds them to a trace of the final netlist made here, apart from the writer's."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_formats import FormatError, read_chains, read_stil  # noqa: E402
from scan_netlist import Netlist  # noqa: E402

failures = 0


def verdict(ok, what):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {what}")
    if not ok:
        failures += 1


def grade_periods(path):
    match = re.search(r"^\s*set\s+grade_periods\s+\{([^}]*)\}", Path(path).read_text(), re.M)
    if not match:
        raise FormatError(f"{path}: no grade_periods table")
    words = match.group(1).split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def first_miss(pairs):
    for index, (got, want) in enumerate(pairs):
        if got != want:
            return index, got, want
    return None


def check_chains(chains, traced, flops, label):
    verdict(len(chains) == len(traced) == 8, f"{label}: {len(chains)} chains, the netlist has {len(traced)}")
    named = {}
    for chain in chains:
        for name, _, _ in chain["cells"]:
            named[name] = named.get(name, 0) + 1
    twice = [n for n, count in named.items() if count > 1]
    missing = sorted(set(flops) - set(named))
    foreign = sorted(set(named) - set(flops))
    verdict(not twice and not missing and not foreign,
            f"{label}: every one of {len(flops)} scan flops on exactly one chain"
            + (f" ({len(missing)} missing, e.g. {missing[:2]}; {len(twice)} twice; {len(foreign)} not scan flops"
               f" {foreign[:2]})" if twice or missing or foreign else ""))
    for chain, trace in zip(chains, traced):
        index = chain["index"]
        cells = [name for name, _, _ in chain["cells"]]
        expected = [name for name, _ in trace["cells"]]
        verdict(chain["length"] == len(cells) == len(expected),
                f"{label} chain {index}: length {chain['length']}, {len(cells)} cell lines, traced {len(expected)}")
        miss = first_miss(zip(cells, expected))
        verdict(miss is None and len(cells) == len(expected),
                f"{label} chain {index}: order"
                + (f" differs at position {miss[0]}: {miss[1]}, traced {miss[2]}" if miss else ""))
        verdict(chain["scan_in"] == trace["scan_in"] and chain["scan_out"] == trace["scan_out"],
                f"{label} chain {index}: ports {chain['scan_in']} {chain['scan_out']}, traced {trace['scan_in']}"
                f" {trace['scan_out']}")
        verdict(chain["clock"] == trace["clock"], f"{label} chain {index}: clock {chain['clock']}, traced {trace['clock']}")
        in_miss = first_miss(zip([p for _, p, _ in chain["cells"]], [p for _, p in trace["cells"]]))
        out_miss = first_miss(zip([p for _, _, p in chain["cells"]],
                                  [p ^ trace["parity"] for _, p in trace["cells"]]))
        verdict(in_miss is None and out_miss is None,
                f"{label} chain {index}: in and out parities (chain {trace['parity']})"
                + (f", in_parity differs at position {in_miss[0]}" if in_miss else "")
                + (f", out_parity differs at position {out_miss[0]}" if out_miss else ""))


def check_stil(path, grade, period, chains, netlist):
    label = Path(path).name
    stil = read_stil(path)
    text = Path(path).read_text()
    verdict("// written by " in text, f"{label}: 'written by' line")

    signals = stil["signals"]
    wanted = {**{n: "In" for n in netlist.inputs}, **{n: "Out" for n in netlist.outputs}}
    kinds = {name: kind for name, (kind, _) in signals.items()}
    verdict(kinds == wanted, f"{label}: {len(signals)} signals, the netlist has {len(wanted)} ports"
            + ("" if kinds == wanted else f", differing {sorted(set(kinds.items()) ^ set(wanted.items()))[:4]}"))
    group_members = sorted(m for g in ("_clocks", "_resets", "_si", "_so", "_pi", "_po") for m in stil["groups"].get(g, []))
    controls = ["test_mode", "test_scan_en"]
    verdict(sorted(group_members + controls) == sorted(wanted),
            f"{label}: signal groups _clocks, _resets, _si, _so, _pi and _po with test_mode and test_scan_en cover"
            " every port once")

    tables = stil["tables"]
    shift = tables.get("shift", {}).get("period")
    at_speed = tables.get("at_speed", {}).get("period")
    verdict(shift == 10000.0, f"{label}: shift table period {shift} ps, protocol 10000 ps")
    verdict(at_speed is not None and abs(at_speed - period) < 1e-6,
            f"{label}: at_speed table period {at_speed} ps, grade {grade} in the grade table {period} ps")

    verdict(len(stil["chains"]) == len(chains), f"{label}: {len(stil['chains'])} ScanChain blocks")
    for entry, chain in zip(stil["chains"], chains):
        index = chain["index"]
        cells = [(name, in_parity) for name, in_parity, _ in chain["cells"]]
        inversion = chain["cells"][0][1] ^ chain["cells"][0][2] if chain["cells"] else 0
        same = (entry["cells"] == cells and entry.get("ScanLength") == chain["length"]
                and entry.get("ScanIn") == chain["scan_in"] and entry.get("ScanOut") == chain["scan_out"]
                and entry.get("ScanMasterClock") == chain["clock"]
                and entry.get("ScanInversion") == inversion == entry.get("end_parity"))
        miss = first_miss(zip(entry["cells"], cells))
        verdict(same, f"{label} chain {index}: ScanCells, '!' marks, length, ports, clock and inversion equal the"
                " chain file" + (f" (first difference at position {miss[0]}: {miss[1]}, chain file {miss[2]})"
                                 if miss else ""))

    verdict(set(stil["procedures"]) >= {"load_unload", "capture"} and "test_setup" in stil["macros"],
            f"{label}: procedures {sorted(stil['procedures'])}, macros {sorted(stil['macros'])}")
    capture = [" ".join(words) for words, _ in stil["procedures"].get("capture", [])]
    tables_used = [line for line in capture if line.startswith("W ")]
    verdict(tables_used == ['W "shift"', 'W "at_speed"', 'W "shift"'],
            f"{label}: capture runs shift, at_speed, shift tables ({', '.join(tables_used)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--stil", nargs="+", required=True, help="files named VIEW_GRADE.stil")
    parser.add_argument("--grades", default=str(Path(__file__).resolve().parent.parent / "constraints/cbe_grade.sdc"))
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        traced, faults = netlist.trace()
        verdict(not faults, f"netlist trace of {args.netlist}" + (f": {'; '.join(faults)}" if faults else ""))
        chains = read_chains(args.chains)
        text = Path(args.chains).read_text()
        verdict(re.search(r"^# written by \S+ from \S+", text, re.M) is not None,
                f"{Path(args.chains).name}: 'written by' line")
        check_chains(chains, traced, netlist.scan_flops(), Path(args.chains).name)
        periods = grade_periods(args.grades)
        seen = set()
        for path in args.stil:
            match = re.search(r"_(\d+)\.stil$", path)
            grade = match.group(1) if match else None
            if grade not in periods:
                verdict(False, f"{path}: no grade of the grade table in the name")
                continue
            seen.add(grade)
            check_stil(path, grade, periods[grade], chains, netlist)
        verdict(seen == set(periods), f"STIL files for grades {sorted(seen)}, grade table {sorted(periods)}")
    except (FormatError, OSError, ValueError, KeyError, IndexError) as error:
        verdict(False, f"read-back stopped: {error}")

    print(f"{'PASS' if failures == 0 else 'FAIL'} scan views read back: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
