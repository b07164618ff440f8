# ==============================================================================
# route.mk  Region routing settings
# ==============================================================================

# Signals route up to M7, the only layer that the partitions leave open.
# Clock nets start on M4, as the platform sets them.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Slew, capacitance and timing are repaired again on global-route
# parasitics, and the changed nets rerouted. Before the band trunks, hold
# repair there needed 5,905 more buffers, which raised the wire length from
# 162 to 415 mm and left 995 gcells over capacity (region-12). With them, the
# global route missed hold by 3.4 ps and setup by 17.2 ps on a handful of
# paths, and 18 pins of long spine nets broke the slew limit (region-16).
export SKIP_INCREMENTAL_REPAIR = 0
