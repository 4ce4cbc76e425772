# TopMetal2 slits: klayout -zz -r flow/slits.py -rd input= -rd output=
# The kit's extra rules want a slit in TopMetal2 wider than 30 um (Slt.c.TM2).
# The supply pad straps of the power grid are 43 and 55 um wide, so each
# strap gets rows of slits (134/24) along its length: 4 um wide, at most
# 18 um long with 2 um of metal between them, 1 um inside the metal and
# 1 um clear of TopVia2 (Slt.a, b, f, h4). Once a
# plate has slits, the main deck wants them to cover 6% of every plate
# wider than 35 um (Slt.i), so rows are added until each plate has 8%.

import sys

import pya

TM2, TOP_VIA2, SLIT = (134, 0), (133, 0), (134, 24)
# The rule leaves out metal under the bond pad marks and recognition shapes.
EXEMPT = [(41, 0), (99, 0)]
HALF_WIDTH_UM = 15.0
SLIT_UM = 4.0
PLATE_UM = 35.0
# every drawn feature on the 5 nm grid
GRID = 5
DENSITY = 0.08
LONGEST_UM = 18.0
BRIDGE_UM = 2.0
CLEAR_UM = 1.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def flat(layer):
    return pya.Region(top.begin_shapes_rec(layout.layer(*layer))).merged()


def wide(metal):
    return metal.sized(-um(3.0)).sized(-um(12.0)).sized(um(HALF_WIDTH_UM))


exempt = pya.Region()
for layer in EXEMPT:
    exempt += flat(layer)
metal = flat(TM2) - exempt
vias = flat(TOP_VIA2).sized(um(CLEAR_UM + 0.05))
inside = metal.sized(-um(CLEAR_UM))
found = wide(metal)
print(f"slits: {found.count()} TopMetal2 regions wider than {2 * HALF_WIDTH_UM:g} um")

def on_grid(value):
    return value - value % GRID


def slit_rows(region, rows):
    placed = pya.Region()
    box = region.bbox()
    along_x = box.width() >= box.height()
    for row in range(rows):
        # rows split the strap's width evenly
        if along_x:
            middle = on_grid(box.bottom + (row + 1) * box.height() // (rows + 1))
            line = pya.Region(pya.Box(box.left, middle - um(SLIT_UM / 2), box.right, middle + um(SLIT_UM / 2)))
        else:
            middle = on_grid(box.left + (row + 1) * box.width() // (rows + 1))
            line = pya.Region(pya.Box(middle - um(SLIT_UM / 2), box.bottom, middle + um(SLIT_UM / 2), box.top))
        # only the stretches where the full slit width is clear are kept
        line = (line & inside) - vias
        line = line.sized(-(um(SLIT_UM / 2) - GRID)).sized(um(SLIT_UM / 2) - GRID)
        for piece in line.each():
            piece_box = piece.bbox()
            start = piece_box.left if along_x else piece_box.bottom
            end = piece_box.right if along_x else piece_box.top
            while end - start >= um(SLIT_UM):
                stop = min(end, start + um(LONGEST_UM))
                if along_x:
                    placed.insert(pya.Box(start, piece_box.bottom, stop, piece_box.top))
                else:
                    placed.insert(pya.Box(piece_box.left, start, piece_box.right, stop))
                start = stop + um(BRIDGE_UM)
    return placed


whole = flat(TM2)
plates = whole.sized(-um(PLATE_UM / 2)).sized(um(PLATE_UM / 2))
slits = pya.Region()
for region in found.each():
    for rows in range(1, 5):
        placed = slit_rows(region, rows)
        dense = True
        for plate in plates.interacting(placed).each():
            plate_region = pya.Region(plate)
            if (placed & plate_region).area() < DENSITY * plate_region.area():
                dense = False
        if dense:
            break
    if not dense:
        sys.exit(f"slits: no {DENSITY:.0%} of slits in the plate at {region.bbox().to_dtype(dbu)}")
    print(f"slits: {rows} rows in {region.bbox().to_dtype(dbu)}")
    slits += placed

# The strap must no longer be wide anywhere once the slits are taken out.
left = wide(metal - slits)
if not left.is_empty():
    for region in left.each():
        print(f"slits: still wider than 30 um at {region.bbox().to_dtype(dbu)}")
    sys.exit(f"slits: {left.count()} regions left without enough slits")
for plate in plates.interacting(slits).each():
    plate_region = pya.Region(plate)
    share = (slits & plate_region).area() / plate_region.area()
    print(f"slits: plate {plate.bbox().to_dtype(dbu)} {100 * share:.1f}% slits")
off_grid = [slit for slit in slits.each() if any(point.x % GRID or point.y % GRID for point in slit.each_point_hull())]
if off_grid:
    sys.exit(f"slits: {len(off_grid)} slits off the {GRID} nm grid, such as {off_grid[0].bbox().to_dtype(dbu)}")
top.shapes(layout.layer(*SLIT)).insert(slits)
for slit in slits.each():
    print(f"slits: slit {slit.bbox().to_dtype(dbu)}")
print(f"slits: {slits.count()} slits in {found.count()} regions")
layout.write(output)
