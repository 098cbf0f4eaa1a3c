"""The frame of a layout against a released one: SRAM places, the supply grid and the abstract.

Sign-off's frozen check compares ports, pins, pin order, outline and the top layers. This holds the rest of the frame
that chip integration relies on: every SRAM at the same place and orientation, the same special wiring of both
supplies on every layer, and a byte-identical LEF abstract.
"""

import re
import sys
from pathlib import Path

MACRO = "fakeram_256x64"
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def macros(text):
    places = {}
    for line in section(text, "COMPONENTS").splitlines():
        match = COMPONENT.match(line)
        if match and match.group(2) == MACRO:
            name, _, status, x, y, orient = match.groups()
            places[name] = (status, int(x), int(y), orient)
    if not places:
        raise ValueError(f"no {MACRO} in COMPONENTS")
    return places


def main(new_def, old_def, new_lef, old_lef):
    failures = 0

    def report(passed, text):
        nonlocal failures
        failures += not passed
        print(("PASS " if passed else "FAIL ") + text)

    try:
        new_text = Path(new_def).read_text()
        old_text = Path(old_def).read_text()
        new_places = macros(new_text)
        old_places = macros(old_text)
        new_grid = section(new_text, "SPECIALNETS")
        old_grid = section(old_text, "SPECIALNETS")
        new_abstract = Path(new_lef).read_bytes()
        old_abstract = Path(old_lef).read_bytes()
    except (OSError, ValueError) as error:
        print(f"FAIL frame: {error}")
        return 1

    # SRAMS
    for name in sorted(set(new_places) | set(old_places)):
        new, old = new_places.get(name), old_places.get(name)
        report(new == old, f"sram {name}: {new} against {old}")

    # SUPPLY GRID
    new_lines, old_lines = new_grid.splitlines(), old_grid.splitlines()
    differing = sum(a != b for a, b in zip(new_lines, old_lines)) + abs(len(new_lines) - len(old_lines))
    report(differing == 0, f"special wiring: {len(new_lines)} lines against {len(old_lines)}, {differing} differ")

    # ABSTRACT
    report(new_abstract == old_abstract,
           f"abstract: {len(new_abstract)} bytes against {len(old_abstract)}, "
           + ("identical" if new_abstract == old_abstract else "different"))

    print(f"frame: {len(new_places)} SRAMs, {failures} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print("usage: compare_frame.py NEW.def OLD.def NEW.lef OLD.lef")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
