# ==============================================================================
# cts_post.tcl  Register file taps, tree balance and repair
# ==============================================================================

global sram_clocks
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Register file taps
# ------------------------------------------------------------------------------

# Each register file pair's write clock and read clock get a buffer of their
# own, fed from the root of the register tree (the builder's PORT_regs net). The early clock covers
# the files' 50 ps hold without delay cells on some 700 pins, and it is safe
# because no file pin ends a port path.
set tap_buffer [[ord::get_db] findMaster $::env(CTS_BALANCE_BUFFER)]
set taps [dict create]
foreach entry $sram_clocks {
  lassign $entry inst pin port
  regexp {g_buffer\\?\[(\d+)\\?\]} [$inst getName] -> buffer
  dict lappend taps [list $port $buffer $pin] $inst
}

dict for {key insts} $taps {
  lassign $key port buffer pin
  set root_net [$block findNet ${port}_regs]
  if {$root_net eq "NULL"} {
    utl::error FLW 31 "no register tree root for $port"
  }

  set name sram_${pin}_tap_$buffer
  set tap [odb::dbInst_create $block $tap_buffer $name]
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $root_net
  [$tap findITerm Y] connect $tap_net
  set x 0
  set y 0
  foreach inst $insts {
    set box [[$inst findITerm $pin] getBBox]
    [$inst findITerm $pin] connect $tap_net
    incr x [$box xMin]
    incr y [$box yMin]
  }
  $tap setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
  $tap setPlacementStatus PLACED
  utl::info FLW 32 "$name: [llength $insts] $pin pins on [$root_net getName]"
}

# ------------------------------------------------------------------------------
# Far leaf buffers
# ------------------------------------------------------------------------------

# The tree builder left two leaf buffers of the register file's slot gates
# about 60 um from their 14 registers, next to the gate, and their routed
# leaf wires gave 77.7 ps of clock slew against 60 ps (xp-19). Such a buffer
# is moved halfway toward its registers before legalization.
source $::env(PROJECT_ROOT)/flow/crosspoint/clock_leaves.tcl
place_leaf_moves [far_leaf_moves $block 40.0]

# ------------------------------------------------------------------------------
# One insertion delay
# ------------------------------------------------------------------------------

# The three write-clock trees are padded at their roots toward the mean
# arrival at the registers of clk, so that a pair's row clock pins see the
# same routed latency as clk.
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set balance_buffer $::env(CTS_BALANCE_BUFFER)
set clocks {clk clk_outer clk_west clk_east}

set target 0
foreach clock $clocks {
  set mean($clock) [mean_clock_arrival $clock slow]
  set target [expr {max($target, $mean($clock))}]
  utl::info FLW 33 "$clock mean insertion before balance [format %.1f $mean($clock)] ps"
}

# The write-clock trees lost about 10 ps from placement estimate to routing,
# and the tree of clk 19 ps (run xp-16), so they are padded 9 ps short of it.
set target [expr {$target - 9.0}]

foreach clock $clocks {
  set port [$block findBTerm $clock]
  set pin_x [[$port getBBox] xMin]
  set pin_y [[$port getBBox] yMin]
  set core [$block getCoreArea]
  set x [ord::dbu_to_microns [expr {min(max($pin_x, [$core xMin] + 1000), [$core xMax] - 1000)}]]
  set y [ord::dbu_to_microns [expr {min(max($pin_y, [$core yMin] + 1000), [$core yMax] - 1000)}]]
  # A buffer is added only while the shortfall exceeds half of the last
  # buffer's delay, so that the tree ends nearer the target than one step.
  set added 0
  set step 0.0
  while {$target - $mean($clock) > max(8.0, $step / 2) && $added < 24} {
    insert_buffer -net [[$port getNet] getName] -buffer_cell $balance_buffer \
      -location [list $x $y] -buffer_name ${clock}_balance_$added
    incr added
    estimate_parasitics -placement
    set before $mean($clock)
    set mean($clock) [mean_clock_arrival $clock slow]
    set step [expr {$mean($clock) - $before}]
  }
  utl::info FLW 34 "$clock mean insertion [format %.1f $mean($clock)] ps after $added balance buffers"
}

# ------------------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CROSSPOINT_SDC)
estimate_parasitics -placement

repair_design_helper
if {$::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

source $::env(PROJECT_ROOT)/flow/crosspoint/pair_hold.tcl

# Every scan link is a hold path, so the repair may add more buffers than
# the stock limit of a fifth of the instances.
repair_timing_helper -max_buffer_percent 40

# With hold delay cells alone the repair stalls at -30 ps on device inputs
# into the write-data registers, which BUFx2 then repairs.
if {$::env(HOLD_DELAY_CELLS) ne ""} {
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing_helper -max_buffer_percent 40
}
unset_clock_uncertainty -hold $pair_stage_pins

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
foreach clock $clocks {
  utl::info FLW 35 "$clock mean insertion [format %.1f [mean_clock_arrival $clock slow]] ps slow,\
    [format %.1f [mean_clock_arrival $clock fast]] ps fast"
}
report_worst_slack -max
report_worst_slack -min
report_tns
