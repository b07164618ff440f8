# ==============================================================================
# report_timing.tcl  Placed timing and size summary
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_DATABASE)] [regsub {\.odb$} [file tail $::env(REPORT_DATABASE)] .sdc]
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) $::env(REPORT_NAME).txt]
set stream [open $report w]

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  incr cells
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
}
puts $stream [format "core area       %10.1f um2 (%.3f x %.3f um)" $core_area \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $stream [format "instances       %10d" $cells]
puts $stream [format "scan flops      %10d" $scan_flops]
puts $stream [format "cell area       %10.1f um2" $cell_area]
puts $stream [format "macro area      %10.1f um2" $macro_area]
puts $stream [format "utilization     %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

foreach corner {slow fast} {
  puts $stream [format "%-5s setup WNS  %10.1f ps" $corner [worst_slack -corner $corner -max]]
  puts $stream [format "%-5s setup TNS  %10.1f ps" $corner [total_negative_slack -corner $corner -max]]
  puts $stream [format "%-5s hold WNS   %10.1f ps" $corner [worst_slack -corner $corner -min]]
}
close $stream

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 -corner slow \
  > [file join $::env(REPORTS_DIR) $::env(REPORT_NAME)_paths.txt]
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast \
  >> [file join $::env(REPORTS_DIR) $::env(REPORT_NAME)_paths.txt]
puts [exec cat $report]
