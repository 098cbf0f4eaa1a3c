"""Worst BIST slack from a sign-off run's own timing tables.

OpenSTA passes no clock through the BIST clock gate once mbist mode holds its enable high, so a reader of the
hand-off views leaves the BIST registers untimed; the layout flow's repair and sign-off time them. Sign-off's per-end
slack table for each mode and corner gives the worst setup and hold
from the sequencer, into the SRAM pins and into the comparators' fail bits. Exits 1 when a table or a path set is
missing.

    python3 scripts/bist_slack.py build/signoff/cbe/timing
"""
import sys
from pathlib import Path

SETS = {
    "from the sequencer": lambda end, start: start.startswith("u_mbist."),
    "into the SRAM pins": lambda end, start: "u_ram/" in end,
    "into the fail bits": lambda end, start: "fail_q" in end,
}


def main(folder):
    missing = 0
    for mode in ("mbist", "func"):
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            table = Path(folder) / mode / corner / "sta.tsv"
            if not table.is_file():
                print(f"FAIL {table}: missing")
                missing += 1
                continue
            rows = [line.rstrip("\n").split("\t") for line in table.open() if line.startswith("slack\t")]
            for name, member in SETS.items():
                ends = [row for row in rows if row[2] == check and member(row[5], row[6])]
                if not ends:
                    print(f"FAIL {mode} {corner} {check} {name}: no path")
                    missing += 1
                    continue
                worst = min(ends, key=lambda row: float(row[4]))
                print(f"{mode} {corner} {check} {name}: {float(worst[4]) * 1000:+.1f} ps over {len(ends)} ends, "
                      f"{worst[6]} to {worst[5]}")
    return 1 if missing else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: bist_slack.py SIGNOFF_TIMING_FOLDER")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
