# ==============================================================================
# config.mk  ORFS settings for the crosspoint partition
# ==============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = crosspoint
export DESIGN_NICKNAME = crosspoint

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

export VERILOG_FILES   = $(CROSSPOINT_SOURCES)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/crosspoint.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Synthesis maps at the slow corner, and every later stage repairs slow and
# fast together. The register file has one view, shared by both.
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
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

include $(PROJECT_ROOT)/flow/crosspoint/floorplan.mk
include $(PROJECT_ROOT)/flow/crosspoint/place.mk
