# ==============================================================================
# render_clock_tree.py  Region clk tree picture for the documents
# ==============================================================================

# Run with klayout -zz -rd dump=... -rd image=..., where the dump comes from
# flow/region/clock_tree_dump.tcl.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")

kinds = ["die", "partition", "leaf", "pad", "branch", "pins", "trunk"]
layers = {kind: layout.layer(pya.LayerInfo(index + 1, 0, kind)) for index, kind in enumerate(kinds)}
widths = {"trunk": 1.4, "pins": 1.4, "branch": 1.0, "pad": 0.6, "leaf": 0.25}
sizes = {"trunk": 3.0, "pins": 3.0, "branch": 2.4, "pad": 1.6, "leaf": 1.2}

for line in open(dump):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "die":
        x1, y1, x2, y2 = [float(value) for value in fields[1:5]]
        top.shapes(layers["die"]).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2),
                                                    pya.DPoint(x1, y2), pya.DPoint(x1, y1)], 0.8))
    elif fields[0] == "partition":
        x1, y1, x2, y2 = [float(value) for value in fields[2:6]]
        top.shapes(layers["partition"]).insert(pya.DBox(x1, y1, x2, y2))
    elif fields[0] == "buffer":
        kind = fields[1]
        x, y = float(fields[2]), float(fields[3])
        half = sizes[kind] / 2
        top.shapes(layers[kind]).insert(pya.DBox(x - half, y - half, x + half, y + half))
    elif fields[0] == "wire":
        kind = fields[1]
        x1, y1, x2, y2 = [float(value) for value in fields[2:6]]
        # Drawn as an L, first along the longer side, as the router would run it
        if abs(x2 - x1) >= abs(y2 - y1):
            corner = pya.DPoint(x2, y1)
        else:
            corner = pya.DPoint(x1, y2)
        top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x1, y1), corner, pya.DPoint(x2, y2)], widths[kind]))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

# Partitions pale blue, the trunk and the pin branches dark, the band
# branches red, balance pads orange and the leaves green
styles = {
    "die":       0x808080,
    "partition": 0xdde6f2,
    "leaf":      0x4f9a5c,
    "pad":       0xe08a1e,
    "branch":    0xc0504d,
    "pins":      0x3a78b5,
    "trunk":     0x202020,
}
view.clear_layers()
for kind in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (kinds.index(kind) + 1, index + 1)
    properties.fill_color = styles[kind]
    properties.frame_color = styles[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 900, 820)
