# The GDS view, read back by KLayout: one top cell named after the design, the outline of the abstract, and every
# component of the final DEF placed in it, vias aside. Prints PASS or FAIL and exits 1 on a failure.
import re
import sys

import klayout.db as db

gds, lef, final_def, design = sys.argv[1:5]

with open(lef) as file:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", file.read(), re.M)
with open(final_def) as file:
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;", file.read(), re.M)

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell(design) if layout.has_cell(design) else None
failed = 0


def verdict(ok, item, detail):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    failed += not ok


verdict(tops == [design], "gds_top", f"top cells {tops}")
if top is not None and size:
    box = top.dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    verdict(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.right - width) < 1e-3
            and abs(box.top - height) < 1e-3, "gds_outline", f"{box} against the abstract's {width} x {height}")
    # Vias stand in the GDS as cells of their own
    placed = sum(1 for inst in top.each_inst() if not layout.cell(inst.cell_index).name.startswith("VIA"))
    expected = int(components.group(1)) if components else -1
    verdict(placed == expected, "gds_instances", f"{placed} instances against {expected} components of the DEF")
else:
    verdict(False, "gds_outline", "no top cell or no SIZE in the abstract")
sys.exit(1 if failed else 0)
