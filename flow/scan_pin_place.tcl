# Places the scan pins at the given x (um), scan_in[0], scan_out[0], scan_in[1] and so on,
# keeping their order and one pitch from the pins west of them.
proc ::scan_pins_place {xs} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_y0 [expr {[$die yMin] / double($dbu)}]
  set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
  set pitch 1.0
  set last [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  foreach bterm [$block getBTerms] {
    if {[regexp {^(scan_in|scan_out)\[} [$bterm getName]]} continue
    set box [$bterm getBBox]
    if {[$box yMin] != [$die yMin]} continue
    set last [expr {max($last, [$box xMax] / double($dbu))}]
  }
  set chain 0
  foreach {in_x out_x} $xs {
    set in_x [expr {max($in_x, $last + $pitch)}]
    set out_x [expr {max($out_x, $in_x + $pitch)}]
    if {$out_x > $core_x1} {
      utl::error FLW 941 "Scan pins: chain $chain would stand past the core's east edge"
    }
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $in_x $die_y0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $out_x $die_y0] -force_to_die_boundary
    utl::report [format "Scan pins: chain %d at %.2f and %.2f um" $chain $in_x $out_x]
    set last $out_x
    incr chain
  }
}
