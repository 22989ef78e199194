# TAPS
# Rows are cut 1 um around every macro. The short rows beside a macro get an end cap
# at both ends, so they stay within the 30 um tap rule as well.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.0 \
  -halo_width_y 1.0
