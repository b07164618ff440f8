# ==============================================================================
# clock_late.tcl  One crosspoint clock made 40 ps late
# ==============================================================================

set_clock_latency -source 40 [get_clocks clk_west]
