# ==============================================================================
# handoff_gds.py  Partitions merged into the region GDS
# ==============================================================================

import sys

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
cell = layout.cell(partition)

if cell is None:
    print(f"handoff: {gds} has no {partition} cell")
    sys.exit(1)

shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())

if not shapes:
    print(f"handoff: the {partition} cell of {gds} is empty")
    sys.exit(1)
if placed != int(copies):
    print(f"handoff: {gds} places {placed} copies of {partition}, not {copies}")
    sys.exit(1)
print(f"{gds}: {placed} copies of {partition}, {shapes} shapes of its own in each")
