# ==============================================================================
# views.tcl  Crosspoint abstract and Liberty, one corner a run
# ==============================================================================

# One corner per OpenROAD run: with several loaded, every view gets the slow
# clock-to-output. The SDC is read with TIMING_VIEW set, so no driving cell
# is counted into the arcs. The routed database gives the hand-off views; the
# clock tree database, with placement parasitics, gives early views from
# which the top can start before the partition is routed.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
if {$::env(VIEW_SOURCE) eq "tree"} {
  read_db $::env(RESULTS_DIR)/4_cts.odb
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(CROSSPOINT_SDC)
if {$::env(VIEW_SOURCE) eq "tree"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

file mkdir $::env(VIEWS_DIR)

# The view gives each clock pin's earliest and latest register (its clock
# tree paths), not the mean, to which the top balances its own registers.
# The mean is written beside the view: the arrival midway between early and
# late at every register's clock pin, clock gates and register files left
# out, as check-clocks counts it.
worst_slack -max
worst_slack -min
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {[string match ICG* $master] || [string match fakeregfile* $master]} continue
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} continue
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [sta::time_sta_ui [expr {([$early arrival] + [$late arrival]) / 2}]]
  }
}
foreach clock {clk clk_outer clk_west clk_east} {
  if {![dict exists $arrivals $clock]} {
    utl::error FLW 60 "no clock arrival at the registers of $clock"
  }
}
set stream [open [file join $::env(VIEWS_DIR) crosspoint_$corner.insertion] w]
puts $stream "# Mean clock arrival at the crosspoint's registers, ps, by clock pin ($corner corner)"
dict for {clock times} $arrivals {
  puts $stream [format "%s %.1f %d" $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}
close $stream

write_timing_model -library_name crosspoint_$corner [file join $::env(VIEWS_DIR) crosspoint_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) crosspoint.lef]
}
