# DETAILED ROUTE FROM A SNAPSHOT
# Run by make route-more on a router snapshot, stepped as flow/stepped_route.tcl says, for at
# most KMC_ROUTE_MINUTES (0 or unset: no limit), and then as the stock stage: antenna repair,
# each repair followed by a stepped route, and the check that every net is routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KMC_ROUTE_FROM) 5_1_grt.sdc
if {[info exists ::env(KMC_TRUNK_RULE_AGAIN)] && $::env(KMC_TRUNK_RULE_AGAIN)} {
  source flow/trunk_rule.tcl
}
source flow/stepped_route.tcl
source flow/drt_pre.tcl
set_propagated_clock [all_clocks]

set minutes 0
if {[info exists ::env(KMC_ROUTE_MINUTES)] && $::env(KMC_ROUTE_MINUTES) ne ""} {
  set minutes $::env(KMC_ROUTE_MINUTES)
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 1 -verbose 1]
kmc_stepped_route $route_args $minutes
# The stepped route writes no router snapshot, so its result is kept before antenna repair,
# whose own route takes another incremental pass.
orfs_write_db $::env(RESULTS_DIR)/drt_stepped.odb

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
  set passes 1
  if {[repair_antennas]} {
    kmc_stepped_route $route_args
  }
  while {[check_antennas] && $passes < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    kmc_stepped_route $route_args
    incr passes
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
