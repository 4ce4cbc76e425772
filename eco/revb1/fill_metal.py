# Metal1 to Metal5 fill of B1, in place of the release's:
#   klayout -zz -r eco/revb1/fill_metal.py -rd input= -rd output=
# The release's squares of 0.6 um at a 1.0 um pitch pass the kit's main deck
# but break its extra filler rules on every square (MxFil.a1, width at
# least 1.0 um, and MxFil.b, space at least 0.42 um), 60 million markers on
# the B1 stream. B1 may change only metal, so its fill is drawn again with
# 1.0 um squares at a 1.44 um pitch; the layers below Metal1 stay as they are.

import pya

EDGE_SEAL = (39, 0)
TRANS = (26, 0)
METALS = [8, 10, 30, 50, 67]
DRAWN, PIN, FILL, NO_FILL = 0, 2, 22, 23
SPACE_UM = 0.42
SQUARE_UM = 1.0
PITCH_UM = 1.44

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def flat(layer, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))


# The release's fill squares go first, with their cells
old_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.endswith("_fill_square")]
for instance in list(top.each_inst()):
    if instance.cell_index in old_cells:
        instance.delete()
for index in old_cells:
    layout.delete_cell(index)
for metal in METALS:
    top.shapes(layout.layer(metal, FILL)).clear()
    left = flat(metal, FILL)
    if not left.is_empty():
        raise RuntimeError(f"fill_metal: {left.count()} fill shapes on {metal}/{FILL} outside the fill cells")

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
    cell = layout.create_cell(f"metal{metal}_fill_b1")
    cell.shapes(layout.layer(metal, FILL)).insert(pya.Box(0, 0, square, square))
    top.fill_region(free, cell.cell_index(), pya.Box(0, 0, square, square), pya.Vector(pitch, 0), pya.Vector(0, pitch),
                    origin, None, pya.Vector(0, 0), None)
    added = flat(metal, FILL)
    print(f"fill_metal: {metal}/{FILL} {added.area() * dbu * dbu / 1e6:.3f} mm2 of fill")

layout.write(output)
