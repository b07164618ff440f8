# ==============================================================================
# cts.mk  Region clock tree settings
# ==============================================================================

export REGION_SDC             = $(PROJECT_ROOT)/constraints/region.sdc
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/region/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/region/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_BALANCE_BUFFER     = BUFx4_ASAP7_75t_L

# Wires of the upper tree levels are buffered every 60 um. Unbuffered, a long
# branch left a south station's registers 165 ps after the mean arrival at
# the fast corner and 54 ps at the slow one, which the balance at the slow
# corner cannot see, and hold repair ran out of buffers there (region-10).
export CTS_BUF_DISTANCE       = 60
export HOLD_SLACK_MARGIN      = 5

# ------------------------------------------------------------------------------
# Partition timing
# ------------------------------------------------------------------------------

# From the tree on, the crosspoint is timed with its insertion delay inside,
# taken from its views or, for the placed abstract, assumed at the figures of
# its first clock tree.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGION_PARTITION_VIEWS)/crosspoint_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGION_PARTITION_VIEWS)/crosspoint_fast.lib
