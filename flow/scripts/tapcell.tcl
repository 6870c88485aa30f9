# TAPS
# Rows stop a halo short of each macro, so that no cell sits against a
# macro's pins. Row pieces too short to hold a tap are dropped.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14
