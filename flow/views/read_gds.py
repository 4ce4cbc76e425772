# GDS view read back in KLayout: klayout -b -rd input=GDS -rd die_def=DEF -r read_gds.py
# pylint: disable=undefined-variable

import re
import sys

import klayout.db as db

# Kit layer numbers: EdgeSeal drawing, and the metals whose fill is datatype 22
EDGE_SEAL = (39, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL = 22


def fail(reason):
    print(f"FAIL gds: {reason}")
    sys.exit(1)


def has_shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index is not None and not cell.begin_shapes_rec(index).at_end()


with open(die_def) as handle:
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", handle.read(), re.M)
if not match:
    fail(f"no DIEAREA in {die_def}")
die = db.Box(*(int(value) for value in match.groups()))

layout = db.Layout()
layout.read(input)
tops = layout.top_cells()
if [cell.name for cell in tops] != ["satipo_chip"]:
    fail(f"top cells {[cell.name for cell in tops]}, not satipo_chip alone")
top = tops[0]

# The DEF's 1000 units a micron are the stream's nanometres.
if abs(layout.dbu - 0.001) > 1e-9:
    fail(f"database unit {layout.dbu} um")
if top.bbox() != die:
    fail(f"extent {top.dbbox()} against the die {die.to_dtype(layout.dbu)}")
seal = [cell.name for cell in layout.each_cell() if cell.name.startswith("sealring")]
if not seal or not has_shapes(layout, top, *EDGE_SEAL):
    fail("no seal ring")
unfilled = [name for name, layer in METALS.items() if not has_shapes(layout, top, layer, FILL)]
if unfilled:
    fail(f"no fill on {', '.join(unfilled)}")
print(f"gds: PASS satipo_chip, {top.dbbox()} um, seal ring {seal[0]}, fill on {len(METALS)} metals, {layout.cells()} cells")
