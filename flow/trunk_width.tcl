# CLOCK TRUNK WIDTH
# Sourced by flow/eco.tcl. Trunk nets routed at twice the minimum width on M6 and M7 break the
# deck's M6.W.3 and M7.W.3 at their wire ends (63 and 7 markers in the windows that sign-off's
# drc ran on q3p's GDS). Each takes kmc_clock_trunk_w3, the rule that flow/clock_ndr.tcl now
# makes, and is listed in ::eco_trunk_nets, so that the ECO routes it again.
set block [ord::get_db_block]
create_ndr -name kmc_clock_trunk_w3 -width {M1:M5 *1 M6:M7 *3} -spacing {M1:M3 *1 M4:M7 *2}
set wide_rule [$block findNonDefaultRule kmc_clock_trunk_w3]
set ::eco_trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || $rule eq ""} continue
  if {[$rule getName] ni {kmc_clock_trunk kmc_clock_trunk_m6}} continue
  $net setNonDefaultRule $wide_rule
  lappend ::eco_trunk_nets $net
}
if {[llength $::eco_trunk_nets] == 0} {
  utl::error FLW 972 "Trunk width: no net carries a trunk rule"
}
utl::report "Trunk width: [llength $::eco_trunk_nets] trunk nets take kmc_clock_trunk_w3"
