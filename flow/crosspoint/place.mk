# ==============================================================================
# place.mk  Crosspoint placement settings
# ==============================================================================

export PLACE_DENSITY          = 0.58
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
