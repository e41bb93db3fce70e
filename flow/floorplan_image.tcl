read_db $::env(KMC_ODB)
save_image -resolution 0.4 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(KMC_IMAGE)
