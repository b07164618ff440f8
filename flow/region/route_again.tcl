# ==============================================================================
# route_again.tcl  Region global route after timing repair
# ==============================================================================

read_db $::env(RESULTS_DIR)/5_1_grt.odb
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
