import sys

import klayout.db as db

FILL_DATATYPE = 22
FILL_LAYERS = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4",
               67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}

path, top_name = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"FAIL {path} has no cell {top_name}")

# fill shapes
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != FILL_DATATYPE or info.layer not in FILL_LAYERS:
        continue
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        found += count
        print(f"fill {FILL_LAYERS[info.layer]} {info.layer}/{info.datatype}: {count} shapes")
if not found:
    print("fill: no metal or active fill shapes (datatype 22) in the layout")

# filler cells
fillers = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_fill_") or name.startswith("sg13g2_decap_"):
        fillers[name] = fillers.get(name, 0) + 1
for name in sorted(fillers):
    print(f"filler cell {name}: {fillers[name]}")
if not fillers:
    print("filler cell: none")
