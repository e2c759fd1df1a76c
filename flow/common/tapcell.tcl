# Taps every 25 um in every second row serve the rows on both sides, so no
# cell lies more than about 13 um from one, inside the kit's 30 um.
set tap_master $::env(TAP_CELL_NAME)
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
