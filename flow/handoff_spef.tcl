# ==============================================================================
# handoff_spef.tcl  Extracted parasitics of a final database
# ==============================================================================

# The platform has one set of extraction rules, so the file of every corner
# holds the same parasitics under that corner's name.
read_db $::env(RESULTS_DIR)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

file mkdir $::env(HANDOFF_DIR)
foreach corner {slow fast typical} {
  write_spef [file join $::env(HANDOFF_DIR) $::env(HANDOFF_NAME)_$corner.spef]
}
