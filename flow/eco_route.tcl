# ECO ROUTE
# Run by make eco on eco_placed.odb (make eco-next: KMC_ECO_PLACED), as often as DRT-1231 stops
# it. Each pin that DRT-1231 named in an earlier attempt is listed in KMC_ECO_ACCESS_NETS, and its net's wires are removed
# before the route. Restarted within one session on q3p, after a partial pass had been written
# back, the stepped route ended its next pass with DRT-0206 (checkConnectivity) on 468 nets, so
# each attempt now starts from the database that the router has not touched.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_placed [expr {[info exists ::env(KMC_ECO_PLACED)] ? $::env(KMC_ECO_PLACED) : "eco_placed.odb"}]
load_design $eco_placed 5_route.sdc
source flow/stepped_route.tcl
source flow/wire_paths.tcl
set block [ord::get_db_block]

# NETS NAMED BY DRT-1231
set access_file $::env(KMC_ECO_ACCESS_NETS)
set access_nets {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO route: $name of $access_file is not in the database"
    }
    lappend access_nets $net
  }
  close $channel
}
foreach net $access_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO route: [llength $access_nets] nets named by DRT-1231 before, their wires removed"

# GUIDES
# The router takes its guides from the database here; a net to route with none would be left
# open.
set unguided {}
set to_route 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr to_route
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "ECO route: [llength $unguided] of $to_route nets to route have no guide, first [lindex $unguided 0]"
}
utl::report "ECO route: $to_route nets to route, each with its guides"

# ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter \
  $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set ::kmc_route_access_out $access_file
kmc_stepped_route $route_args
if {[repair_antennas]} {
  kmc_stepped_route $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

set broken [kmc_broken_wire_nets $block]
foreach item $broken {
  utl::warn FLW 901 "ECO: broken wire path after routing on [[lindex $item 0] getName]: [join [lindex $item 1] {; }]"
}
utl::report "ECO: [llength $broken] nets with a broken wire path after routing"

filler_placement $::env(FILL_CELLS)
global_connect
source flow/clone_names.tcl

# The routed database is written ahead of the port check, so that a miss there does not cost
# the route. The result's timing is read by flow/eco_timing.tcl in a session of its own.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
source flow/port_check.tcl
