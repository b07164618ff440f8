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
