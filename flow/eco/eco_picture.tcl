# The ECO's routed top, as the release's picture (flow/skara_ct/picture.tcl)
# shows it, with the cells that the ECO added (eco1_*) highlighted.
read_db $::env(PICTURE_ODB)
select -type Inst -name eco1_* -highlight 0
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
