# PORT BUFFERS
# Every port with a load or a driver must meet exactly one buffer and nothing else. The clock
# port feeds the tree's root buffers.
set block [ord::get_db_block]
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set master [[[[lindex $iterms 0] getInst] getMaster] getName]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1 || ![regexp {^BUF} $master]} {
    lappend unbuffered [$bterm getName]
  }
}
if {[llength $unbuffered]} {
  utl::error FLW 950 "Ports without a buffer of their own: [join $unbuffered {, }]"
}
utl::report "Port buffers: every connected port meets one buffer"
