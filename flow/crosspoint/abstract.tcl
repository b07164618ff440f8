# ==============================================================================
# abstract.tcl  Placed crosspoint abstract for the top
# ==============================================================================

# One corner per OpenROAD run: with several loaded, every view gets the slow
# clock-to-output. The SDC is read with TIMING_VIEW set, so no driving cell
# is counted into the arcs.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/3_place.odb

set ::env(TIMING_VIEW) 1
read_sdc $::env(PROJECT_ROOT)/constraints/crosspoint.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(ABSTRACT_DIR)
set view [file join $::env(ABSTRACT_DIR) crosspoint_$corner.lib]
write_timing_model -library_name crosspoint_$corner $view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(ABSTRACT_DIR) crosspoint.lef]
}

# Before the tree, the model's longest clock tree path is the delay of the
# unbuffered clock gates (about 400 ps), which a top with ideal clocks takes
# off every arc. It is written as zero until the partition's tree is built.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set stream [open $view]
  set lines [split [read $stream] \n]
  close $stream
  set pending 0
  set stream [open $view w]
  foreach line $lines {
    if {[string match *max_clock_tree_path* $line]} {
      set pending 2
    } elseif {$pending && [regsub {values\("[-0-9.]+"\)} $line {values("0.00000")} line]} {
      incr pending -1
    }
    puts $stream $line
  }
  close $stream
}
