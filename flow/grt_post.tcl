# HOLD ON GLOBAL ROUTES
# The same order as the stock incremental repair, which leaves the resizer's own rerouting of
# the nets that it changes to the estimate.
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
# A smaller buffer cap than the stock repair's (flow/grt_pre.tcl), since an endpoint that the
# stock repair could not mend takes buffers here without gain.
set ::env(KMC_GRT_REPAIR_BUFFER_PERCENT) 0.1
repair_timing_helper -hold

# Hold buffers crowd the SRAM pins in the 10 um channels, so the legaliser may reach as far
# as after the tree.
global_route -start_incremental
detailed_placement -max_displacement {100 40}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
source flow/global_connect.tcl

estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

source flow/clone_names.tcl
source flow/port_check.tcl
