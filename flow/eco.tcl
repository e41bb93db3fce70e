# ECO ON THE ROUTED DATABASE
# Run by make eco in the eco variant, on a copy of the routed 5_route.odb. Only the cells
# that repair adds or resizes move, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# PARASITICS FROM THE ROUTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef
read_spef -corner slow $::env(RESULTS_DIR)/eco_before.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_before.spef
puts "ECO before:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
utl::report "ECO: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(KMC_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(KMC_ECO_SETUP_MARGIN) -max_passes $::env(KMC_PLACE_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(KMC_ECO_HOLD_MARGIN)

# LEGALISATION OF THE CHANGED CELLS
# Every cell that kept its name and master is locked, so that only new and resized cells
# move.
set changed {}
set ::eco_locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  } else {
    lappend changed $inst
  }
}
utl::report "ECO: [llength $changed] cells added or resized"
detailed_placement
foreach inst $::eco_locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter \
  $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
source flow/clone_names.tcl
source flow/port_check.tcl

# PARASITICS AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
read_spef -corner slow $::env(RESULTS_DIR)/eco_after.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_after.spef
puts "ECO after:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
utl::report "ECO: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
