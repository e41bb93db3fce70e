# SYNTHESIZED AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE FROM UTILIZATION AND ASPECT
# The core is sized on whole rows and sites, so the ratio lands within one row of the target.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $::env(KMC_UTILIZATION)}]
set core_height [expr {round(sqrt($core_area / $::env(KMC_ASPECT)) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $::env(KMC_ASPECT) / $site_width) * $site_width}]

set margin $::env(KMC_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Kept in the database so that the floorplan check can compare the outline with the
# area it was sized from.
odb::dbDoubleProperty_create $block kmc_synth_cell_area $cell_area
odb::dbDoubleProperty_create $block kmc_synth_macro_area $macro_area
