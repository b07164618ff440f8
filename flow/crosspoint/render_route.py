# ==============================================================================
# render_route.py  Routed crosspoint picture for the documents
# ==============================================================================

# Run with klayout -zz -rd def_file=... -rd lef_files="..." -rd image=...
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()

# Cell outlines grey, signal layers from warm (M2) to cool (M6), register
# files dark blue. Supply straps are left out, so the wiring stays visible.
styles = [
    ("OUTLINE", 0xc8c8c8, 1),
    ("M2",      0xd9a13b, 0),
    ("M3",      0xc0504d, 0),
    ("M4",      0x4f9a5c, 0),
    ("M5",      0x3a78b5, 0),
    ("M6",      0x7a4fa3, 0),
]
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
        view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, 760, 650)
