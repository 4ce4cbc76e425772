# Compares every layer below Metal1 of two GDS files, fill included: a
# metal-only change must leave them exactly as they were.
# klayout -b -r eco/revb1/base_layers.py -rd before=B0.gds -rd after=B1.gds

import sys

import pya

# Metal and via layers of IHP SG13G2, any datatype
METAL = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def fail(message):
    print(f"FAIL base-layers: {message}")
    sys.exit(1)


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


before_path = globals().get("before")
after_path = globals().get("after")
if not before_path or not after_path:
    fail("give -rd before=GDS -rd after=GDS")
before, before_top = load(before_path)
after, after_top = load(after_path)
if before_top.name != after_top.name:
    fail(f"top cells {before_top.name} and {after_top.name} differ")

layers = {}
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in METAL:
            layers[(info.layer, info.datatype)] = info

store = pya.DeepShapeStore()
differing = 0
for key in sorted(layers):
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(layers[key])
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    area = difference.area() * before.dbu * before.dbu
    if count:
        differing += 1
        box = difference.bbox().to_dtype(before.dbu)
        print(f"layer {key[0]}/{key[1]}: {count} shapes differ, {area:.3f} um2, within {box}")
    else:
        print(f"layer {key[0]}/{key[1]}: same ({regions[1].count()} shapes)")

if differing:
    fail(f"{differing} of {len(layers)} layers below Metal1 differ between {before_path} and {after_path}")
print(f"PASS base-layers: {len(layers)} layers below Metal1 are the same in {before_path} and {after_path}")
