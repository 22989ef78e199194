# PARASITICS PER CORNER
# The stock report reads the extracted SPEF once for all corners, and its fast-corner
# hold then came out a few ps from sign-off's. Its read_spef is redirected so that the
# file is read once for each corner.
rename ::read_spef ::xc_read_spef_all
proc ::read_spef {args} {
  foreach corner $::env(CORNERS) {
    ::xc_read_spef_all -corner $corner {*}$args
  }
}
