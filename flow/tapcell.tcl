# ROWS
# The keep-out is found by its hard placement blockage, which covers the halo too. Rows that
# cross it are split, so that no cell or M1/M2 rail lands on the monitor. The macros are cut
# by tapcell itself.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$row_box xMin]
    set y0 [$row_box yMin]
    set x1 [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {([$box xMin] - $x0) / $site_width}]
    set east_x [expr {$x0 + int(ceil(double([$box xMax] - $x0) / $site_width)) * $site_width}]
    set east_sites [expr {($x1 - $east_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y0 $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
