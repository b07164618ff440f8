# ==============================================================================
# backend.mk  Region settings from the clock tree on
# ==============================================================================

include $(PROJECT_ROOT)/flow/region/config.mk
include $(PROJECT_ROOT)/flow/region/cts.mk
include $(PROJECT_ROOT)/flow/region/route.mk
include $(PROJECT_ROOT)/flow/region/final.mk
