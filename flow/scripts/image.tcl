# Layout picture with the placement density

read_db $::env(ODB)
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
