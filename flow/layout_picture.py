# ==============================================================================
# layout_picture.py  Shared steps of the layout picture scripts
# ==============================================================================

import re

import pya

PLACEMENT = r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"

# ------------------------------------------------------------------------------
# Load
# ------------------------------------------------------------------------------

def load_view(def_file, lef_files, special_routing=True):
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files.split()
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.produce_special_routing = special_routing
    options.lefdef_config.produce_labels = False
    options.lefdef_config.produce_pin_names = False

    view = pya.LayoutView()
    view.load_layout(def_file, options, True)
    return view

# ------------------------------------------------------------------------------
# Abstract bodies
# ------------------------------------------------------------------------------

# Sizes come as "NAME:WIDTHxHEIGHT ..." in um, as the LEF gives them.
def parse_sizes(entries):
    sizes = {}
    for entry in entries.split():
        name, size = entry.split(":")
        sizes[name] = [float(value) for value in size.split("x")]
    return sizes

# The reader leaves abstract macros empty, so their bodies are drawn on a layer
# of their own from the LEF size at the DEF location (the lower left corner in
# every orientation).
def draw_bodies(view, def_file, sizes, layer_name):
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body_layer = layout.layer(pya.LayerInfo(200, 0, layer_name))
    for master, x, y, orientation in re.findall(PLACEMENT, text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(x) / units, float(y) / units
        top.shapes(body_layer).insert(pya.DBox(left, bottom, left + width, bottom + height))

# ------------------------------------------------------------------------------
# Layers and image
# ------------------------------------------------------------------------------

# Routed pictures show cell outlines grey and the signal layers from warm (M2)
# to cool. Supply straps are left out, so the wiring stays visible.
ROUTE_STYLES = [
    ("OUTLINE", 0xc8c8c8, 1),
    ("M2",      0xd9a13b, 0),
    ("M3",      0xc0504d, 0),
    ("M4",      0x4f9a5c, 0),
    ("M5",      0x3a78b5, 0),
    ("M6",      0x7a4fa3, 0),
]

# Styles are (layer name, color, dither pattern) in drawing order. Layers named
# in cell_layers show only the shapes inside cells, not the top's own.
def show_layers(view, styles, cell_layers=()):
    layout = view.cellview(0).layout()
    view.clear_layers()
    for name, color, pattern in styles:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name != name:
                continue
            properties = pya.LayerPropertiesNode()
            properties.source = "%d/%d@1" % (info.layer, info.datatype)
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = pattern
            if name in cell_layers:
                properties.lower_hier_level = 1
            view.insert_layer(view.end_layers(), properties)

def save_picture(view, image, width, height):
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(image, width, height)
