# Metal1 to Metal5 fill in a fine grid: klayout -zz -r flow/fill_metal.py -rd input= -rd output=

import pya

EDGE_SEAL = (39, 0)
TRANS = (26, 0)
METALS = [8, 10, 30, 50, 67]
DRAWN, PIN, FILL, NO_FILL = 0, 2, 22, 23
# The kit's own metal fill keeps 1.5 to 2 um between squares, which left
# 800 um windows over the routed logic at 17 to 25% against the 25% of
# MFil.h. Squares of 1.0 um at a 1.44 um pitch are the smallest that the
# extra filler rules allow (MxFil.a1, width at least 1.0 um, and MxFil.b,
# space at least 0.42 um). The deck asks 0.42 um to drawn metal (MFil.c).
SPACE_UM = 0.42
SQUARE_UM = 1.0
PITCH_UM = 1.44

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def flat(layer, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))


inside = flat(*EDGE_SEAL).merged().holes()
if inside.is_empty():
    raise RuntimeError("fill_metal: the layout has no seal ring (39/0)")
devices = flat(*TRANS).sized(int(1.0 / dbu))

square = int(SQUARE_UM / dbu)
pitch = int(PITCH_UM / dbu)
space = int(SPACE_UM / dbu)
origin = inside.bbox().p1

for metal in METALS:
    blocked = flat(metal, DRAWN) + flat(metal, PIN) + flat(metal, NO_FILL)
    free = inside - blocked.sized(space, space, 4) - devices
    cell = layout.create_cell(f"metal{metal}_fill_square")
    cell.shapes(layout.layer(metal, FILL)).insert(pya.Box(0, 0, square, square))
    top.fill_region(free, cell.cell_index(), pya.Box(0, 0, square, square), pya.Vector(pitch, 0), pya.Vector(0, pitch),
                    origin, None, pya.Vector(0, 0), None)
    added = flat(metal, FILL)
    print(f"fill_metal: {metal}/{FILL} {added.area() * dbu * dbu / 1e6:.3f} mm2 of fill")

layout.write(output)
