"""One line for each class that scripts/path_detail.tcl printed: slack, logic stages, flavours, data delay, clocks.

    python3 scripts/path_summary.py PATH_DETAIL_LOG
Exits 1 when a class has no complete path report.
"""
import re
import sys

CELL = re.compile(r"^\s*\d*\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)")


def summarise(lines):
    launch = capture = start = None
    stages, flavours, slack, arrival = 0, {"R": 0, "L": 0, "SL": 0}, None, None
    for line in lines:
        if "data arrival time" in line and arrival is None:
            arrival = float(line.split()[0])
        match = CELL.match(line)
        if match:
            delay, time, inst, pin, master = match.groups()
            if pin == "CLK" and arrival is None and launch is None:
                launch = float(time)
            elif pin == "CLK" and arrival is not None:
                capture = float(time)
            elif launch is not None and arrival is None and start is None:
                start = float(time) - float(delay)
            if launch is not None and arrival is None and pin not in ("CLK", "D") and not re.search(r"wd_in", pin):
                stages += 1
                flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
                if flavour:
                    flavours[flavour.group(1)] += 1
        if "slack (" in line:
            slack = float(line.split()[0])
    if None in (launch, arrival, slack):
        return None
    return (slack, stages, flavours, arrival - launch, launch, capture)


def main(path):
    text = open(path).read()
    parts = re.split(r"^CLASS (\S+)\n", text, flags=re.M)[1:]
    if not parts:
        print(f"FAIL {path}: no class")
        return 1
    print(f"{'class':46s} {'slack':>7s} {'stages':>6s} {'R/L/SL':>9s} {'data':>7s} {'launch':>7s} {'capture':>8s}")
    for name, body in zip(parts[::2], parts[1::2]):
        result = summarise(body.splitlines())
        if result is None:
            print(f"FAIL {name}: no complete path")
            return 1
        slack, stages, flavours, data, launch, capture = result
        capture_text = f"{capture:8.1f}" if capture is not None else f"{'SRAM':>8s}"
        print(f"{name:46s} {slack:+7.1f} {stages:6d} {flavours['R']:>3d}/{flavours['L']}/{flavours['SL']:<3d} "
              f"{data:7.1f} {launch:7.1f} {capture_text}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
