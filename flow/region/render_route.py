# ==============================================================================
# render_route.py  Routed region picture for the documents
# ==============================================================================

# Run with klayout -zz -rd def_file=... -rd lef_files="..." -rd image=...
# -rd partition="NAME:WIDTHxHEIGHT" (in um, as the LEF gives it).
import os
import sys

# KLayout leaves the script's own folder off the module path.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import layout_picture

view = layout_picture.load_view(def_file, lef_files, special_routing=False)
layout_picture.draw_bodies(view, def_file, layout_picture.parse_sizes(partition), "PARTITION")

# Partitions pale blue under the routed layers, and the top's own M7 dark grey
styles = [("PARTITION", 0xdde6f2, 0)] + layout_picture.ROUTE_STYLES + [("M7", 0x2b2b2b, 0)]
layout_picture.show_layers(view, styles)
layout_picture.save_picture(view, image, 900, 820)
