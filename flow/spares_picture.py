import os
import re

import pya

platform = os.environ["PLATFORM_DIR"]
flow = os.environ["FLOW_DIR"]
image = os.environ.get("IMAGE", "runs/release_1.3.png")
definition = os.path.join(flow, "results", "6_final.def")

technology = pya.Technology.create_technology("khamsin_vtx")
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(definition, options, "khamsin_vtx")
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")

shown = ("prBoundary.boundary", "Metal5.drawing", "TopMetal1.drawing")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.name in shown
    layers.next()

# spare groups, each marked by a square of 30 um at its flop
layout = view.cellview(0).layout()
top = layout.top_cell()
text = open(definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
marker = layout.layer(1000, 0)
half = int(15 * layout.dbu ** -1)
count = 0
for name, x, y in re.findall(r"- (spare_[a-z]+_\d+_sdff) \S+.*?\( (-?\d+) (-?\d+) \)", components):
    centre_x = round(int(x) / units / layout.dbu) + half
    centre_y = round(int(y) / units / layout.dbu)
    top.shapes(marker).insert(pya.Box(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
    count += 1
if not count:
    raise SystemExit(f"no spare group in {definition}")
print(f"{count} spare groups marked")

properties = pya.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.name = "spares"
properties.fill_color = 0xe00000
properties.frame_color = 0xe00000
properties.dither_pattern = 0
properties.visible = True
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(image, 1500, 1010)
