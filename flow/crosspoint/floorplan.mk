# ==============================================================================
# floorplan.mk  Crosspoint floorplan settings
# ==============================================================================

export DIE_AREA             = $(CROSSPOINT_DIE_AREA)
export CORE_AREA            = $(CROSSPOINT_CORE_AREA)
export FOOTPRINT_TCL        = $(PROJECT_ROOT)/flow/crosspoint/pins.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_ROOT)/flow/crosspoint/macros.tcl
export PDN_TCL              = $(PROJECT_ROOT)/flow/crosspoint/pdn.tcl
export POST_PDN_TCL         = $(PROJECT_ROOT)/flow/crosspoint/pdn_vias.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 0.5
export MACRO_ROWS_HALO_Y    = 0.54
export MAX_ROUTING_LAYER    = M6
export HOLD_SLACK_MARGIN    = 10

# Sign-off's extraction read setup 4 to 17 ps worse than the flow's global
# route estimate (xp-16), so repair leaves 20 ps.
export SETUP_SLACK_MARGIN   = 20

