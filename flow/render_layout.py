# ==============================================================================
# render_layout.py  Placed layout picture for the documents
# ==============================================================================

# Run with klayout -zz -rd def_file=... -rd lef_files="..." -rd image=...
# -rd macros="NAME:WIDTHxHEIGHT ..." (sizes in um, as the LEF gives them).
import os
import sys

# KLayout leaves the script's own folder off the module path.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture

view = layout_picture.load_view(def_file, lef_files)
layout_picture.draw_bodies(view, def_file, layout_picture.parse_sizes(macros), "MACRO")

# Placed cells (their M1) grey, macros dark blue, keep-outs hatched red and
# pins orange
styles = [
    ("M1",            0xb8b8b8, 0),
    ("MACRO",         0x1f3b73, 0),
    ("PLACEMENT_BLK", 0xd03030, 5),
    ("M4.PIN",        0xe08000, 0),
    ("M5.PIN",        0xe08000, 0),
]
layout_picture.show_layers(view, styles, cell_layers=("M1",))

view.set_config("ghost-cells-visible", "false")
layout_picture.save_picture(view, image, 900, 760)
