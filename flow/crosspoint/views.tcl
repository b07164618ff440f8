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
write_timing_model -library_name crosspoint_$corner [file join $::env(VIEWS_DIR) crosspoint_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) crosspoint.lef]
}
