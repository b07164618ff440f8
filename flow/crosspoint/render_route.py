# ==============================================================================
# render_route.py  Routed crosspoint picture for the documents
# ==============================================================================

# Run with klayout -zz -rd def_file=... -rd lef_files="..." -rd image=...
import os
import sys

# KLayout leaves the script's own folder off the module path.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import layout_picture

view = layout_picture.load_view(def_file, lef_files)
layout_picture.show_layers(view, layout_picture.ROUTE_STYLES)
layout_picture.save_picture(view, image, 760, 650)
