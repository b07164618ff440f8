# ==============================================================================
# connect_supplies.tcl  Supply pins of cells added by repair
# ==============================================================================

# Buffers from placement repair come without supply connections, and a
# placed database with floating supply pins fails the floorplan check.
global_connect
