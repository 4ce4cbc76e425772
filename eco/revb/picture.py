# Picture of the revision B layout with the cells that the ECO added:
#   klayout -zz -r eco/revb/picture.py -rd input=REVB.gds -rd start=START.def -rd output=PNG
# A cell counts as added when its instance name is not in the COMPONENTS
# section of the start DEF (release 1.0.1's final.def). Added cells are drawn
# as 14 um squares, since most are under 10 um wide.

import re
import sys

import pya

source = pya.Layout()
source.read(input)
top = source.top_cell()

start_names = set()
in_components = False
with open(start) as def_file:
    for line in def_file:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+", line)
            if match:
                start_names.add(match.group(1).replace("\\", ""))
if not start_names:
    sys.exit("picture: no COMPONENTS read from " + start)

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
order = ["die", "cell", "macro", "pad", "added", "label"]
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(order, 1)}
text = pya.TextGenerator.default_generator()
half = int(7.0 / source.dbu)

canvas.shapes(layers["die"]).insert(top.bbox())
added = 0
named = 0
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_") or "fill" in name.lower() or name.startswith("sealring"):
        continue
    box = inst.bbox()
    if name.startswith("RM_IHPSG13"):
        canvas.shapes(layers["macro"]).insert(box)
    elif name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Corner") or name.startswith("bondpad"):
        canvas.shapes(layers["pad"]).insert(box)
    elif name.startswith("sg13g2_"):
        instance = inst.property(1)
        if instance is None:
            continue
        named += 1
        instance = str(instance).replace("\\", "")
        if instance in start_names:
            canvas.shapes(layers["cell"]).insert(box)
        else:
            added += 1
            center = box.center()
            canvas.shapes(layers["added"]).insert(
                pya.Box(center.x - half, center.y - half, center.x + half, center.y + half))
if named == 0:
    sys.exit("picture: the GDS carries no instance names")
print(f"picture: {added} added cells of {named} named cells")

for inst in top.each_inst():
    if not inst.cell.name.startswith("RM_IHPSG13"):
        continue
    parts = str(inst.property(1) or "").split("/")
    label = text.text(parts[-2] if len(parts) > 1 else inst.cell.name, picture.dbu, 55.0)
    center = inst.bbox().center()
    label.move(center.x - label.bbox().center().x, center.y - label.bbox().center().y)
    canvas.shapes(layers["label"]).insert(label)

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = {
    "die": ("#ffffff", "#9e9e9e", 1, 1),
    "cell": ("#b7c7dd", "#b7c7dd", 0, 1),
    "macro": ("#f3e3b0", "#8a5a00", 0, 2),
    "pad": ("#bdbdbd", "#757575", 0, 1),
    "added": ("#d62728", "#8b0000", 0, 1),
    "label": ("#3e2700", "#3e2700", 0, 1),
}
for kind in order:
    fill, frame, dither, width = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order.index(kind) + 1}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(output, 640, 624)
