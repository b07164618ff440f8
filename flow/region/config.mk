# ==============================================================================
# config.mk  ORFS settings for the router region top
# ==============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = router_region
export DESIGN_NICKNAME = region

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The crosspoint enters as its abstract, or as its routed views once they
# exist, through the region's copy of its LEF. The register file's view only
# keeps the crosspoint's units readable.
export VERILOG_FILES   = $(REGION_SOURCES)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/region.sdc
export ADDITIONAL_LEFS = $(REGION_PARTITION_VIEWS)/crosspoint.lef
export ADDITIONAL_LIBS = $(CROSSPOINT_ABSTRACT)/crosspoint_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(CROSSPOINT_ABSTRACT)/crosspoint_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(CROSSPOINT_ABSTRACT)/crosspoint_fast.lib
export ASAP7_USE_VT      = LVT RVT SLVT

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
export SYNTH_HDL_FRONTEND     = slang

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

include $(PROJECT_ROOT)/flow/region/floorplan.mk
include $(PROJECT_ROOT)/flow/region/place.mk
