# rows within the keep-out of a macro are cut, so the halo holds no cells and no short rows
set keepout $::env(MACRO_KEEPOUT)
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $keepout \
  -halo_width_y $keepout
