# Antenna check cases, written from the kit's cells at run time:
#   klayout -b -r tests/cases/antenna/antenna_case.py -rd output_dir=DIR
# Each structure is an inverter input with 80 um2 of Metal3 on it, three
# times the 48 um2 that its 0.2418 um2 gate allows. antenna_bad.gds holds one
# with no diode and one whose diode joins the net only through Metal4, which
# the kit's own deck counts as protected. antenna_good.gds holds the same
# wire with the diode joined on Metal2.

import os

import pya

METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)
INPUT_PIN = (0.4675, 1.685)
DIODE_PIN = (0.505, 2.38)
WIRE_UM = 400.0

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
source = pya.Layout()
source.read(kit)


def build(name, structures):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    cells = {}
    for master in ("sg13g2_inv_1", "sg13g2_antennanp"):
        cell = layout.create_cell(master)
        cell.copy_tree(source.cell(master))
        cells[master] = cell.cell_index()

    def um(value):
        return int(round(value / layout.dbu))

    def box(layer, x, y, half_x, half_y):
        top.shapes(layout.layer(*layer)).insert(pya.Box(um(x - half_x), um(y - half_y), um(x + half_x), um(y + half_y)))

    def stack(x, y, upto):
        layers = [METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4]
        for layer in layers[:layers.index(upto) + 1]:
            half = 0.095 if layer in (VIA1, VIA2, VIA3) else 0.2
            box(layer, x, y, half, half)

    def place(master, x):
        top.insert(pya.CellInstArray(cells[master], pya.Trans(um(x), 0)))

    for index, diode in enumerate(structures):
        x = 30.0 * index
        place("sg13g2_inv_1", x)
        pin_x, pin_y = x + INPUT_PIN[0], INPUT_PIN[1]
        stack(pin_x, pin_y, METAL3)
        top.shapes(layout.layer(*METAL3)).insert(pya.Box(um(pin_x - 0.1), um(pin_y), um(pin_x + 0.1), um(pin_y + WIRE_UM)))
        if diode is None:
            continue
        place("sg13g2_antennanp", x + 5.0)
        diode_x, diode_y = x + 5.0 + DIODE_PIN[0], DIODE_PIN[1]
        if diode == "metal2":
            stack(diode_x, diode_y, METAL2)
            box(METAL2, (pin_x + diode_x) / 2, (pin_y + diode_y) / 2, (diode_x - pin_x) / 2 + 0.2, abs(diode_y - pin_y) / 2 + 0.2)
        else:
            stack(diode_x, diode_y, METAL4)
            top_y = pin_y + WIRE_UM - 0.2
            stack(pin_x, top_y, METAL4)
            box(METAL4, diode_x, (diode_y + top_y) / 2, 0.2, (top_y - diode_y) / 2 + 0.2)
            box(METAL4, (pin_x + diode_x) / 2, top_y, (diode_x - pin_x) / 2 + 0.2, 0.2)

    options = pya.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(output_dir, name + ".gds"), options)


build("antenna_bad", [None, "metal4"])
build("antenna_good", ["metal2"])
