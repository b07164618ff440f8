# ==============================================================================
# handoff_sdc.tcl  Constraints of one mode as read on the final database
# ==============================================================================

# The mode comes from the level's mode variable. Port delays that count from
# the mean clock arrival are resolved here with propagated clocks, at the
# slow corner and with the hand-off parasitics.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef [file join $::env(HANDOFF_DIR) $::env(HANDOFF_NAME)_slow.spef]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp [file join $::env(HANDOFF_DIR) $::env(HANDOFF_NAME)_$::env(HANDOFF_MODE).sdc]
