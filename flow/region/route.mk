# ==============================================================================
# route.mk  Region routing settings
# ==============================================================================

# Signals route up to M7, the only layer that the partitions leave open.
# Clock nets start on M4, as the platform sets them.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Timing is repaired after the tree only. After global routing, hold repair
# needed 5,905 more buffers, which raised the wire length from 162 to 415 mm
# and left 995 gcells over capacity (region-12). The stock incremental
# reroute after that repair ran for over 30 minutes (region-9).
export SKIP_INCREMENTAL_REPAIR = 1
