# Row pieces beside a macro shorter than TAP_ROW_MIN_WIDTH are dropped,
# which leaves the narrow channels and columns to the wires. Each piece that
# stays gets a tap at each end and every 25 um between.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(TAP_ROW_MIN_WIDTH)
