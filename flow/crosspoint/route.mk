# ==============================================================================
# route.mk  Crosspoint routing settings
# ==============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/crosspoint/route_layers.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
