# ==============================================================================
# final.mk  Region final report and GDS settings
# ==============================================================================

export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/region/final_rc.tcl

# ------------------------------------------------------------------------------
# Stream out
# ------------------------------------------------------------------------------

# The routed crosspoint's GDS is merged once it exists. Before that the
# partitions stay empty cells in the region's GDS.
ifneq ($(CROSSPOINT_GDS),)
export ADDITIONAL_GDS  = $(CROSSPOINT_GDS)
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = fake.*|crosspoint
endif
