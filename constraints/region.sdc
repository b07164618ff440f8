# ==============================================================================
# region.sdc  Router region constraints for every mode
# ==============================================================================

# Times in ps, capacitance in fF. The mode comes from REGION_MODE or
# SIGNOFF_MODE. The flow runs "merged", which has the func clocks with the
# scan controls left free, so placement also repairs the shift paths.
if {[info exists ::env(REGION_MODE)]} {
  set mode $::env(REGION_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode merged
}
if {$mode ni {func shift merged}} {
  error "region.sdc: unknown mode $mode"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
  set period     10000
  set bus_period 10000
} else {
  set period     1000
  set bus_period 2000
}

create_clock -name clk       -period $period     [get_ports clk]
create_clock -name clk_north -period $period     [get_ports clk_north]
create_clock -name clk_south -period $period     [get_ports clk_south]
create_clock -name clk_east  -period $period     [get_ports clk_east]
create_clock -name clk_west  -period $period     [get_ports clk_west]
create_clock -name hclk      -period $bus_period [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks {clk clk_north clk_south clk_east clk_west}]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

switch $mode {
  func {
    # Scan is off
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
  shift {
    # Chains shift, and every clock gate is open
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
  }
}

# The crosspoint ties low the outputs that NUM_VCS leaves unused (credit
# lines and VC bits of higher VCs), so its view has no arc to them. Device
# ports pass them out without a station, and they are declared constant here.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == crosspoint" u_xp_*] -filter "direction == output"] {
  if {![llength [get_timing_edges -to $pin]]} {
    # Tied low inside the partition
    set_case_analysis 0 $pin
  }
}

# Each row input of the crosspoint's view is checked against its row clock
# for a boundary link and against clk for a pair link, whose flits bypass into
# clk registers. On the region edge the pair strap is tied low, so the bypass
# is off and the checks against clk are disabled.
foreach {partition side} {u_xp_nw west u_xp_sw west u_xp_ne east u_xp_se east} {
  foreach pin [get_pins $partition/${side}_rx_* -filter "direction == input"] {
    # strap_${side}_pair tied low, no path to a clk register
    set_disable_timing -from clk -to [get_property $pin lib_pin_name] [get_cells $partition]
  }
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

# Timing views are written without a driving cell, which would be counted
# into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, outside share
# as the specification gives it.
source /opt/signoff/sdc.tcl
if {$mode eq "shift"} {
  set link_outside   7000
  set device_outside 7000
  set freq_outside   7000
  set bus_outside    7000
} else {
  set link_outside   450
  set device_outside 350
  set freq_outside   550
  set bus_outside    1000
}

set region_side [at_mean_arrival clk]
set bus_side    [at_mean_arrival hclk]

# Inputs into the top's own clk registers (returned credits, frequency
# change) count their minimum delay from the mean clk arrival. In this run
# that mean covers the top's registers alone; flat, it covers the
# partitions' registers too, and lay 8 ps earlier at the fast corner in the
# release 1.0 run, where three returned credits missed hold by 0.5 ps. The
# flow's hold repair sets REGION_INPUT_HOLD_MARGIN to the 10 ps that the
# top's registers may stand from the partitions' (the clock plan's rule),
# so that those inputs are repaired against either reference. Sign-off and
# the views read the minimum delay of 0.
if {[info exists ::env(REGION_INPUT_HOLD_MARGIN)]} {
  set top_input_min [expr {-$::env(REGION_INPUT_HOLD_MARGIN)}]
} else {
  set top_input_min 0
}

# Boundary links, flits in and credits out on the neighbor's clock
foreach {link clock} {nw_north clk_north ne_north clk_north sw_south clk_south se_south clk_south
                      nw_west clk_west sw_west clk_west ne_east clk_east se_east clk_east} {
  set neighbor_side [at_mean_arrival $clock]
  set flits_in [get_ports [list ${link}_rx_valid ${link}_rx_vc* ${link}_rx_head ${link}_rx_tail ${link}_rx_data*]]
  set_input_delay  {*}$neighbor_side -max $link_outside   $flits_in
  set_input_delay  {*}$neighbor_side -min 0               $flits_in
  set_output_delay {*}$neighbor_side -max $link_outside   [get_ports ${link}_rx_credit*]
  set_output_delay {*}$neighbor_side -min 0               [get_ports ${link}_rx_credit*]

  set flits_out [get_ports [list ${link}_tx_valid ${link}_tx_vc* ${link}_tx_head ${link}_tx_tail ${link}_tx_data*]]
  set_output_delay {*}$region_side -max $link_outside   $flits_out
  set_output_delay {*}$region_side -min 0               $flits_out
  set_input_delay  {*}$region_side -max $link_outside   [get_ports ${link}_tx_credit*]
  set_input_delay  {*}$region_side -min $top_input_min  [get_ports ${link}_tx_credit*]
}

# Device ports, all on the region clock
set device_in  [get_ports {*_device_rx_valid *_device_rx_vc* *_device_rx_head *_device_rx_tail *_device_rx_data*
                           *_device_tx_credit*}]
set device_out [get_ports {*_device_tx_valid *_device_tx_vc* *_device_tx_head *_device_tx_tail *_device_tx_data*
                           *_device_rx_credit*}]
set_input_delay  {*}$region_side -max $device_outside $device_in
set_input_delay  {*}$region_side -min 0               $device_in
set_output_delay {*}$region_side -max $device_outside $device_out
set_output_delay {*}$region_side -min 0               $device_out

# Frequency change handshake
set_input_delay  {*}$region_side -max $freq_outside   [get_ports {freq_req freq_target*}]
set_input_delay  {*}$region_side -min $top_input_min  [get_ports {freq_req freq_target*}]
set_output_delay {*}$region_side -max $freq_outside   [get_ports freq_ack]
set_output_delay {*}$region_side -min 0               [get_ports freq_ack]

# AHB-Lite
set bus_in  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set bus_out [get_ports {hreadyout hrdata* hresp}]
set_input_delay  {*}$bus_side    -max $bus_outside    $bus_in
set_input_delay  {*}$bus_side    -min 0               $bus_in
set_output_delay {*}$bus_side    -max $bus_outside    $bus_out
set_output_delay {*}$bus_side    -min 0               $bus_out

# Scan chains run on the clock of their flops. Each crosspoint has eight
# chains (five on clk, then outer, west and east), and the top six.
set scan_outside [expr {$mode eq "shift" ? 7000 : 700}]
set chain_clocks {}
foreach {outer west east} {clk_north clk_west clk  clk_north clk clk_east
                           clk_south clk_west clk  clk_south clk clk_east} {
  lappend chain_clocks clk clk clk clk clk $outer $west $east
}
lappend chain_clocks clk clk_north clk_south clk_east clk_west hclk
for {set chain 0} {$chain < 38} {incr chain} {
  set chain_side [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay  {*}$chain_side  -max $scan_outside   [get_ports scan_in\[$chain\]]
  set_input_delay  {*}$chain_side  -min 0               [get_ports scan_in\[$chain\]]
  set_output_delay {*}$chain_side  -max $scan_outside   [get_ports scan_out\[$chain\]]
  set_output_delay {*}$chain_side  -min 0               [get_ports scan_out\[$chain\]]
}

# The chains move only while shifting, so their ports are not timed against
# the 1 GHz clocks.
switch $mode {
  func {
    # Held low by the tester outside shift
    set_case_analysis 0 [get_ports scan_in*]
    # The last flop of each chain reaches scan_out through scan_en low, and
    # nothing samples the port outside shift. Setup is dropped, hold stays.
    set_false_path -setup -to [get_ports scan_out*]
  }
  merged {
    # The flow times the chains at the shift rate, ten 1 GHz periods, with
    # hold on the launching edge.
    set_multicycle_path 10 -setup -from [get_ports scan_in*]
    set_multicycle_path 9  -hold  -from [get_ports scan_in*]
    set_multicycle_path 10 -setup -to   [get_ports scan_out*]
    set_multicycle_path 9  -hold  -to   [get_ports scan_out*]
  }
}

# Scan enable and test mode change only while shifting at 100 MHz, so only
# shift times them. In the flow they carry no delay, and their trees are
# built for slew and fanout.
if {$mode eq "shift"} {
  set_input_delay  {*}$region_side -max $scan_outside   [get_ports {scan_en scan_mode}]
  set_input_delay  {*}$region_side -min 0               [get_ports {scan_en scan_mode}]
}

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# Resets are asserted asynchronously and released through a reset_sync in
# each domain. The bound keeps the release within one cycle of any clock.
set reset_ports [get_ports {rst_n north_rst_n south_rst_n east_rst_n west_rst_n hresetn}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports ;# release is synchronized, so removal is not checked

# Region straps are static while the clocks run.
set strap_ports [get_ports {region_x* region_y*}]
set_max_delay 1000 -ignore_clock_latency -from $strap_ports
set_false_path -hold -from $strap_ports ;# static, so no hold check

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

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

# Levels, toggles and handshake requests enter the first stage of a sync_bit
# or reset_sync, found by its register name.
dict for {clock pins} [data_pins_by_clock [get_cells -hierarchical *.stage*]] {
  set sources [other_clocks $clock]
  # The bound keeps each bit within one destination cycle.
  set_max_delay 1000 -ignore_clock_latency -from $sources -to $pins
  set_false_path -hold -from $sources -to $pins ;# unrelated clocks, no hold check
}

# Register values cross as held data into the handshake_sync destination.
dict for {clock pins} [data_pins_by_clock [get_cells -hierarchical *.dest_data*]] {
  set sources [other_clocks $clock]
  # The destination loads only after the request has passed two flops, so the
  # held value has a full cycle to settle.
  set_max_delay 1000 -ignore_clock_latency -from $sources -to $pins
  set_false_path -hold -from $sources -to $pins ;# unrelated clocks, no hold check
}
