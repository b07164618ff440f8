# ==============================================================================
# backend.mk  Crosspoint settings from the clock tree on
# ==============================================================================

include $(PROJECT_ROOT)/flow/crosspoint/config.mk
include $(PROJECT_ROOT)/flow/crosspoint/cts.mk
include $(PROJECT_ROOT)/flow/crosspoint/route.mk
