# The ECO's routed top, drawn as the release's picture is
# (flow/skara_ct/picture.tcl). The cells that the ECO added are not
# highlighted: OpenROAD's select is not usable outside its GUI.
read_db $::env(PICTURE_ODB)
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
