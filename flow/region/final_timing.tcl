# ==============================================================================
# final_timing.tcl  Extracted timing and size of the routed region
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The stock final report reads the SPEF once, which leaves the fast corner
# with the slow corner's annotation. Each corner reads it on its own.
set spef [file join $::env(RESULTS_DIR) 6_final_timing.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
}

set report [file join $::env(REPORTS_DIR) region_final.txt]
set stream [open $report w]
puts $stream [format "cells           %10d   (without fill and taps)" $cells]
puts $stream [format "cell area       %10.1f um2" $cell_area]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

foreach corner {slow fast} {
  puts $stream [format "%-5s setup WNS  %10.1f ps" $corner [worst_slack -corner $corner -max]]
  puts $stream [format "%-5s setup TNS  %10.1f ps" $corner [total_negative_slack -corner $corner -max]]
  puts $stream [format "%-5s hold WNS   %10.1f ps" $corner [worst_slack -corner $corner -min]]
  puts $stream [format "%-5s hold TNS   %10.1f ps" $corner [total_negative_slack -corner $corner -min]]
}
close $stream

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 -corner slow \
  > [file join $::env(REPORTS_DIR) region_final_paths.txt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast \
  >> [file join $::env(REPORTS_DIR) region_final_paths.txt]
puts [exec cat $report]
