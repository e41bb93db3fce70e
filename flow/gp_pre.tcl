# BAND CHANNEL DENSITY
# A band channel holds both macros' pins, their two collars and, after the tree, the hold
# buffers on the macro inputs (doc/plan.rst, Channel widths). In n1 the placer filled the
# channels with the warper's, the pyramid builder's and the engines' stream logic as well,
# whose nets then crossed the band macros on M6, the only horizontal layer over them, and
# global routing overflowed at the middle southern pair (runs/route_r.rst). A partial
# placement blockage caps the cell density in each channel for global placement only.
# The detailed placer treats every blockage that is not soft as hard, so flow/gp_post.tcl
# removes these again before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density $::env(KMC_BAND_CHANNEL_DENSITY)

set band_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^g_band} [$inst getName]]} { lappend band_macros $inst }
}

# Each MY macro (pins east) faces the nearest R0 macro (pins west) to its east in its row.
set count 0
foreach west $band_macros {
  if {[$west getOrient] ne "MY"} continue
  set west_box [$west getBBox]
  set best {}
  foreach east $band_macros {
    if {[$east getOrient] ne "R0"} continue
    set east_box [$east getBBox]
    if {[$east_box yMin] != [$west_box yMin] || [$east_box xMin] < [$west_box xMax]} continue
    if {$best eq {} || [$east_box xMin] < [[$best getBBox] xMin]} { set best $east }
  }
  if {$best eq {}} {
    utl::error FLW 920 "Band macro [$west getName] faces no macro across a channel"
  }
  set x0 [$west_box xMax]
  set x1 [[$best getBBox] xMin]
  set y0 [$west_box yMin]
  set y1 [$west_box yMax]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $density
  incr count
  utl::report [format "Band channel %.3f %.3f %.3f %.3f um: at most %s%% for global placement" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] $density]
}
if {$count != 6} {
  utl::error FLW 921 "Found $count band channels, expected 6"
}
