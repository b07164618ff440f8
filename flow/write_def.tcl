# ==============================================================================
# write_def.tcl  DEF copy of a database for pictures
# ==============================================================================

read_db $::env(DEF_DATABASE)
write_def $::env(DEF_FILE)
