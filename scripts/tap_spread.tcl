# ==============================================================================
# tap_spread.tcl  Mean clock arrival of the top's clk registers by tap
# ==============================================================================

# Usage, one corner a session:
#   TAP_CORNER=slow TAP_LIBERTY="LIB..." TAP_DATABASE=6_final.odb \
#   TAP_SPEF=6_final.spef TAP_SDC=constraints/region.sdc \
#   openroad -no_init -no_splash -exit scripts/tap_spread.tcl
# Each of the top's clk registers is counted under the tap whose name its
# leaf buffer carries (clk_tap_GROUP). The arrival at a clock pin is the mean
# of its early and late arrival, as check-clocks counts it. A register whose
# leaf buffer names no tap fails the report.
foreach name {TAP_CORNER TAP_LIBERTY TAP_DATABASE TAP_SPEF TAP_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(TAP_CORNER)
define_corners $corner
foreach library $::env(TAP_LIBERTY) {
  read_liberty -corner $corner $library
}
read_db $::env(TAP_DATABASE)
set ::clock_tree_built 1
set ::env(REGION_MODE) func
read_sdc $::env(TAP_SDC)
read_spef $::env(TAP_SPEF)
worst_slack -max

set arrivals [dict create]
set untapped {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match crosspoint* $master] || [string match ICG* $master]} continue
  if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] < 0} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set driver_name [get_full_name [get_cells -of_objects $driver]]
  if {![regexp {clk_tap_([a-z]+_[a-z]+)} $driver_name -> group]} {
    lappend untapped [get_full_name $pin]
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    lappend untapped [get_full_name $pin]
    continue
  }
  dict lappend arrivals $group [sta::time_sta_ui [expr {([$early arrival] + [$late arrival]) / 2}]]
}

puts [format "%-14s %8s %10s %10s %10s" tap registers "mean (ps)" "min (ps)" "max (ps)"]
set all {}
foreach group [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $group]
  lappend all {*}$times
  puts [format "%-14s %8d %10.1f %10.1f %10.1f" $group [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
puts [format "%-14s %8d %10.1f" all [llength $all] [expr {[tcl::mathop::+ {*}$all] / max(1, [llength $all])}]]
if {[llength $untapped]} {
  puts "FAIL [llength $untapped] clk registers have no tap, first [lindex $untapped 0]"
  exit 1
}
