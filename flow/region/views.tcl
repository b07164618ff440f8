# ==============================================================================
# views.tcl  Routed region abstract and Liberty, one corner a run
# ==============================================================================

# One corner per OpenROAD run, as for the crosspoint. The crosspoints are read
# as their routed views of the same corner.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
set kit_corner [dict get {slow WC fast BC typical TC} $corner]
foreach library $::env(${kit_corner}_NLDM_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
read_liberty -corner $corner [file join $::env(CROSSPOINT_VIEWS) crosspoint_$corner.lib]
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::env(TIMING_VIEW) 1
set ::env(REGION_MODE) func
set ::clock_tree_built 1
read_sdc $::env(REGION_SDC)

file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name router_region_$corner [file join $::env(VIEWS_DIR) router_region_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) router_region.lef]
}
