# ==============================================================================
# route.mk  Crosspoint routing settings
# ==============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/crosspoint/route_layers.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# With the inner pair on the edge, the router cleared all but five
# violations by its 21st iteration, and from the 49th on an iteration took
# six to ten minutes without a gain (xp-15). A run that has not converged by
# the 30th is stopped there.
export DETAILED_ROUTE_END_ITERATION = 30
