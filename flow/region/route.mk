# ==============================================================================
# route.mk  Region routing settings
# ==============================================================================

# Signals route up to M7, the only layer that the partitions leave open.
# Clock nets start on M4, as the platform sets them.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Repair after global routing is done in a hook, which routes the design
# again from scratch instead of the stock incremental reroute.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/region/route_repair.tcl
