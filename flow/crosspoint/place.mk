# ==============================================================================
# place.mk  Crosspoint placement settings
# ==============================================================================

export PLACE_DENSITY          = 0.58
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# Supplies of repair buffers, before detailed placement
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_ROOT)/flow/connect_supplies.tcl
