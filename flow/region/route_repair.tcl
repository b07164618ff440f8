# ==============================================================================
# route_repair.tcl  Region timing repair on global-route parasitics
# ==============================================================================

# The stock incremental reroute after repair ran for over 30 minutes once
# hold buffers had moved most cells (region-9). The design is routed again
# from scratch in a session of its own instead (route_again.tcl), because a
# second global route in one session counts the first one's usage too.
estimate_parasitics -global_routing
repair_design_helper

# Hold repair can reach its buffer limit where a miss is not mendable, and
# the design is routed with what it has then.
if {[catch {repair_timing_helper -max_buffer_percent 60} message]} {
  utl::warn FLW 70 "timing repair stopped: $message"
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
