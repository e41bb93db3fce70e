# SCAN PINS UNDER THEIR COLUMNS
# Sourced at the end of macro placement, where the pins of chain k stand below the middle of
# the k-th equal share of the free core area. The stitch gives chain k the k-th column of
# equal flop count after global placement and moves its pins below the column's two ends
# (flow/scan_stitch.tcl), since the flops lie far denser in the middle of the core than at
# its western and eastern ends.
source flow/scan_pin_place.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# FREE HEIGHT ALONG THE CORE
# Macros with their row halo and the hard placement blockages are taken out.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box xMax] / double($dbu) + $halo_x}] \
    [expr {[$box getDY] / double($dbu) + 2 * $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {[$blockage isSoft] || ($density > 0 && $density < 100)} continue
  set box [$blockage getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
}

set step 0.5
set free {}
for {set x [expr {$core_x0 + $step / 2}]} {$x < $core_x1} {set x [expr {$x + $step}]} {
  set height $core_height
  foreach box $boxes {
    lassign $box x0 x1 dy
    if {$x >= $x0 && $x < $x1} {
      set height [expr {$height - $dy}]
    }
  }
  lappend free [list $x [expr {max(0.0, $height) * $step}]]
}
set total 0.0
foreach sample $free {
  set total [expr {$total + [lindex $sample 1]}]
}

# PLACES
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  utl::error FLW 940 "Scan pins: no scan_in ports"
}
set centres {}
set area 0.0
set chain 0
foreach sample $free {
  lassign $sample x slice
  set area [expr {$area + $slice}]
  while {$chain < $chains && $area >= ($chain + 0.5) * $total / $chains} {
    lappend centres $x
    incr chain
  }
}

set xs {}
foreach centre $centres {
  lappend xs [expr {$centre - 0.5}] [expr {$centre + 0.5}]
}
::scan_pins_place $xs
