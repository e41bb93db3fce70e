# PARASITICS BY CORNER
# The stock report reads the SPEF once, which leaves the fast corner on other parasitics.
# ASAP7 has one set of extraction rules, so both corners read the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set ::clock_report_file $::env(REPORTS_DIR)/6_clock.rpt
source flow/clock_report.tcl
