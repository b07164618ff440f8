# ==============================================================================
# cts.mk  Crosspoint clock tree settings
# ==============================================================================

export CROSSPOINT_SDC         = $(PROJECT_ROOT)/constraints/crosspoint.sdc
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/crosspoint/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/crosspoint/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_BALANCE_BUFFER     = BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10

# Hold repair uses the kit's hold delay cells first, which the platform's
# *xp* pattern bars everywhere else. The write-data registers into the
# register files miss hold by up to 47 ps at the fast corner, which took
# 5,664 BUFx2 (2.5 points of utilization) where one HB4 covers a miss that
# needs three or four.
export HOLD_DELAY_CELLS      ?= */HB*xp67_ASAP7_75t_R

# The top's clk and row clock branches to a pair may differ by the clock
# plan's 10 ps, which the row buffers' synchronizers see as hold in func_pair.
export PAIR_HOLD_MARGIN       = 10
