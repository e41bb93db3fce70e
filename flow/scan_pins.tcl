# SCAN PINS UNDER THEIR COLUMNS
# Sourced at the end of macro placement. The stitch gives chain k the k-th of the columns that
# hold equal shares of the flops, west to east (flow/scan_stitch.tcl), so the pins of chain k
# stand on the south edge below the middle of the k-th equal share of the free core area.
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

# The control pins stand at the west end of the edge, so each pair keeps at least one pitch
# from the pins west of it.
set pitch 1.0
set west_limit $core_x0
foreach bterm [$block getBTerms] {
  if {[regexp {^(scan_in|scan_out)\[} [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box yMin] != [[$block getDieArea] yMin]} continue
  set west_limit [expr {max($west_limit, [$box xMax] / double($dbu))}]
}
set die_y0 [expr {[[$block getDieArea] yMin] / double($dbu)}]
set last $west_limit
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in_x [expr {max([lindex $centres $chain] - $pitch / 2, $last + $pitch)}]
  set scan_out_x [expr {$scan_in_x + $pitch}]
  if {$scan_out_x > $core_x1} {
    utl::error FLW 941 "Scan pins: chain $chain would stand past the core's east edge"
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $scan_in_x $die_y0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $scan_out_x $die_y0] -force_to_die_boundary
  utl::report [format "Scan pins: chain %d at %.2f and %.2f um" $chain $scan_in_x $scan_out_x]
  set last $scan_out_x
}
