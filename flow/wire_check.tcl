# WIRE CHECK
# Fails when any net's wire in KMC_ODB holds a broken path (flow/wire_paths.tcl). Seen to
# fail on q3p's 6_final.odb, finished without an ECO, with the two open trunk nets.
read_db $::env(KMC_ODB)
source [file join [file dirname [info script]] wire_paths.tcl]
set broken [kmc_broken_wire_nets [ord::get_db_block]]
foreach item $broken {
  lassign $item net paths
  puts "BROKEN [$net getName] [$net getSigType]: [join $paths {; }]"
}
if {[llength $broken]} {
  puts "WIRE CHECK FAILED: [llength $broken] nets with a broken path in $::env(KMC_ODB)"
  exit 1
}
puts "WIRE CHECK PASSED: no broken path in $::env(KMC_ODB)"
exit 0
