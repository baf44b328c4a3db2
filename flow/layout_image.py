# Placed layout picture
import os

import pya

lef_dir = os.path.join(platform, "lef")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
)]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_special_routing = False
config.produce_routing = False
config.produce_via_geometry = False
config.macro_resolution_mode = 1

print(f"Reading {def_file}")
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# Redraw as plain boxes on a few layers
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("place")
layers = {name: picture.layer(number, 0) for number, name in enumerate(("die", "cells", "macros", "fence", "pins"))}

outline = source.find_layer(pya.LayerInfo("OUTLINE"))
for shape in top.shapes(outline).each():
    canvas.shapes(layers["die"]).insert(shape.polygon)

for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    target = "macros" if instance.cell.name.startswith("fakeram") else "cells"
    canvas.shapes(layers[target]).insert(instance.bbox())

regions = source.find_layer(pya.LayerInfo("REGIONS"))
if regions is not None:
    for shape in top.shapes(regions).each():
        canvas.shapes(layers["fence"]).insert(shape.polygon)

for name in ("M4.PIN", "M5.PIN"):
    index = source.find_layer(pya.LayerInfo(name))
    if index is not None:
        for shape in top.shapes(index).each():
            box = shape.bbox().enlarged(300, 300)
            canvas.shapes(layers["pins"]).insert(box)

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
slot = view.create_layout(True)
view.cellview(slot).layout().assign(picture)
view.cellview(slot).set_cell_name("place")
styles = {
    "die": (0x404040, 0xffffff, 1, 1),
    "cells": (0x9aa3b5, 0x9aa3b5, 0, 1),
    "macros": (0x1f4e79, 0x1f4e79, 0, 1),
    "fence": (0xe06000, 0xe06000, 1, 3),
    "pins": (0xc00000, 0xc00000, 0, 1),
}
for name, (frame, fill, pattern, line_width) in styles.items():
    properties = pya.LayerProperties()
    properties.source = f"{list(layers).index(name)}/0@{slot + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 520)
print(f"Wrote {png_file}, {os.path.getsize(png_file)} bytes")
