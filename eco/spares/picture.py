# Picture of a stepping's layout with its spare cells, free ones in green
# and those in use in red, or in blue where their use starts with mark:
#   klayout -zz -r eco/spares/picture.py -rd input=GDS -rd spares=spare_map.csv -rd output=PNG [-rd mark=B2]
# Spares are drawn as 14 um squares, since most are under 10 um wide.

import csv
import sys

import pya

if "mark" not in globals():
    mark = ""

source = pya.Layout()
source.read(input)
top = source.top_cell()

use = {}
with open(spares) as handle:
    for row in csv.DictReader(line for line in handle if not line.startswith("#")):
        use[row["instance"]] = row["use"]
if not use:
    sys.exit("picture: no spares read from " + spares)

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
order = ["die", "cell", "macro", "pad", "free", "used", "marked", "label"]
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(order, 1)}
text = pya.TextGenerator.default_generator()
half = int(7.0 / source.dbu)

canvas.shapes(layers["die"]).insert(top.bbox())
counts = {"free": 0, "used": 0, "marked": 0}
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
        if instance in use:
            kind = "free" if use[instance] == "free" else "used"
            if mark and use[instance].startswith(mark + " "):
                kind = "marked"
            counts[kind] += 1
            center = box.center()
            canvas.shapes(layers[kind]).insert(
                pya.Box(center.x - half, center.y - half, center.x + half, center.y + half))
        else:
            canvas.shapes(layers["cell"]).insert(box)
if named == 0:
    sys.exit("picture: the GDS carries no instance names")
if sum(counts.values()) != len(use):
    sys.exit(f"picture: {sum(counts.values())} spares in the GDS, {len(use)} in the map")
if mark and counts["marked"] == 0:
    sys.exit(f"picture: no spare in use by {mark}")
print(f"picture: {counts['free']} free and {counts['used'] + counts['marked']} used spares of {named} named cells"
      + (f", {counts['marked']} of them by {mark}" if mark else ""))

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
    "free": ("#2ca02c", "#1b5e20", 0, 1),
    "used": ("#d62728", "#8b0000", 0, 1),
    "marked": ("#1f5fd6", "#0d2f8b", 0, 1),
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
