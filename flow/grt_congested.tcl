# The stock global-route stage stops on its incremental reroute after power recovery whenever
# overflow remains, even with -allow_congestion in GLOBAL_ROUTE_ARGS (GRT-0116). This stage
# routes with the overflow allowed, so that a first pass can go on to detailed routing, and it
# leaves hold repair on global routes out (runs/route_r.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source flow/grt_pre.tcl

# ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations $::env(KMC_GRT_ITERATIONS) -congestion_report_iter_step 5 -verbose \
  -allow_congestion

# TIMING ON GLOBAL ROUTES
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# RESULTS
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
