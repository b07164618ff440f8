# ==============================================================================
# render_layout.py  Placed layout picture for the documents
# ==============================================================================

# Run with klayout -zz -rd def_file=... -rd lef_files="..." -rd image=...
# -rd macros="NAME:WIDTHxHEIGHT ..." (sizes in um, as the LEF gives them).
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Macro bodies on a layer of their own, drawn from their LEF size at the
# DEF location (the lower left corner in every orientation), because the
# reader leaves abstract macros empty
import re
sizes = {}
for entry in macros.split():
    name, size = entry.split(":")
    sizes[name] = [float(value) for value in size.split("x")]
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
macro_layer = layout.layer(pya.LayerInfo(200, 0, "MACRO"))
placement = r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
for master, x, y, orientation in re.findall(placement, text):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units, float(y) / units
    top.shapes(macro_layer).insert(pya.DBox(left, bottom, left + width, bottom + height))

# Placed cells (their M1) grey, macros dark blue, keep-outs hatched red and
# pins orange
styles = {
    "M1":            (0xb8b8b8, 0),
    "MACRO":         (0x1f3b73, 0),
    "PLACEMENT_BLK": (0xd03030, 5),
    "M4.PIN":        (0xe08000, 0),
    "M5.PIN":        (0xe08000, 0),
}
view.clear_layers()
for name, (color, pattern) in styles.items():
    for index in layout.layer_indexes():
        if layout.get_info(index).name != name:
            continue
        info = layout.get_info(index)
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        if name == "M1":
            properties.lower_hier_level = 1
        view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(image, 900, 760)
