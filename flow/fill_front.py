# Activ and GatPoly fill outside every instance: klayout -n sg13g2 -zz -r flow/fill_front.py -rd input= -rd output= -rd work=

import os
import pathlib
import subprocess

import pya

EDGE_SEAL = (39, 0)
FILL_LAYERS = [(1, 22), (5, 22)]
NO_FILL = [(1, 23), (5, 23)]
MARGIN_UM = 2.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

# No-fill mask
# The instances' own Activ and GatPoly lie inside their outlines, and 2 um
# from each is more than any fill spacing rule asks.
keep_out = pya.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_") or name == "sealring":
        continue
    keep_out.insert(inst.bbox())
keep_out.merge()
keep_out.size(int(MARGIN_UM / dbu))
keep_out.merge()

seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    raise RuntimeError("fill_front: the layout has no seal ring (39/0)")

# Small layout for the kit's macro
# It holds only the seal ring and the mask, so the kit's fill never
# flattens the cells, which took it over half an hour on the whole die.
# The ring goes in on every layer. With its outline (39/0) alone, the macro
# could not see the ring's Activ, pSD and Cont and placed fill up to 0.4 um
# from them against the 1.1 um of GFil.d.
work_dir = pathlib.Path(work)
work_dir.mkdir(parents=True, exist_ok=True)
mask_layout = pya.Layout()
mask_layout.dbu = dbu
mask_top = mask_layout.create_cell(top.name)
for inst in top.each_inst():
    if inst.cell.name != "sealring":
        continue
    for layer in layout.layer_indexes():
        ring = pya.Region(inst.cell.begin_shapes_rec(layer)).transformed(inst.cplx_trans)
        mask_top.shapes(mask_layout.layer(layout.get_info(layer))).insert(ring)
if mask_top.shapes(mask_layout.layer(*EDGE_SEAL)).is_empty():
    raise RuntimeError("fill_front: the seal ring is not a cell named sealring")
for layer in NO_FILL:
    mask_top.shapes(mask_layout.layer(*layer)).insert(keep_out)
mask_file = work_dir / "fill_mask.gds"
filled_file = work_dir / "fill_front.gds"
mask_layout.write(str(mask_file))

script = pathlib.Path(os.environ["KLAYOUT_PATH"]) / "tech" / "scripts" / "filler.py"
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", str(script),
                "-rd", f"output_file={filled_file}", "-rd", "no_metal", "-rd", "no_topmetal",
                str(mask_file)], check=True)

# Fill shapes into the design's top cell
filled = pya.Layout()
filled.read(str(filled_file))
filled_top = filled.cell(top.name)
for layer in FILL_LAYERS:
    shapes = pya.Region(filled_top.begin_shapes_rec(filled.layer(*layer)))
    top.shapes(layout.layer(*layer)).insert(shapes)
    print(f"fill_front: {shapes.count()} shapes on {layer[0]}/{layer[1]}, {shapes.area() * dbu * dbu / 1e6:.3f} mm2")

layout.write(output)
