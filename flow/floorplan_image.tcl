read_db $::env(KMC_ODB)
set resolution 0.4
if {[info exists ::env(KMC_IMAGE_RESOLUTION)]} {
  set resolution $::env(KMC_IMAGE_RESOLUTION)
}

# A routed layout is drawn with its wires and without the density map.
set density true
if {[info exists ::env(KMC_IMAGE_DENSITY)]} {
  set density [expr {$::env(KMC_IMAGE_DENSITY) ? "true" : "false"}]
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list {Heat Maps/Placement Density} $density] \
  $::env(KMC_IMAGE)
