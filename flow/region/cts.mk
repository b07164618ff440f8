# ==============================================================================
# cts.mk  Region clock tree settings
# ==============================================================================

export REGION_SDC             = $(PROJECT_ROOT)/constraints/region.sdc
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/region/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/region/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_BALANCE_BUFFER     = BUFx4_ASAP7_75t_L

# The clock trunks are built before the tree: BUFx12 every 60 um at most
# from each port to its center, to the partitions' clock pins, and for clk up
# each row channel or along the spine to ten taps in the bands and the spine
# halves. The tree builder adds only the leaves below each tap, and the tree
# of hclk. Branches across a partition, on M7 without a buffer, left the band
# stations 185 ps late at the fast corner (region-13).
export CTS_TRUNK_BUFFER       = BUFx12_ASAP7_75t_L
export CTS_TRUNK_STEP         = 60
export CTS_CLOCK_TAPS         = $(foreach group,north_west north_east south_west south_east west_north west_south \
                                  east_north east_south spine_west spine_east,clk_tap_$(group)) \
                                clk_north_tap_north_west clk_north_tap_north_east \
                                clk_south_tap_south_west clk_south_tap_south_east \
                                clk_east_tap_east_north clk_east_tap_east_south \
                                clk_west_tap_west_north clk_west_tap_west_south hclk
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 60 \
                                -buf_list $(CTS_BUF_LIST) -clk_nets {$(CTS_CLOCK_TAPS)}

# Hold is repaired to 10 ps. With 5 ps, the region's own run met hold by
# 1.2 ps on the partitions' views, while flat timing of the same layouts had
# device inputs into the east partitions 3.8 ps short at the fast corner
# (xp-19, region-20).
export HOLD_SLACK_MARGIN      = 10

# Repair after the tree leaves a fifth of the slew and capacitance limits
# free, for the routed wires' detours. Without it a spine station's output
# reached 46.7 fF against 46.1 fF at sign-off (region-13).
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# Hold repair has a budget of buffers, and uses the kit's hold delay cells,
# which the platform's *xp* pattern bars everywhere else. Every input port's
# first register misses hold by 20 to 45 ps at the fast corner, because its
# minimum delay counts from the mean clock arrival and the 5% derates act on
# the whole insertion delay without reconvergence credit. One HB4 covers
# that where three or four BUFx2 were needed: region-16 repaired 1,836
# endpoints with 1,844 cells, where BUFx2 ran out at 6,000 (region-15).
# The flow reads the fast view's output arcs 7% short, which adds the
# partitions' outputs: on region-18's placement 2,615 endpoints missed, and
# a budget of 2,000 stopped at -13.6 ps.
export HOLD_BUFFER_BUDGET     = 3000

# The returned credits and the frequency change inputs feed the top's own
# clk registers, and flat timing counts them from an earlier reference than
# the region's run: 8 ps at the fast corner in the release 1.0 run, where
# three credits missed hold by 0.5 ps. Hold repair gives them 10 ps more,
# the clock plan's bound between the top's and the partitions' registers.
export TOP_INPUT_HOLD_MARGIN  = 10
export HOLD_DELAY_CELLS      ?= */HB*xp67_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Partition timing
# ------------------------------------------------------------------------------

# From the tree on, the crosspoint is timed with its insertion delay inside,
# taken from its views or, for the placed abstract, assumed at the figures of
# its first clock tree.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGION_PARTITION_VIEWS)/crosspoint_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGION_PARTITION_VIEWS)/crosspoint_fast.lib
