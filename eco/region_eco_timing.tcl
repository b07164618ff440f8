# ==============================================================================
# region_eco_timing.tcl  Extracted slack of one corner and mode
# ==============================================================================

# Run once for each corner and mode on the start and on the changed
# database, from the parasitics that region_eco_extract.tcl wrote. The
# crosspoints are read as their routed views of the same corner.
set corner $::env(ECO_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
set kit_corner [dict get {slow WC fast BC typical TC} $corner]
foreach library $::env(${kit_corner}_NLDM_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
read_liberty -corner $corner [file join $::env(CROSSPOINT_VIEWS) crosspoint_$corner.lib]
read_db $::env(ECO_TIMING_DB)
read_spef $::env(ECO_TIMING_SPEF)

set ::env(REGION_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(REGION_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------

set stream [open $::env(ECO_TIMING_REPORT) w]
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts $stream [format "%-8s %-6s setup WNS %8.1f ps  TNS %8.1f ps" $corner $::env(ECO_MODE) $setup [total_negative_slack -max]]
puts $stream [format "%-8s %-6s hold  WNS %8.1f ps  TNS %8.1f ps" $corner $::env(ECO_MODE) $hold [total_negative_slack -min]]

# ------------------------------------------------------------------------------
# Paths through the changed cells
# ------------------------------------------------------------------------------

set changed [get_cells -quiet eco_window_*]
if {[llength $changed]} {
  set through [get_pins -of_objects $changed -filter "direction == output"]
  foreach {kind option} {setup max hold min} {
    set paths [find_timing_paths -through $through -path_delay $option -group_path_count 1]
    if {![llength $paths]} {
      puts $stream [format "%-8s %-6s %-5s through the ECO's cells: no path" $corner $::env(ECO_MODE) $kind]
      continue
    }
    set path [lindex $paths 0]
    puts $stream [format "%-8s %-6s %-5s through the ECO's cells %8.1f ps  to %s" $corner $::env(ECO_MODE) $kind \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
foreach port {hrdata[8] hrdata[9]} {
  foreach {kind option} {setup max hold min} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $option]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
    puts $stream [format "%-8s %-6s %-5s to %-10s %8s" $corner $::env(ECO_MODE) $kind $port $slack]
  }
}
close $stream
puts [exec cat $::env(ECO_TIMING_REPORT)]
