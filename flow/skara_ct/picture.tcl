read_db $::env(PICTURE_ODB)

# cells and macros without the power grid
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
