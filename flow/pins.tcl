# PIN ORDER
set edges [dict create west {} east {} south {} north {}]
set order [open $::env(KMC_PIN_ORDER)]
while {[gets $order line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line edge port
  dict lappend edges $edge $port
}
close $order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc place_row {ports layer side start pitch fixed} {
  set position $start
  foreach port $ports {
    if {$side eq "vertical"} {
      place_pin -pin_name $port -layer $layer -location [list $fixed $position] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list $position $fixed] -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# WEST: PIXEL INPUT
# The input pins stand above the level macros, beside the aligner, so that no input net
# has to cross a macro.
set level_height [expr {[[[ord::get_db] findMaster fakeram7_2048x39] getHeight] / double($dbu)}]
set level_top [expr {($core_y0 + $core_y1 + $level_height) / 2}]
set west [dict get $edges west]
set west_pitch [expr {floor(($core_y1 - $level_top - 10) / [llength $west] / 0.048) * 0.048}]
place_row $west M4 vertical [expr {$level_top + 5}] $west_pitch $die_x0

# EAST: DEPTH OUTPUT
# Centred on the middle tier, next to the demodulator.
set east [dict get $edges east]
set east_pitch 0.96
set east_start [expr {($core_y0 + $core_y1) / 2 - $east_pitch * ([llength $east] - 1) / 2}]
place_row $east M4 vertical $east_start $east_pitch $die_x1

# SOUTH: SCAN AND MEMORY TEST
# The memory-test and scan control pins stand at the west end of the edge.
# Each chain's scan_in and scan_out pair stands below its column, in chain order from west to
# east. Here the columns are taken as equal widths, and macro placement moves the pairs below
# the columns of equal free area (flow/scan_pins.tcl).
set south_control {}
set south_scan {}
foreach port [dict get $edges south] {
  if {[regexp {^scan_(in|out)\[} $port]} {
    lappend south_scan $port
  } else {
    lappend south_control $port
  }
}
place_row $south_control M5 horizontal [expr {$core_x0 + 1}] 1.0 $die_y0
set core_x1 [expr {[$core xMax] / double($dbu)}]
set column_width [expr {($core_x1 - $core_x0) / ([llength $south_scan] / 2)}]
set column 0
foreach {scan_in scan_out} $south_scan {
  set centre [expr {$core_x0 + ($column + 0.5) * $column_width}]
  place_row [list $scan_in $scan_out] M5 horizontal [expr {$centre - 0.5}] 1.0 $die_y0
  incr column
}

# NORTH: CLOCK AND RESET
# Both enter through the middle channel of the north band row, the nearest opening to the
# centre of the block.
set band_width [expr {[[[ord::get_db] findMaster fakeram7_256x256] getWidth] / double($dbu)}]
set pair_width [expr {2 * $band_width + $::env(KMC_BAND_CHANNEL)}]
set channel_centre [expr {$core_x0 + $::env(KMC_BAND_WEST) + $pair_width + $band_width + $::env(KMC_BAND_CHANNEL) / 2}]
place_row [dict get $edges north] M5 horizontal [expr {$channel_centre - 1}] 2.0 $die_y1
