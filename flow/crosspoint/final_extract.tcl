# ==============================================================================
# final_extract.tcl  Parasitics of the routed crosspoint for the final ECO
# ==============================================================================

# Extraction rewrites the wires' encoding and drops the router's patches, so
# its database is never written. Xp-20's final database, written after an
# extraction, had lost every patch, and the GDS lacked 9 M2 shapes.
read_db $::env(RESULTS_DIR)/5_3_clock.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_hold.spef
