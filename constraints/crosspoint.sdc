# ==============================================================================
# crosspoint.sdc  Crosspoint partition constraints for every mode
# ==============================================================================

# Times in ps, capacitance in fF. The mode comes from CROSSPOINT_MODE or
# SIGNOFF_MODE. The flow runs "merged", which has the func clocks with the
# pair straps left free, so placement repairs the row ports for both
# placements at once.
if {[info exists ::env(CROSSPOINT_MODE)]} {
  set mode $::env(CROSSPOINT_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode merged
}
if {$mode ni {func func_pair shift merged}} {
  error "crosspoint.sdc: unknown mode $mode"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}

# In func_pair both row ports face the other crosspoint of the pair, so their
# write clocks are the region clock itself.
if {$mode eq "func_pair"} {
  create_clock -name clk -period $period [get_ports {clk clk_west clk_east}]
} else {
  create_clock -name clk      -period $period [get_ports clk]
  create_clock -name clk_west -period $period [get_ports clk_west]
  create_clock -name clk_east -period $period [get_ports clk_east]
}
create_clock -name clk_outer -period $period [get_ports clk_outer]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

switch $mode {
  func {
    # Both row ports face neighbor regions, and scan is off
    set_case_analysis 0 [get_ports {strap_west_pair strap_east_pair}]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
  func_pair {
    # Both row ports face the other crosspoint of the pair, and scan is off
    set_case_analysis 1 [get_ports {strap_west_pair strap_east_pair}]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
  shift {
    # Chains shift, and every clock gate is open
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
  }
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register file has only a typical view, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

# Timing views are written without a driving cell, because the model would
# count the driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Repair in the flow splits nets above 32 loads. A 128-load decode net broke
# the fast library's 320 ps slew limit after routing, though repair had met
# it on estimated wires.
if {$mode eq "merged"} {
  set_max_fanout 32 [current_design]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Outputs leave from a register, so 250 ps stay inside and 750 ps go to the
# top. Inputs reach their register through the write-side pointer logic or
# the bypass into the VC slots, so 550 ps stay inside and 450 ps go to the
# top (station, channel, or the other crosspoint of a pair). A returned
# credit only counts up the output's credit counter, so 400 ps stay inside
# and 600 ps go to the top: on xp-17 the partition met its 550 ps with
# 292 ps to spare, and flat timing on xp-17 and region-18 had the top's part
# 44.7 ps over a 450 ps share.
#
# A device input has no station, and the region times it from a reference
# register whose 5% derates put about 38 ps between its early and late
# clock at the slow corner. The device input therefore gets 500 ps outside,
# and may arrive 40 ps before the mean. Every output holds for 50 ps after
# the mean, because the top's capture registers stand at the pins, and a
# late tap with its derate beyond the common trunk needs 35 to 37 ps there
# (flat timing of xp-19 and region-20).
source /opt/signoff/sdc.tcl
if {$mode eq "shift"} {
  set input_outside  4500
  set device_outside 5000
  set credit_outside 6000
  set output_outside 7500
  set device_lead    0
  set output_hold    0
} else {
  set input_outside  450
  set device_outside 500
  set credit_outside 600
  set output_outside 750
  set device_lead    -40
  set output_hold    -50
}

set region_side [at_mean_arrival clk]
set outer_side  [at_mean_arrival clk_outer]
if {$mode eq "func_pair"} {
  set west_side $region_side
  set east_side $region_side
} else {
  set west_side [at_mean_arrival clk_west]
  set east_side [at_mean_arrival clk_east]
}

# Flits in on the write clock of each buffer
set outer_rx [get_ports {outer_rx_valid outer_rx_vc* outer_rx_head outer_rx_tail outer_rx_data*}]
set west_rx  [get_ports {west_rx_valid west_rx_vc* west_rx_head west_rx_tail west_rx_data*}]
set east_rx  [get_ports {east_rx_valid east_rx_vc* east_rx_head east_rx_tail east_rx_data*}]
set inner_rx  [get_ports {inner_rx_valid inner_rx_vc* inner_rx_head inner_rx_tail inner_rx_data*}]
set device_rx [get_ports {device_rx_valid device_rx_vc* device_rx_head device_rx_tail device_rx_data*}]

set_input_delay  {*}$outer_side  -max $input_outside  $outer_rx
set_input_delay  {*}$outer_side  -min 0               $outer_rx
set_input_delay  {*}$west_side   -max $input_outside  $west_rx
set_input_delay  {*}$west_side   -min 0               $west_rx
set_input_delay  {*}$east_side   -max $input_outside  $east_rx
set_input_delay  {*}$east_side   -min 0               $east_rx
set_input_delay  {*}$region_side -max $input_outside  $inner_rx
set_input_delay  {*}$region_side -min 0               $inner_rx
set_input_delay  {*}$region_side -max $device_outside $device_rx
set_input_delay  {*}$region_side -min $device_lead    $device_rx

# Credits returned on the write clock of each buffer
set_output_delay {*}$outer_side  -max $output_outside [get_ports outer_rx_credit*]
set_output_delay {*}$outer_side  -min $output_hold    [get_ports outer_rx_credit*]
set_output_delay {*}$west_side   -max $output_outside [get_ports west_rx_credit*]
set_output_delay {*}$west_side   -min $output_hold    [get_ports west_rx_credit*]
set_output_delay {*}$east_side   -max $output_outside [get_ports east_rx_credit*]
set_output_delay {*}$east_side   -min $output_hold    [get_ports east_rx_credit*]
set_output_delay {*}$region_side -max $output_outside [get_ports {inner_rx_credit* device_rx_credit*}]
set_output_delay {*}$region_side -min $output_hold    [get_ports {inner_rx_credit* device_rx_credit*}]

# Flits out and credits in on the region clock
set tx_out [get_ports {*_tx_valid *_tx_vc* *_tx_head *_tx_tail *_tx_data*}]
set_output_delay {*}$region_side -max $output_outside $tx_out
set_output_delay {*}$region_side -min $output_hold    $tx_out
set_input_delay  {*}$region_side -max $credit_outside [get_ports *_tx_credit*]
set_input_delay  {*}$region_side -min 0               [get_ports {outer_tx_credit* west_tx_credit* east_tx_credit* inner_tx_credit*}]
set_input_delay  {*}$region_side -min $device_lead    [get_ports device_tx_credit*]

# Controller commands and status
set_input_delay  {*}$region_side -max $input_outside  [get_ports {ctrl_withhold ctrl_load ctrl_window_*}]
set_input_delay  {*}$region_side -min 0               [get_ports {ctrl_withhold ctrl_load ctrl_window_*}]
set_output_delay {*}$region_side -max $output_outside [get_ports {ctrl_drained ctrl_error_*}]
set_output_delay {*}$region_side -min $output_hold    [get_ports {ctrl_drained ctrl_error_*}]

# Scan chains run on the clock of their flops: five on clk, then the outer,
# west and east write clocks.
set chain_sides [list $region_side $region_side $region_side $region_side $region_side \
                      $outer_side $west_side $east_side]
for {set chain 0} {$chain < 8} {incr chain} {
  set chain_side [lindex $chain_sides $chain]
  set_input_delay  {*}$chain_side -max $input_outside  [get_ports scan_in\[$chain\]]
  set_input_delay  {*}$chain_side -min 0               [get_ports scan_in\[$chain\]]
  set_output_delay {*}$chain_side -max $output_outside [get_ports scan_out\[$chain\]]
  set_output_delay {*}$chain_side -min 0               [get_ports scan_out\[$chain\]]
}

# Scan enable and test mode change only while shifting at 100 MHz, so only
# shift times them. In the flow they carry no delay, and their trees are
# built for slew and fanout.
if {$mode eq "shift"} {
  set_input_delay  {*}$region_side -max $input_outside  [get_ports {scan_en scan_mode}]
  set_input_delay  {*}$region_side -min 0               [get_ports {scan_en scan_mode}]
}

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# Resets are asserted asynchronously and released through a reset_sync in
# each domain. The bound keeps the release within one cycle of any clock.
set reset_ports [get_ports {rst_n outer_rst_n west_rst_n east_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports ;# release is synchronized, so removal is not checked

# Straps are static while the clocks run. The bound covers their settling
# after power-up, and pair straps under case analysis drop out of it.
set strap_ports [get_ports strap_*]
set_max_delay 1000 -ignore_clock_latency -from $strap_ports
set_false_path -hold -from $strap_ports ;# static, so no hold check

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# The flow's merged mode keeps hold timed on every crossing below. In
# func_pair the row clocks are clk itself, so a pair's pointer and head-tail
# paths are ordinary same-clock paths there, and repair must see them.

# Names of the clocks that reach a register, none for other cells
proc register_clocks {cell} {
  set clocks {}
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
  }
  return $clocks
}

# D pins of the given registers, by the clock that reaches them
proc data_pins_by_clock {cells} {
  set found [dict create]
  foreach cell $cells {
    foreach clock [register_clocks $cell] {
      dict lappend found $clock [get_pins -of_objects $cell -filter "name == D"]
    }
  }
  return $found
}

# Every clock but the given one
proc other_clocks {clock} {
  return [get_clocks [lsearch -all -inline -not -exact [lmap other [all_clocks] {get_name $other}] $clock]]
}

# Gray pointers, read counts and single-bit levels enter the first stage of a
# sync_bit, found by its register name. Only paths from another clock are
# bounded, so a pair's raw pointers in func_pair stay ordinary paths.
dict for {clock pins} [data_pins_by_clock [get_cells -hierarchical *.stage*]] {
  set sources [other_clocks $clock]
  # The bound keeps each bit's skew under one destination cycle, so a sampled
  # Gray pointer is never more than one step off.
  set_max_delay 1000 -ignore_clock_latency -from $sources -to $pins
  if {$mode ne "merged"} {
    set_false_path -hold -from $sources -to $pins ;# unrelated clocks, no hold check
  }
}

# Window values cross as held data into the handshake_sync destination.
dict for {clock pins} [data_pins_by_clock [get_cells -hierarchical *.dest_data*]] {
  set sources [other_clocks $clock]
  # The destination loads only after the request has passed two flops, so the
  # held value has a full cycle to settle.
  set_max_delay 1000 -ignore_clock_latency -from $sources -to $pins
  if {$mode ne "merged"} {
    set_false_path -hold -from $sources -to $pins ;# unrelated clocks, no hold check
  }
}

# Head and tail bits are read from the flop array beside the register files
# under the same pointers. Only bits written on another clock than clk cross.
set head_tail_cells {}
foreach cell [get_cells -hierarchical *.head_tail_array*] {
  if {"clk" ni [register_clocks $cell]} {
    lappend head_tail_cells $cell
  }
}
# A read follows the synchronized write pointer, so the bits have been
# stable for two cycles when they are read.
set_max_delay 1000 -ignore_clock_latency -from $head_tail_cells -to [get_clocks clk]
if {$mode ne "merged"} {
  set_false_path -hold -from $head_tail_cells -to [get_clocks clk] ;# unrelated clocks, no hold check
}
