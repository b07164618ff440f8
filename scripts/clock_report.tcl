# ==============================================================================
# clock_report.tcl  Insertion delay and skew of each crosspoint clock
# ==============================================================================

# One corner a run (CLOCK_CORNER), from a database with its SPEF, or with
# placement parasitics and clock wires on M5, as the tree was built, where no
# SPEF is given.
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(CLOCK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/crosspoint.sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Register arrivals by clock
# ------------------------------------------------------------------------------

# Rising-edge latency at each flop's clock pin, midway between the early and
# the late arrival, so the derates do not count as skew. Clock gates and
# register files are not sinks of the register tree.
set arrivals [dict create]
report_worst_slack -max
report_worst_slack -min
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
  set vertex [lindex [$pin vertices] 0]
  set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late_path  [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early_path eq "NULL" || $late_path eq "NULL"} {
    puts "no clock arrival at [get_full_name $pin]"
    continue
  }
  set early [$early_path arrival]
  set late  [$late_path arrival]
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [sta::time_sta_ui [expr {($early + $late) / 2}]]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-10s %-8s %7s %9s %9s %9s %9s" clock corner flops "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
dict for {clock times} $arrivals {
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $times] \
    $minimum $mean $maximum [expr {$maximum - $minimum}]]
}
close $report
puts [exec cat $::env(CLOCK_REPORT)]
