# A tap every 25 um in alternate rows keeps every cell within 12.5 um of one, well inside the
# kit's 30 um, and an endcap closes each row, also beside macros.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
