read_db $::env(KMC_ODB)
set block [ord::get_db_block]
set limit 28.0
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL $message"
  incr failures
}

# CELLS BY THRESHOLD
# Taps, fill and decap cells carry no logic and are left out of the count, as are macros.
set counts [dict create R 0 L 0 SL 0]
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}
      || [string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
    dict incr counts $threshold
  } else {
    dict set unknown $name 1
  }
}

foreach name [dict keys $unknown] {
  fail "master $name has no ASAP7 threshold suffix"
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts "database $::env(KMC_ODB)"
puts "$total standard cells, $skipped taps, fill and decap cells left out"
if {$total == 0} {
  fail "no standard cell found"
} else {
  foreach {threshold label} {L LVT R RVT SL SLVT} {
    set count [dict get $counts $threshold]
    puts [format "%-5s %8d %6.2f%%" $label $count [expr {100.0 * $count / $total}]]
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  if {$share > $limit} {
    fail [format "SLVT share %.2f%% is over %.0f%%" $share $limit]
  }
}

if {$failures} {
  puts "SLVT CHECK FAILED: $failures"
  exit 1
}
puts "SLVT CHECK PASSED"
