set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# MACROS BY GROUP AND INDEX
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  # A hierarchical netlist names the kept modules with '/' in place of '.'.
  if {![regexp {^g_(band|level|gridflow|wtap)\\?\[([0-9]+)\\?\][./]u_collar[./]g_sram[./]u_sram[./]u_macro$} [$inst getName] -> group index]} {
    utl::error FLW 910 "Macro [$inst getName] is not in the floorplan"
  }
  dict set macros $group $index $inst
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Places a macro by its lower-left corner, in um from the core origin. R0 puts the pins on
# the west edge and MY on the east edge. place_macro puts the pins on the M4 tracks and may
# round up by a few nm, so a macro at the north edge steps down one track.
proc place_at {inst x y orientation} {
  upvar core_x0 core_x0 core_y0 core_y0
  set core [[ord::get_db_block] getCoreArea]
  set location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]]
  place_macro -macro_name [$inst getName] -orientation $orientation -location $location
  if {[[$inst getBBox] yMax] > [$core yMax]} {
    # place_macro locks the instance and checks overlap with its old place, so step
    # down in the database instead
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y - round(0.048 * $dbu)}]
  }
  $inst setPlacementStatus LOCKED
}

# BAND ROWS
# Pair m holds macro m of every subframe group, so that each engine's stream m selects among
# four macros in one column. Subframes s0 and s1 face each other in the south row, s2 and s3
# in the north row.
lassign [macro_size fakeram7_256x256] band_width band_height
set band_channel $::env(KMC_BAND_CHANNEL)
set pair_width [expr {2 * $band_width + $band_channel}]
for {set m 0} {$m < 3} {incr m} {
  set x [expr {$::env(KMC_BAND_WEST) + $m * $pair_width}]
  set x_facing [expr {$x + $band_width + $band_channel}]
  set y_north [expr {$core_height - $band_height}]
  place_at [dict get $macros band $m] $x 0 MY
  place_at [dict get $macros band [expr {3 + $m}]] $x_facing 0 R0
  place_at [dict get $macros band [expr {6 + $m}]] $x $y_north MY
  place_at [dict get $macros band [expr {9 + $m}]] $x_facing $y_north R0
}
set band_east [expr {$::env(KMC_BAND_WEST) + 3 * $pair_width}]

# LEVEL MACROS
# Two facing pairs at the west, centred in height beside the pyramid builder and engine 0.
lassign [macro_size fakeram7_2048x39] level_width level_height
set level_channel $::env(KMC_LEVEL_CHANNEL)
set y [expr {($core_height - $level_height) / 2}]
for {set k 0} {$k < 2} {incr k} {
  set x [expr {$::env(KMC_LEVEL_WEST) + $k * (2 * $level_width + $level_channel)}]
  place_at [dict get $macros level [expr {2 * $k}]] $x $y MY
  place_at [dict get $macros level [expr {2 * $k + 1}]] [expr {$x + $level_width + $level_channel}] $y R0
}
set level_east [expr {$::env(KMC_LEVEL_WEST) + 4 * $level_width + 2 * $level_channel}]
if {$level_east > $::env(KMC_BAND_WEST)} {
  utl::error FLW 911 "Level macros end at $level_east um, past the band rows"
}

# GRID FLOW
# North-east corner, back to back with the north band row. Macros 0 and 1 face a channel,
# and macro 2 faces the east strip that holds the grid-flow staging.
lassign [macro_size fakeram_256x128] grid_width grid_height
set y [expr {$core_height - $grid_height}]
set x0 [expr {$band_east + $::env(KMC_GRID_GAP)}]
set x1 [expr {$x0 + $grid_width + $::env(KMC_GRID_CHANNEL)}]
set x2 [expr {$x1 + $grid_width}]
if {$x2 + $grid_width + $::env(KMC_GRID_CHANNEL) > $core_width} {
  utl::error FLW 912 "Grid-flow macros end at [expr {$x2 + $grid_width}] um, too close to the east edge"
}
place_at [dict get $macros gridflow 0] $x0 $y MY
place_at [dict get $macros gridflow 1] $x1 $y R0
place_at [dict get $macros gridflow 2] $x2 $y MY

# WARPED TAPS
# Middle tier at the east, centred in height. Macro 2 faces the demodulator in the east strip.
set y [expr {($core_height - $band_height) / 2}]
set x2 [expr {$core_width - $::env(KMC_EAST_STRIP) - $band_width}]
set x1 [expr {$x2 - $band_width}]
set x0 [expr {$x1 - $band_channel - $band_width}]
place_at [dict get $macros wtap 0] $x0 $y MY
place_at [dict get $macros wtap 1] $x1 $y R0
place_at [dict get $macros wtap 2] $x2 $y MY

# KEEP-OUT
# Centred 40% across and 60% up the die. Cells and macros stay out of it and its halo, and
# no signal runs below M5 over it, since the monitor brings its own low metal.
set size $::env(KMC_KEEPOUT)
set halo $::env(KMC_KEEPOUT_HALO)
set centre_x [expr {([$die xMin] + 0.4 * [$die dx]) / double($dbu)}]
set centre_y [expr {([$die yMin] + 0.6 * [$die dy]) / double($dbu)}]
set keepout [list [expr {$centre_x - $size / 2.0}] [expr {$centre_y - $size / 2.0}] \
  [expr {$centre_x + $size / 2.0}] [expr {$centre_y + $size / 2.0}]]
lassign $keepout x1 y1 x2 y2
create_blockage -region [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
utl::report [format "Keep-out: %.3f %.3f %.3f %.3f um, halo %.1f um" {*}$keepout $halo]
source flow/scan_pins.tcl
