# TIMING OF THE ROUTED DATABASE, FOR THE ECO
# Run by make eco before and after flow/eco.tcl, each time in a session of its own: extraction
# changes the database's wires so that the detailed router, run after it in the same session,
# broke 30 of the platform's gcd nets that were routed clean. Writes eco_KMC_ECO_LABEL.spef,
# which flow/eco.tcl reads, and reports slack and slew and capacitance misses.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set label $::env(KMC_ECO_LABEL)
set spef $::env(RESULTS_DIR)/eco_$label.spef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
# ASAP7 has one set of extraction rules, so every corner reads the same file.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}
puts "ECO $label:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# The fanout count is not read here: sta::max_fanout_violation_count stopped with a
# segmentation fault on the platform's gcd design (sign-off judges fanout).
utl::report "ECO $label: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance violations"
