# ==============================================================================
# floorplan.mk  Region floorplan settings
# ==============================================================================

export DIE_AREA             = $(REGION_DIE_AREA)
export CORE_AREA            = $(REGION_CORE_AREA)
export FOOTPRINT_TCL        = $(PROJECT_ROOT)/flow/region/floorplan.tcl
export PDN_TCL              = $(PROJECT_ROOT)/flow/region/pdn.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 0.5
export MACRO_ROWS_HALO_Y    = 0.54
export MAX_ROUTING_LAYER    = M7
export HOLD_SLACK_MARGIN    = 10
export SETUP_SLACK_MARGIN   = 0
