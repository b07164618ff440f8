# ==============================================================================
# render_route.py  Routed region picture for the documents
# ==============================================================================

# Run with klayout -zz -rd def_file=... -rd lef_files="..." -rd image=...
# -rd partition="NAME:WIDTHxHEIGHT" (in um, as the LEF gives it).
import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Partition bodies from their LEF size at the DEF location, because the
# reader leaves abstract macros empty
name, size = partition.split(":")
width, height = [float(value) for value in size.split("x")]
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
body_layer = layout.layer(pya.LayerInfo(200, 0, "PARTITION"))
placement = r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
for master, x, y, orientation in re.findall(placement, text):
    if master != name:
        continue
    left, bottom = float(x) / units, float(y) / units
    top.shapes(body_layer).insert(pya.DBox(left, bottom, left + width, bottom + height))

# Partitions pale blue, cell outlines grey, signal layers from warm (M2) to
# cool (M7). Supply straps are left out, so the wiring stays visible.
styles = [
    ("PARTITION", 0xdde6f2, 0),
    ("OUTLINE",   0xc8c8c8, 1),
    ("M2",        0xd9a13b, 0),
    ("M3",        0xc0504d, 0),
    ("M4",        0x4f9a5c, 0),
    ("M5",        0x3a78b5, 0),
    ("M6",        0x7a4fa3, 0),
    ("M7",        0x2b2b2b, 0),
]
view.clear_layers()
for layer_name, color, pattern in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != layer_name:
            continue
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, 900, 820)
